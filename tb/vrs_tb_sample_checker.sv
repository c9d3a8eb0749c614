`timescale 1ns/1ps

module vrs_tb_sample_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_eop,
  input  logic        smp_eob,
  input  logic [63:0] smp_data,
  output logic        smp_ready
);

  localparam logic [7:0] KIND_SAMPLE = 8'h01;
  localparam logic [7:0] KIND_RAY_END = 8'h02;
  localparam logic [7:0] KIND_BATCH_END = 8'h03;

  // SETTINGS
  bit armed;                  // outputs are judged once the first reset has acted
  bit silence;                // no word may arrive
  int low_percent;            // chance that a random smp_ready run is low
  int max_run;                // longest random smp_ready run
  bit hold_low;               // smp_ready held low by the test
  int errors;

  // EXACT HOLDS
  int exact_lengths[$];       // low runs still to drive, in order
  int exact_gaps[$];          // least high cycles after each of them
  bit count_holds;            // low runs seen at the port are counted
  int hold_counts[16];        // by length, longer runs in the last bin
  int streaming_holds[16];    // of those, runs that fell after eight words in a row
  int shortest_gap;           // fewest high cycles seen between two counted runs

  // EXPECTATIONS
  logic [71:0] items[$];      // kind and payload, each batch closed by its batch-end line
  logic [63:0] end_masks[$];  // batch-end bits compared, one per queued batch
  bit          loose[$];      // rays may be missing, one per queued batch

  logic [71:0] current[$];
  int          next_item[256];
  int          last_step[256];
  bit          have_batch;
  bit          current_loose;
  logic [63:0] current_end;
  logic [63:0] current_mask;
  int          open_rays;
  logic        parity;

  // COUNTS SINCE THE LAST CORE RESET
  int samples;
  int batch_ends;
  int words_seen;
  logic [6:0] flags_seen;
  logic [63:0] last_end;

  // LINK STATE
  int run_left;
  bit run_low;
  int low_words;
  int reset_edges;
  int valid_run;
  int low_seen;
  int high_seen;
  bit fell_streaming;
  int low_left;
  int high_left;
  bit exact_low;

  initial begin
    armed = 0;
    silence = 0;
    low_percent = 0;
    max_run = 1;
    hold_low = 0;
    errors = 0;
    have_batch = 0;
    current_loose = 0;
    current_end = '0;
    current_mask = '0;
    open_rays = 0;
    parity = 0;
    samples = 0;
    batch_ends = 0;
    words_seen = 0;
    flags_seen = '0;
    last_end = '0;
    run_left = 0;
    run_low = 0;
    low_words = 0;
    reset_edges = 0;
    valid_run = 0;
    low_seen = 0;
    high_seen = 0;
    fell_streaming = 0;
    low_left = 0;
    high_left = 0;
    exact_low = 0;
    count_holds = 0;
    clear_hold_counts();
    smp_ready = 1;
    for (int i = 0; i < 256; i++) begin
      next_item[i] = -1;
      last_step[i] = -1;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ps sample link: %s", $time, message);
  endtask

  // QUEUE A BATCH
  task automatic expect_item(input logic [7:0] kind, input logic [63:0] payload);
    items.push_back({kind, payload});
  endtask

  task automatic expect_end(input logic [63:0] word, input logic [63:0] mask, input bit may_drop);
    items.push_back({KIND_BATCH_END, word});
    end_masks.push_back(mask);
    loose.push_back(may_drop);
  endtask

  function automatic bit idle();
    return !have_batch && items.size() == 0;
  endfunction

  function automatic int queued_batches();
    return end_masks.size() + (have_batch ? 1 : 0);
  endfunction

  task automatic drop_all();
    items.delete();
    end_masks.delete();
    loose.delete();
    current.delete();
    have_batch = 0;
    open_rays = 0;
    parity = 0;
    for (int i = 0; i < 256; i++) begin
      next_item[i] = -1;
      last_step[i] = -1;
    end
  endtask

  task automatic clear_hold_counts();
    for (int i = 0; i < 16; i++) begin
      hold_counts[i] = 0;
      streaming_holds[i] = 0;
    end
    shortest_gap = 1 << 30;
  endtask

  task automatic clear_counts();
    samples = 0;
    batch_ends = 0;
    words_seen = 0;
    flags_seen = '0;
  endtask

  task automatic activate();
    logic [71:0] line;
    int group;

    current.delete();
    for (int i = 0; i < 256; i++) begin
      next_item[i] = -1;
      last_step[i] = -1;
    end
    open_rays = 0;
    parity = 0;
    group = 0;
    forever begin
      if (items.size() == 0) begin
        fail("expectation queue ends inside a batch");
        return;
      end
      line = items.pop_front();
      if (line[71:64] == KIND_BATCH_END) break;
      current.push_back(line);
      if (line[71:64] == KIND_RAY_END) begin
        if (next_item[line[7:0]] != -1) fail($sformatf("ray %0d is listed twice in one batch", line[7:0]));
        for (int i = group; i < current.size() - 1; i++)
          if (current[i][71:64] != KIND_SAMPLE || current[i][51:44] != line[7:0])
            fail($sformatf("expected line %h sits in the group of ray %0d", current[i], line[7:0]));
        next_item[line[7:0]] = group;
        open_rays++;
        group = current.size();
      end
    end
    if (group != current.size()) fail("expected samples follow the last ray end of a batch");

    current_end = line[63:0];
    current_mask = end_masks.pop_front();
    current_loose = loose.pop_front();
    have_batch = 1;
  endtask

  // TAKE ONE WORD
  task automatic take_word(input logic end_of_batch, input logic [63:0] word);
    int id;
    int index;

    if (silence) fail($sformatf("word %h while the block should be holding", word));
    if (!have_batch && items.size() > 0) activate();
    if (!have_batch) begin
      fail($sformatf("word %h (eob %0d) with no batch expected", word, end_of_batch));
      return;
    end
    words_seen++;

    if (end_of_batch) begin
      if (word[63:16] != '0) fail($sformatf("batch-end word %h has bits set above the flags", word));
      if (word[8] !== parity)
        fail($sformatf("batch-end parity %0d, the words of the batch give %0d", word[8], parity));
      if ((word & current_mask) !== (current_end & current_mask))
        fail($sformatf("batch-end word %h, expected %h under mask %h", word, current_end, current_mask));
      if (!current_loose && open_rays != 0)
        fail($sformatf("batch-end word %h with %0d rays still open", word, open_rays));
      for (int i = 0; i < 256; i++)
        if (!current_loose && next_item[i] != -1) begin
          $display("  ray %0d still expects %h", i, current[next_item[i]]);
          break;
        end
      flags_seen |= word[15:9];
      last_end = word;
      batch_ends++;
      have_batch = 0;
      current.delete();
      return;
    end

    parity ^= ^word;
    if (!word[52] && !word[53]) fail($sformatf("word %h has neither S nor E", word));
    if (!word[52] && word[51:0] != '0) fail($sformatf("word %h without S has sample bits set", word));
    if (!word[53] && word[61:54] != '0) fail($sformatf("word %h without E has ray-end bits set", word));

    if (word[52]) begin
      id = int'(word[51:44]);
      index = next_item[id];
      samples++;
      if (index == -1)
        fail($sformatf("sample %h for ray %0d, which is not open", word[52:0], id));
      else if (current[index][71:64] != KIND_SAMPLE)
        fail($sformatf("sample %h for ray %0d, which expects its ray end next", word[52:0], id));
      else if (current[index][52:0] !== word[52:0])
        fail($sformatf("sample %h for ray %0d, expected %h", word[52:0], id, current[index][52:0]));
      else
        next_item[id] = index + 1;
      if (last_step[id] >= 0 && int'(word[43:32]) <= last_step[id])
        fail($sformatf("ray %0d step %0d after step %0d", id, word[43:32], last_step[id]));
      last_step[id] = int'(word[43:32]);
    end

    if (word[53]) begin
      id = int'(word[61:54]);
      index = next_item[id];
      if (index == -1)
        fail($sformatf("ray end for ray %0d, which is not open", id));
      else if (current[index][71:64] != KIND_RAY_END)
        fail($sformatf("ray end for ray %0d before its sample %h", id, current[index][52:0]));
      else begin
        next_item[id] = -1;
        open_rays--;
      end
    end
  endtask

  // RECEIVE
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_edges < 1000) reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // The block may still send for three cycles after rst_n falls, then drops the open batch.
    if (reset_edges == 5) drop_all();

    if (armed) begin
      if ($isunknown(smp_valid))
        fail("smp_valid is unknown");
      else if (smp_valid) begin
        if (reset_edges >= 5) fail("smp_valid during core reset");
        if (smp_eop !== 1'b1) fail($sformatf("smp_eop clear on word %h", smp_data));
        if ($isunknown({smp_eob, smp_data})) fail($sformatf("unknown bits on word %h", smp_data));
        if (smp_data[63:62] != 2'b00) fail($sformatf("reserved bits set on word %h", smp_data));
        take_word(smp_eob, smp_data);
      end

      // The block sees smp_ready late, so the words it sent before it saw the fall count too.
      if (smp_ready === 1'b0) begin
        if (smp_valid === 1'b1) begin
          low_words++;
          if (low_words > 4) fail($sformatf("%0d words in one run of smp_ready low", low_words));
        end
      end else begin
        low_words = 0;
      end
    end

    // measure low runs at the port
    if (smp_ready === 1'b0) begin
      if (low_seen == 0) begin
        fell_streaming = valid_run >= 8;
        if (count_holds && high_seen < shortest_gap) shortest_gap = high_seen;
      end
      low_seen++;
      high_seen = 0;
    end else begin
      if (low_seen > 0 && count_holds) begin
        hold_counts[low_seen < 15 ? low_seen : 15]++;
        if (fell_streaming) streaming_holds[low_seen < 15 ? low_seen : 15]++;
      end
      low_seen = 0;
      high_seen++;
    end
    valid_run = smp_valid === 1'b1 ? valid_run + 1 : 0;

    // drive smp_ready
    if (run_left == 0) begin
      run_low = low_percent > 0 && $urandom_range(99) < low_percent;
      run_left = $urandom_range(max_run > 1 ? max_run : 1, 1);
    end
    run_left--;

    // A scheduled hold falls only while words stream, so that the gather is issuing when it starts.
    exact_low = 0;
    if (low_left > 0) begin
      low_left--;
      exact_low = 1;
    end else if (exact_lengths.size() > 0) begin
      if (high_left > 0) high_left--;
      else if (valid_run >= 8) begin
        low_left = exact_lengths.pop_front() - 1;
        high_left = exact_gaps.pop_front();
        exact_low = 1;
      end
    end
    smp_ready <= !(hold_low || run_low || exact_low);
  end

endmodule
