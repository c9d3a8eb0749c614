// Unit testbench: a brick loaded through the brick receiver, then random samples through the sample path.
module vrs_sample_path_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // DESIGN UNDER TEST
  logic         brick_valid = 1'b0;
  logic [127:0] brick_data = '0;
  logic         brick_eop = 1'b0;
  logic         brick_eob = 1'b0;
  logic         brick_ready;
  logic         brick_free = 1'b0;
  logic         brick_resident;
  logic         brick_loading;
  logic         bank_we;
  logic         bank_zpar;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic [1:0]   occ_we;
  logic [127:0] occ_wdata;
  logic [7:0]   brick_tag;
  logic [6:0]   brick_flags;
  logic [6:0]   brick_err;

  logic         g0_sample = 1'b0;
  logic         g0_end = 1'b0;
  logic [47:0]  g0_origin = '0;
  logic [47:0]  g0_dir = '0;
  logic [11:0]  g0_step = '0;
  logic [7:0]   g0_ray = '0;
  logic [7:0]   g0_end_ray = '0;
  logic         issue_allow;
  logic         bend_req = 1'b0;
  logic [16:0]  bend_word = '0;
  logic         bend_done;
  logic         path_idle;
  logic         smp_valid;
  logic [63:0]  smp_data;
  logic         smp_eop;
  logic         smp_eob;
  logic         smp_ready = 1'b0;

  vrs_brick_rx u_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .brick_valid    (brick_valid),
    .brick_data     (brick_data),
    .brick_eop      (brick_eop),
    .brick_eob      (brick_eob),
    .brick_ready    (brick_ready),
    .brick_free     (brick_free),
    .brick_resident (brick_resident),
    .brick_loading  (brick_loading),
    .bank_we        (bank_we),
    .bank_zpar      (bank_zpar),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .occ_we         (occ_we),
    .occ_wdata      (occ_wdata),
    .brick_tag      (brick_tag),
    .brick_flags    (brick_flags),
    .brick_err      (brick_err)
  );

  vrs_sample_path u_path (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .g0_sample   (g0_sample),
    .g0_end      (g0_end),
    .g0_origin   (g0_origin),
    .g0_dir      (g0_dir),
    .g0_step     (g0_step),
    .g0_ray      (g0_ray),
    .g0_end_ray  (g0_end_ray),
    .issue_allow (issue_allow),
    .bank_we     (bank_we),
    .bank_zpar   (bank_zpar),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bend_req    (bend_req),
    .bend_word   (bend_word),
    .bend_done   (bend_done),
    .path_idle   (path_idle),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_eop     (smp_eop),
    .smp_eob     (smp_eob),
    .smp_ready   (smp_ready)
  );

  // BRICK CONTENT
  // voxel[z][y][x] holds the four channels, channel c at 8c + 7 : 8c.
  logic [31:0]  voxel [8][16][16];
  logic [129:0] brick_words [$];       // {eob, eop, data}

  task automatic make_brick(input logic [7:0] tag);
    logic [127:0] word;
    logic         parity;

    brick_words.delete();
    parity = 1'b0;
    for (int z = 0; z < 8; z++) begin
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          voxel[z][y][x] = next_random();
        end
      end
    end
    for (int half = 0; half < 2; half++) begin
      word = {next_random(), next_random(), next_random(), next_random()};
      parity ^= ^word;
      brick_words.push_back({2'b00, word});
    end
    for (int n = 0; n < 512; n++) begin
      for (int quad = 0; quad < 4; quad++) begin
        word[32 * quad +: 32] = voxel[n / 64][2 * ((n / 8) % 8) + quad / 2][2 * (n % 8) + quad % 2];
      end
      parity ^= ^word;
      brick_words.push_back({1'b0, n == 511, word});
    end
    brick_words.push_back({2'b11, 111'd0, 8'd0, parity, tag});
  endtask

  // BRICK SENDER
  // Words are driven at the falling edge from the ready seen in that cycle.
  // At most four go in a run of low ready, as the link allows.
  int low_sent = 0;

  task automatic send_brick();
    while (brick_words.size() != 0) begin
      @(negedge clk);
      if (brick_ready) begin
        low_sent = 0;
      end
      if ((brick_ready || low_sent < 4) && next_random() % 4 != 0) begin
        {brick_eob, brick_eop, brick_data} = brick_words.pop_front();
        brick_valid = 1'b1;
        if (!brick_ready) begin
          low_sent++;
        end
      end else begin
        brick_valid = 1'b0;
      end
    end
    @(negedge clk);
    brick_valid = 1'b0;
  endtask

  // REFERENCE ARITHMETIC
  function automatic int lerp(int u, int v, int w);
    return u + ((w * (v - u) + 128) >>> 8);
  endfunction

  function automatic logic [61:0] expected_word(
    input logic        sample,
    input logic        ends,
    input logic [47:0] origin,
    input logic [47:0] dir,
    input logic [11:0] step,
    input logic [7:0]  ray,
    input logic [7:0]  end_ray
  );
    longint position;
    int     corner [3];
    int     weight [3];
    int     value [2][2][2];
    int     e [2][2];
    int     f [2];
    int     g;
    logic [31:0] features;
    logic [61:0] result;

    for (int axis = 0; axis < 3; axis++) begin
      position = longint'(origin[16 * axis +: 16]) + longint'(step) * longint'($signed(dir[16 * axis +: 16]));
      if (position < 0) begin
        position = 0;
      end
      if (axis < 2 && position > 65535) begin
        position = 65535;
      end
      if (axis == 2 && position > 32767) begin
        position = 32767;
      end
      corner[axis] = int'(position >>> 12);
      weight[axis] = int'((position >>> 4) & 255);
      if (corner[axis] == ((axis < 2) ? 15 : 7)) begin
        weight[axis] = 0;
      end
    end

    for (int channel = 0; channel < 4; channel++) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 2; b++) begin
          for (int a = 0; a < 2; a++) begin
            value[c][b][a] = int'($signed(voxel[(corner[2] + c) % 8][(corner[1] + b) % 16][(corner[0] + a) % 16][8 * channel +: 8]));
          end
          e[c][b] = lerp(value[c][b][0], value[c][b][1], weight[0]);
        end
        f[c] = lerp(e[c][0], e[c][1], weight[1]);
      end
      g = lerp(f[0], f[1], weight[2]);
      g = (g > 127) ? 127 : ((g < -128) ? -128 : g);
      features[8 * channel +: 8] = 8'(g);
    end

    result = '0;
    if (sample) begin
      result[31:0]  = features;
      result[43:32] = step;
      result[51:44] = ray;
      result[52]    = 1'b1;
    end
    if (ends) begin
      result[53]    = 1'b1;
      result[61:54] = end_ray;
    end
    return result;
  endfunction

  // SAMPLE PLAN
  typedef struct {
    logic        sample;
    logic        ends;
    logic [47:0] origin;
    logic [47:0] dir;
    logic [11:0] step;
    logic [7:0]  ray;
    logic [7:0]  end_ray;
  } issue_t;

  issue_t plan [$];

  function automatic logic [15:0] coordinate(int axis, int kind);
    int top;

    top = (axis < 2) ? 15 : 7;
    case (kind)
      0: return 16'(random_range(0, (top + 1) * 4096 - 1));
      1: return 16'(top * 4096 + random_range(0, 4095));
      2: return 16'(top * 4096 - random_range(1, 16));
      default: return 16'(random_range(0, 65535));
    endcase
  endfunction

  task automatic make_plan(input int count);
    issue_t item;
    int     mode;

    plan.delete();
    for (int index = 0; index < count; index++) begin
      mode = random_range(0, 9);
      item.sample = (mode != 9);
      item.ends = (mode >= 7);
      item.ray = 8'(next_random());
      item.end_ray = (mode == 8) ? item.ray : 8'(next_random());
      item.dir = '0;
      item.step = '0;

      if (index == 0) begin
        // The corner voxel (15, 15, 7) itself.
        item.sample = 1'b1;
        item.origin = {16'(7 * 4096), 16'(15 * 4096), 16'(15 * 4096)};
      end else if (index < 8) begin
        // Near the corner, its three edges and the three high faces.
        for (int axis = 0; axis < 3; axis++) begin
          item.origin[16 * axis +: 16] = coordinate(axis, ((index >> axis) % 2 == 1) ? 1 : 0);
        end
        item.dir = {16'(random_range(-64, 64)), 16'(random_range(-64, 64)), 16'(random_range(-64, 64))};
        item.step = 12'(random_range(0, 3));
      end else if (mode < 3) begin
        // Faces, edges and the voxels just below them.
        for (int axis = 0; axis < 3; axis++) begin
          item.origin[16 * axis +: 16] = coordinate(axis, random_range(0, 2));
        end
        item.step = 12'(random_range(0, 4095));
      end else if (mode < 6) begin
        // A march from inside the brick, about a voxel a step.
        for (int axis = 0; axis < 3; axis++) begin
          item.origin[16 * axis +: 16] = coordinate(axis, 0);
          item.dir[16 * axis +: 16] = 16'(random_range(-4096, 4096));
        end
        item.step = 12'(random_range(0, 20));
      end else begin
        // Anything, mostly clamped at the faces and at zero.
        for (int axis = 0; axis < 3; axis++) begin
          item.origin[16 * axis +: 16] = coordinate(axis, 3);
          item.dir[16 * axis +: 16] = 16'(next_random());
        end
        item.step = 12'(next_random());
      end
      plan.push_back(item);
    end
  endtask

  // MARCHING CORE MODEL
  // G0 is loaded at the edge that ends a cycle with issue_allow high, and
  // holds a word for exactly one cycle, as the marching core does.
  logic [61:0] expected [$];
  int          issued_at [$];
  int          issue_percent = 100;
  logic        issuing = 1'b0;
  logic        batch_parity = 1'b0;

  always @(posedge clk) begin
    g0_sample <= 1'b0;
    g0_end    <= 1'b0;
    if (rst_n && issuing && issue_allow && plan.size() != 0 && random_range(1, 100) <= issue_percent) begin
      issue_t item;

      item = plan.pop_front();
      g0_sample  <= item.sample;
      g0_end     <= item.ends;
      g0_origin  <= item.origin;
      g0_dir     <= item.dir;
      g0_step    <= item.step;
      g0_ray     <= item.ray;
      g0_end_ray <= item.end_ray;
      expected.push_back(expected_word(item.sample, item.ends, item.origin, item.dir, item.step, item.ray, item.end_ray));
      issued_at.push_back(cycle + 1);
    end
  end

  // SAMPLE LINK RECEIVER
  // ready is driven at the falling edge. The checks run at the rising edge
  // on the cycle that ends there.
  int ready_percent = 100;
  int hold_percent = 0;
  int hold_longest = 40;
  int hold_left = 0;
  int last_low_cycle = -1;
  int low_words = 0;
  int received = 0;
  int batch_ends = 0;
  int worst_latency = 0;

  always @(negedge clk) begin
    if (hold_left == 0 && random_range(1, 100) <= hold_percent) begin
      hold_left = random_range(1, hold_longest);
    end
    if (hold_left > 0) begin
      smp_ready = 1'b0;
      hold_left--;
    end else begin
      smp_ready = (random_range(1, 100) <= ready_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (smp_valid) begin
        if (!smp_eop || smp_data[63:62] != 2'b00) begin
          $error("framing or reserved bits wrong on word %h", smp_data);
          errors++;
        end
        if (smp_eob != bend_done) begin
          $error("bend_done does not mark the batch-end word");
          errors++;
        end
        if (smp_eob) begin
          batch_ends++;
          if (expected.size() != 0) begin
            $error("batch-end word ahead of %0d sample words", expected.size());
            errors++;
          end
          if (smp_data != {47'd0, bend_word[16:9], batch_parity, bend_word[7:0]}) begin
            $error("batch-end word %h, parity %b expected", smp_data, batch_parity);
            errors++;
          end
          batch_parity = 1'b0;
        end else if (expected.size() == 0) begin
          $error("unexpected word %h", smp_data);
          errors++;
        end else begin
          logic [61:0] want;
          int          issue_cycle;

          want = expected.pop_front();
          issue_cycle = issued_at.pop_front();
          received++;
          batch_parity ^= ^smp_data;
          if (smp_data[61:0] != want) begin
            $error("word %h, expected %h", smp_data[61:0], want);
            errors++;
          end
          if (cycle - issue_cycle > worst_latency && last_low_cycle < issue_cycle) begin
            worst_latency = cycle - issue_cycle;
          end
          if (last_low_cycle < issue_cycle && cycle - issue_cycle > 11) begin
            $error("word left %0d cycles after issue with smp_ready high", cycle - issue_cycle + 1);
            errors++;
          end
        end
      end else if (bend_done) begin
        $error("bend_done without a word");
        errors++;
      end

      if (!smp_ready) begin
        last_low_cycle = cycle;
        if (smp_valid) begin
          low_words++;
          if (low_words > 4) begin
            $error("more than four words in a run of low smp_ready");
            errors++;
          end
        end
      end else begin
        low_words = 0;
      end
    end
  end

  // FULL RATE
  // With smp_ready high for a while the path must accept a word every cycle.
  // Once issue_allow is high it must stay high while smp_ready stays high,
  // also with one word left in the FIFO after a hold.
  int   ready_run = 0;
  logic ready_before = 1'b0;
  logic ready_before_2 = 1'b0;
  logic allow_before = 1'b0;

  always @(posedge clk) begin
    ready_run = smp_ready ? ready_run + 1 : 0;
    if (rst_n && ready_run > 24 && !issue_allow) begin
      $error("issue_allow low after %0d cycles of smp_ready high", ready_run);
      errors++;
    end
    if (rst_n && ready_before && ready_before_2 && allow_before && !issue_allow) begin
      $error("issue_allow fell while smp_ready stayed high");
      errors++;
    end
    ready_before_2 = ready_before;
    ready_before = smp_ready;
    allow_before = issue_allow;
  end

  // BATCH END, AS THE BATCH CONTROL DRIVES IT
  task automatic close_batch(input logic [7:0] tag, input logic [6:0] flags);
    @(posedge clk);
    bend_word <= {1'b0, flags, 1'b0, tag};
    bend_req  <= 1'b1;
    do begin
      @(posedge clk);
    end while (!bend_done);
    bend_req <= 1'b0;
    repeat (3) @(posedge clk);
    if (!path_idle) begin
      $error("path_idle low after the batch end");
      errors++;
    end
  endtask

  task automatic run_batch(input int count, input logic [7:0] tag);
    make_plan(count);
    issuing = 1'b1;
    wait (plan.size() == 0);
    issuing = 1'b0;
    close_batch(tag, 7'(next_random()));
  endtask

  task automatic load_brick(input logic [7:0] tag);
    make_brick(tag);
    send_brick();
    wait (brick_resident);
    if (brick_tag != tag || brick_flags != 7'd0) begin
      $error("brick tag %h flags %b", brick_tag, brick_flags);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h9E37_79B9;
    end
    repeat (40) @(posedge clk);
    if ($isunknown({issue_allow, path_idle, bend_done, smp_valid, smp_data, smp_eop, smp_eob,
                    brick_ready, brick_resident, brick_loading, bank_we, occ_we, brick_tag,
                    brick_flags, brick_err})) begin
      $error("control output unknown in reset");
      errors++;
    end
    rst_n <= 1'b1;

    load_brick(8'h5A);

    // Full rate with the link high, then random ready, then long holds.
    ready_percent = 100;
    run_batch(200, 8'h01);
    ready_percent = 60;
    issue_percent = 80;
    run_batch(300, 8'h02);

    @(posedge clk);
    brick_free <= 1'b1;
    @(posedge clk);
    brick_free <= 1'b0;
    load_brick(8'hC3);

    hold_percent = 3;
    ready_percent = 90;
    issue_percent = 100;
    run_batch(300, 8'h03);

    // Short holds at full issue rate, where a word waits longest.
    hold_percent = 20;
    hold_longest = 4;
    ready_percent = 100;
    run_batch(300, 8'h04);
    hold_percent = 0;

    repeat (20) @(posedge clk);
    if (received != 1100 || batch_ends != 4) begin
      $error("%0d sample words and %0d batch ends received", received, batch_ends);
      errors++;
    end
    $display("sample words %0d, batch ends %0d, worst latency with the link high %0d cycles", received, batch_ends, worst_latency + 1);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
