// Unit testbench of the ray receiver, ray queue, batch FIFO and batch control.
module vrs_ray_front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_BATCHES = 44;
  localparam int OVERFLOW_BATCH = NUM_BATCHES - 1;
  localparam int OVERFLOW_RAYS = 135;
  localparam int MAX_CYCLES = 100000;

  // CLOCK AND RESET
  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
  end

  always #0.5 clk = ~clk;

  // DESIGN UNDER TEST
  logic         ray_valid;
  logic [127:0] ray_data;
  logic         ray_eop;
  logic         ray_eob;
  logic         ray_ready;
  logic [7:0]   queue_count;
  logic         desc_push;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic [3:0]   fifo_count;
  logic         record_push;
  logic [27:0]  record_push_data;
  logic         record_valid;
  logic [27:0]  record_data;
  logic         record_pop;
  logic [6:0]   ray_err;
  logic         launch_valid;
  logic [127:0] launch_desc;
  logic         launch_take;
  logic         march_idle;
  logic         path_idle;
  logic         bend_req;
  logic [16:0]  bend_word;
  logic         bend_done;
  logic         brick_resident;
  logic [7:0]   brick_tag;
  logic [6:0]   brick_flags;
  logic         brick_free;
  logic         ctrl_enable;
  logic         ctrl_tag_check;
  logic         batch_done;
  logic [7:0]   done_ray_tag;
  logic [7:0]   done_brick_tag;
  logic [6:0]   ctrl_err;

  vrs_ray_rx u_ray_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ray_valid   (ray_valid),
    .ray_data    (ray_data),
    .ray_eop     (ray_eop),
    .ray_eob     (ray_eob),
    .ray_ready   (ray_ready),
    .queue_count (queue_count),
    .desc_push   (desc_push),
    .desc_data   (desc_data),
    .fifo_count  (fifo_count),
    .record_push (record_push),
    .record_data (record_push_data),
    .err_set     (ray_err)
  );

  vrs_ray_queue u_ray_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (desc_push),
    .push_data (desc_data),
    .count     (queue_count),
    .out_valid (desc_valid),
    .out_data  (launch_desc),
    .take      (launch_take)
  );

  vrs_batch_fifo u_batch_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (record_push),
    .push_data (record_push_data),
    .count     (fifo_count),
    .out_valid (record_valid),
    .out_data  (record_data),
    .pop       (record_pop)
  );

  vrs_batch_ctrl u_batch_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .desc_valid     (desc_valid),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_pop     (record_pop),
    .launch_valid   (launch_valid),
    .launch_take    (launch_take),
    .march_idle     (march_idle),
    .path_idle      (path_idle),
    .bend_req       (bend_req),
    .bend_word      (bend_word),
    .bend_done      (bend_done),
    .brick_resident (brick_resident),
    .brick_tag      (brick_tag),
    .brick_flags    (brick_flags),
    .brick_free     (brick_free),
    .ctrl_enable    (ctrl_enable),
    .ctrl_tag_check (ctrl_tag_check),
    .batch_done     (batch_done),
    .done_ray_tag   (done_ray_tag),
    .done_brick_tag (done_brick_tag),
    .err_set        (ctrl_err)
  );

  // RANDOM NUMBERS
  // Each process draws from its own xorshift generator, so the run does not
  // depend on the order in which a simulator schedules the processes.
  int unsigned plan_random = 32'h2545_f491;
  int unsigned link_random = 32'h9e37_79b9;
  int unsigned pace_random = 32'h7f4a_7c15;
  int unsigned model_random = 32'h1b87_3593;
  int unsigned check_random = 32'hcc9e_2d51;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] random_word(ref int unsigned state);
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32 * part +: 32] = next_random(state);
    end
    return word;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return random_range(state, 0, 99) < percent;
  endfunction

  // ERRORS
  int checks;
  int errors;
  int cycle;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // BATCH PLAN
  int          batch_rays [NUM_BATCHES];
  logic [7:0]  batch_tag [NUM_BATCHES];
  logic [7:0]  batch_brick_tag [NUM_BATCHES];
  logic [6:0]  batch_brick_flags [NUM_BATCHES];
  bit          batch_bad_parity [NUM_BATCHES];
  bit          batch_has_framing [NUM_BATCHES];
  logic [7:0]  batch_upstream [NUM_BATCHES];
  bit          batch_tag_check [NUM_BATCHES];
  int          batch_load_time [NUM_BATCHES];
  int          batch_accepted [NUM_BATCHES];
  int          batch_dropped [NUM_BATCHES];
  int          batch_launched [NUM_BATCHES];

  logic [127:0] word_data [$];
  bit           word_eop [$];
  bit           word_eob [$];
  int           word_batch [$];
  bit           word_forced [$];

  int framing_words;
  int parity_batches;
  int upstream_batches;

  task automatic plan_batches();
    logic [127:0] data;
    logic         parity;
    int           framing_ray;
    bit           eob_variant;

    for (int batch = 0; batch < NUM_BATCHES; batch++) begin

      // ray counts by section
      if (batch == 10 || batch == 30) begin
        batch_rays[batch] = random_range(plan_random, 200, 260);
      end else if (batch >= 11 && batch <= 20) begin
        batch_rays[batch] = 0;
      end else if (batch == OVERFLOW_BATCH) begin
        batch_rays[batch] = OVERFLOW_RAYS;
      end else if (chance(plan_random, 15)) begin
        batch_rays[batch] = 0;
      end else if (chance(plan_random, 20)) begin
        batch_rays[batch] = random_range(plan_random, 60, 180);
      end else begin
        batch_rays[batch] = random_range(plan_random, 1, 30);
      end

      // tags, flags and brick
      batch_tag[batch] = 8'(next_random(plan_random));
      batch_brick_tag[batch] = 8'(next_random(plan_random));
      if (chance(plan_random, 75)) begin
        batch_brick_tag[batch] = batch_tag[batch];
      end
      batch_brick_flags[batch] = 7'(next_random(plan_random)) & 7'b101_1010;
      if (chance(plan_random, 75)) begin
        batch_brick_flags[batch] = 7'd0;
      end
      batch_bad_parity[batch] = chance(plan_random, 15) && (batch != OVERFLOW_BATCH);
      batch_upstream[batch] = 8'(random_range(plan_random, 1, 255));
      if (chance(plan_random, 85)) begin
        batch_upstream[batch] = 8'd0;
      end
      batch_tag_check[batch] = chance(plan_random, 70);
      batch_load_time[batch] = random_range(plan_random, 10, 90);
      if (batch >= 11 && batch <= 20) begin
        batch_load_time[batch] = batch_load_time[batch] + 140;
      end
      framing_ray = random_range(plan_random, 0, 1000) % ((batch_rays[batch] > 0) ? batch_rays[batch] : 1);
      if (!chance(plan_random, 20) || batch_rays[batch] == 0 || batch == OVERFLOW_BATCH) begin
        framing_ray = -1;
      end
      batch_has_framing[batch] = (framing_ray >= 0);

      // descriptors
      parity = 1'b0;
      for (int ray = 0; ray < batch_rays[batch]; ray++) begin
        data = random_word(plan_random);
        parity = parity ^ (^data);
        eob_variant = 1'(next_random(plan_random));
        word_data.push_back(data);
        word_eop.push_back(ray != framing_ray);
        word_eob.push_back((ray == framing_ray) && eob_variant);
        word_batch.push_back(batch);
        word_forced.push_back(batch == OVERFLOW_BATCH);
        framing_words += (ray == framing_ray) ? 1 : 0;
      end

      // batch-end word, with junk above bit 16 in some batches
      data = random_word(plan_random);
      if (chance(plan_random, 50)) begin
        data = '0;
      end
      data[7:0] = batch_tag[batch];
      data[8] = parity ^ batch_bad_parity[batch];
      data[16:9] = batch_upstream[batch];
      word_data.push_back(data);
      word_eop.push_back(1'b1);
      word_eob.push_back(1'b1);
      word_batch.push_back(batch);
      word_forced.push_back(batch == OVERFLOW_BATCH);
      parity_batches += batch_bad_parity[batch] ? 1 : 0;
      upstream_batches += (batch_upstream[batch] != 8'd0) ? 1 : 0;
    end
  endtask

  // EXPECTED RESULTS
  function automatic logic [6:0] expected_flags(int batch);
    logic [6:0] flags;
    flags = batch_brick_flags[batch];
    flags[0] = flags[0] | batch_bad_parity[batch];
    flags[2] = batch_tag_check[batch] && (batch_tag[batch] != batch_brick_tag[batch]);
    flags[3] = flags[3] | (batch_dropped[batch] > 0);
    flags[4] = flags[4] | batch_has_framing[batch];
    flags[5] = flags[5] | (batch_upstream[batch] != 8'd0);
    return flags;
  endfunction

  function automatic logic [27:0] expected_record(int batch);
    return {batch_upstream[batch] != 8'd0, batch_has_framing[batch], batch_dropped[batch] > 0,
            batch_bad_parity[batch], batch_tag[batch], 16'(batch_accepted[batch])};
  endfunction

  // SHARED STATE
  int  batches_done;
  int  send_index;
  int  sent_batch;
  bit  overflow_go;
  bit  sender_done;
  int  take_percent;
  bit  idle_lag;

  // model of the words held behind the port
  bit           model_in_desc;
  bit           model_in_end;
  logic [127:0] model_in_data;
  int           model_in_batch;
  int           model_queue;
  int           model_fifo;
  bit           expect_ready;
  logic [127:0] expect_desc [$];
  int           expect_batch [$];
  int           model_drops;

  // models of the marching core, sample path and brick receiver
  int  march_timer [$];
  int  path_timer [$];
  bit  brick_present;
  int  brick_index;
  int  brick_timer;
  int  brick_release_lag;
  int  bend_delay;
  bit  bend_pending;
  bit  bend_seen;
  bit  enable_blocked;
  int  enable_timer;

  // coverage of the stress cases
  int  cover_queue_hold;
  int  cover_record_hold;
  int  cover_full_queue;
  int  pulses_parity;
  int  pulses_overflow;
  int  pulses_framing;
  int  pulses_upstream;
  int  pulses_mismatch;

  // RAY SENDER
  // The sender uses its whole reaction of four words in every run of
  // ray_ready low. The last batch ignores ray_ready to force an overflow.
  logic [127:0] idle_data;
  int unsigned  random_bits;
  bit           gap;
  int           low_run_words;
  int           reset_cycles = 8;
  logic         take_enable;

  assign launch_take = launch_valid && take_enable;

  always @(negedge clk) begin
    if (reset_cycles > 0) begin
      reset_cycles--;
    end
    rst_n <= (reset_cycles == 0);
    random_bits = next_random(link_random);
    gap = chance(link_random, 8);
    take_enable <= chance(link_random, take_percent);
    ray_valid <= 1'b0;
    ray_eop <= 1'b0;
    ray_eob <= 1'b0;
    idle_data = random_word(link_random);
    ray_data <= idle_data;
    if (ray_ready) begin
      low_run_words = 0;
    end

    if (reset_cycles > 0) begin
      ray_valid <= random_bits[0];
      ray_eop <= 1'b1;
      ray_eob <= random_bits[1];
      low_run_words = 0;
    end else if (send_index < word_data.size()) begin
      bit allowed;

      if (word_forced[send_index]) begin
        allowed = overflow_go;
      end else begin
        allowed = ray_ready || (low_run_words < 4);
      end
      if (allowed && !(gap && ray_ready && !word_forced[send_index])) begin
        ray_valid <= 1'b1;
        ray_data <= word_data[send_index];
        ray_eop <= word_eop[send_index];
        ray_eob <= word_eob[send_index];
        sent_batch = word_batch[send_index];
        if (!ray_ready) begin
          low_run_words++;
        end
        send_index++;
        if (send_index == word_data.size()) begin
          sender_done = 1'b1;
        end
      end
    end
  end

  // LAUNCH PACE
  localparam int TAKE_PERCENT [7] = '{100, 80, 0, 40, 10, 0, 60};

  initial begin
    take_percent = 100;
    forever begin
      for (int phase = 0; phase < 7; phase++) begin
        repeat (random_range(pace_random, 100, 400)) @(posedge clk);
        take_percent = TAKE_PERCENT[phase];
      end
    end
  end

  // MODEL OUTPUTS
  // In the lag mode the idle flags show the previous cycle, as if the units
  // registered them.
  int unsigned junk;
  logic march_idle_now;
  logic path_idle_now;
  logic march_idle_last;
  logic path_idle_last;

  always @(negedge clk) begin
    march_idle_now = (march_timer.size() == 0);
    path_idle_now = (path_timer.size() == 0);
    march_idle <= idle_lag ? march_idle_last : march_idle_now;
    path_idle <= idle_lag ? path_idle_last : path_idle_now;
    march_idle_last = march_idle_now;
    path_idle_last = path_idle_now;
    brick_resident <= brick_present;
    junk = next_random(model_random);
    brick_tag <= brick_present ? batch_brick_tag[brick_index] : junk[7:0];
    brick_flags <= brick_present ? batch_brick_flags[brick_index] : junk[14:8];
    bend_done <= bend_pending && (bend_delay == 0);
  end

  // CHECKER AND MODELS
  always @(posedge clk) begin
    bit         accepted;
    bit         record_in;
    bit         take;
    logic [6:0] close_flags;

    cycle++;
    if (cycle > MAX_CYCLES) begin
      $fatal(1, "cycle %0d: watchdog, %0d of %0d batches done", cycle, batches_done, NUM_BATCHES);
    end

    if (!rst_n) begin
      // the first edge is the one that resets the ready register
      if (cycle > 1) begin
        check(ray_ready === 1'b0, "ray_ready high in reset");
      end
      model_in_desc = 1'b0;
      model_in_end = 1'b0;
      model_queue = 0;
      model_fifo = 0;
      expect_ready = 1'b0;
    end else begin

      // ready rule
      check(ray_ready === expect_ready, $sformatf("ray_ready %b, expected %b", ray_ready, expect_ready));
      expect_ready = (int'(model_in_desc) + model_queue <= 122) && (int'(model_in_end) + model_fifo <= 2);
      cover_queue_hold += (!ray_ready && model_queue > 100) ? 1 : 0;
      cover_record_hold += (!ray_ready && model_fifo > 2) ? 1 : 0;
      cover_full_queue += (model_queue == 128) ? 1 : 0;

      // receiver
      accepted = model_in_desc && (model_queue < 128);
      if (model_in_desc) begin
        if (accepted) begin
          expect_desc.push_back(model_in_data);
          expect_batch.push_back(model_in_batch);
          batch_accepted[model_in_batch]++;
        end else begin
          batch_dropped[model_in_batch]++;
          model_drops++;
        end
      end
      check(desc_push === accepted, "descriptor push");
      record_in = model_in_end && (model_fifo < 8);
      check(record_push === record_in, "record push");
      if (record_in) begin
        check(record_push_data === expected_record(model_in_batch),
              $sformatf("batch %0d record %h, expected %h", model_in_batch, record_push_data, expected_record(model_in_batch)));
      end

      // launch
      take = launch_valid && launch_take;
      if (take) begin
        check(expect_desc.size() > 0, "launch with no descriptor queued");
        if (expect_desc.size() > 0) begin
          check(launch_desc === expect_desc[0], "launched descriptor differs");
          check(expect_batch[0] == batches_done, $sformatf("ray of batch %0d launched in batch %0d", expect_batch[0], batches_done));
          void'(expect_desc.pop_front());
          void'(expect_batch.pop_front());
        end
        check(brick_present && brick_index == batches_done, "launch without the batch's own brick");
        batch_launched[batches_done]++;
        march_timer.push_back(random_range(check_random, 1, 25));
        if (chance(check_random, 10)) begin
          ctrl_tag_check <= !batch_tag_check[batches_done];
        end
      end
      check(!(enable_blocked && (launch_valid || bend_req)), "batch started while CTRL.enable was 0");

      model_queue = model_queue + int'(accepted) - int'(take);
      model_fifo = model_fifo + int'(record_in) - int'(batch_done);

      // marching core and sample path
      foreach (path_timer[index]) begin
        path_timer[index]--;
      end
      path_timer = path_timer.find(timer) with (timer > 0);
      foreach (march_timer[index]) begin
        march_timer[index]--;
        if (march_timer[index] == 0) begin
          path_timer.push_back(random_range(check_random, 1, 12));
        end
      end
      march_timer = march_timer.find(timer) with (timer > 0);

      // batch-end handshake
      if (bend_done) begin
        check(bend_req === 1'b1, "bend_done without bend_req");
        check(bend_word === {1'b0, expected_flags(batches_done), 1'b0, batch_tag[batches_done]},
              $sformatf("batch %0d batch-end word %h, expected flags %b", batches_done, bend_word, expected_flags(batches_done)));
        check(batch_launched[batches_done] == batch_accepted[batches_done], "batch closed before all its rays were launched");
        bend_pending = 1'b0;
        bend_seen = 1'b1;
      end else if (bend_req && !bend_pending) begin
        check(!bend_seen, "bend_req held after bend_done");
        check(march_timer.size() == 0 && path_timer.size() == 0, "bend_req before the drain ended");
        bend_pending = 1'b1;
        bend_delay = random_range(check_random, 0, 4);
      end else if (bend_pending && bend_delay > 0) begin
        bend_delay--;
      end

      // close
      if (batch_done) begin
        check(bend_seen, "batch_done without a batch-end word");
        check(brick_free === 1'b1, "brick_free missing at batch_done");
        check(batches_done < NUM_BATCHES, "batch_done beyond the last batch");
        check(done_ray_tag === batch_tag[batches_done], "done_ray_tag");
        check(done_brick_tag === batch_brick_tag[batches_done], "done_brick_tag");
        close_flags = expected_flags(batches_done);
        check(ctrl_err[2] === close_flags[2], "tag mismatch pulse");
        pulses_mismatch += ctrl_err[2] ? 1 : 0;
        bend_seen = 1'b0;
        batches_done++;
        if (batches_done < NUM_BATCHES) begin
          ctrl_tag_check <= batch_tag_check[batches_done];
        end
        if (chance(check_random, 20)) begin
          ctrl_enable <= 1'b0;
          enable_blocked = 1'b1;
          enable_timer = random_range(check_random, 30, 150);
        end
      end else begin
        check(brick_free === 1'b0, "brick_free without batch_done");
        check(ctrl_err[2] === 1'b0, "tag mismatch pulse outside batch_done");
      end
      if (enable_timer > 0) begin
        enable_timer--;
        if (enable_timer == 0) begin
          ctrl_enable <= 1'b1;
          enable_blocked = 1'b0;
        end
      end

      // brick receiver
      if (brick_free) begin
        check(brick_present, "brick_free with no brick resident");
        brick_release_lag = idle_lag ? 2 : 1;
      end
      if (brick_release_lag > 0) begin
        brick_release_lag--;
        if (brick_release_lag == 0) begin
          brick_present = 1'b0;
          brick_index++;
          brick_timer = (brick_index < NUM_BATCHES) ? batch_load_time[brick_index] : -1;
        end
      end else if (!brick_present && brick_timer > 0) begin
        if (brick_index != OVERFLOW_BATCH || sender_done) begin
          brick_timer--;
        end
        if (brick_timer == 0) begin
          brick_present = 1'b1;
        end
      end
      idle_lag = (batches_done % 2) == 1;

      // error pulses
      pulses_parity += ray_err[0] ? 1 : 0;
      pulses_overflow += ray_err[3] ? 1 : 0;
      pulses_framing += ray_err[4] ? 1 : 0;
      pulses_upstream += ray_err[5] ? 1 : 0;
      check((ray_err & 7'b100_0110) == 7'd0, "receiver error pulse on a brick or tag flag");
      check((ctrl_err & 7'b111_1011) == 7'd0, "batch control error pulse on a link flag");

      // overflow batch starts once the queue is empty
      if (!overflow_go && batches_done == OVERFLOW_BATCH && model_queue == 0 && !model_in_desc && !ray_valid) begin
        overflow_go = 1'b1;
      end

      // next word in the port register
      model_in_desc = ray_valid && !(ray_eop && ray_eob);
      model_in_end = ray_valid && ray_eop && ray_eob;
      model_in_data = ray_data;
      model_in_batch = sent_batch;
    end
  end

  // MAIN SEQUENCE
  initial begin
    ctrl_enable = 1'b1;
    plan_batches();
    ctrl_tag_check = batch_tag_check[0];
    brick_timer = batch_load_time[0];
    take_enable = 1'b0;

    wait (batches_done == NUM_BATCHES);
    repeat (20) @(posedge clk);

    check(expect_desc.size() == 0, "descriptors left in the queue");
    check(batch_accepted[OVERFLOW_BATCH] == 128, $sformatf("overflow batch kept %0d rays", batch_accepted[OVERFLOW_BATCH]));
    check(batch_dropped[OVERFLOW_BATCH] == OVERFLOW_RAYS - 128, "overflow batch drop count");
    check(pulses_overflow == model_drops, $sformatf("%0d overflow pulses for %0d drops", pulses_overflow, model_drops));
    check(pulses_parity == parity_batches, $sformatf("%0d parity pulses for %0d batches", pulses_parity, parity_batches));
    check(pulses_framing == framing_words, $sformatf("%0d framing pulses for %0d words", pulses_framing, framing_words));
    check(pulses_upstream == upstream_batches, $sformatf("%0d upstream pulses for %0d batches", pulses_upstream, upstream_batches));
    check(cover_queue_hold > 0, "the queue level never held the link");
    check(cover_record_hold > 0, "the record level never held the link");
    check(pulses_mismatch > 0, "no tag mismatch was raised");

    $display("vrs_ray_front_tb: %0d batches, %0d rays launched, %0d dropped, %0d cycles",
             batches_done, batch_launched.sum(), model_drops, cycle);
    $display("vrs_ray_front_tb: link held %0d cycles by the queue level and %0d by the record level, queue full %0d cycles",
             cover_queue_hold, cover_record_hold, cover_full_queue);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
