`timescale 1ns/1ps

module vrs_tb;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_MASK = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] FABRIC_STATUS = 12'h00C;
  localparam logic [11:0] CTRL = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] ERRORS = 12'h108;
  localparam logic [11:0] TAGS = 12'h10C;
  localparam logic [11:0] BATCHES = 12'h110;
  localparam logic [11:0] SNAP = 12'h114;
  localparam logic [11:0] BUSY_CYCLES = 12'h118;
  localparam logic [11:0] SAMPLES = 12'h11C;
  localparam logic [11:0] LIVE_SUM = 12'h120;
  localparam logic [11:0] ACTIVE_CYCLES = 12'h124;

  // ERROR FLAGS
  localparam int RAY_PARITY = 0;
  localparam int BRICK_PARITY = 1;
  localparam int TAG_MISMATCH = 2;
  localparam int OVERFLOW = 3;
  localparam int FRAMING = 4;
  localparam int RAY_UPSTREAM = 5;
  localparam int BRICK_UPSTREAM = 6;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam logic [7:0] KIND_SAMPLE = 8'h01;
  localparam logic [7:0] KIND_RAY_END = 8'h02;
  localparam logic [7:0] KIND_BATCH_END = 8'h03;

  // CLOCKS AND RESETS
  real  period_ns;
  real  hclk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // DUT PORTS
  logic         ray_valid;
  logic         ray_eop;
  logic         ray_eob;
  logic [127:0] ray_data;
  logic         ray_ready;
  logic         brick_valid;
  logic         brick_eop;
  logic         brick_eob;
  logic [127:0] brick_data;
  logic         brick_ready;
  logic         smp_valid;
  logic         smp_eop;
  logic         smp_eob;
  logic [63:0]  smp_data;
  logic         smp_ready;
  logic         hsel;
  logic         hwrite;
  logic         hready;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vrs_sampler dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .ray_valid   (ray_valid),
    .ray_eop     (ray_eop),
    .ray_eob     (ray_eob),
    .ray_data    (ray_data),
    .ray_ready   (ray_ready),
    .brick_valid (brick_valid),
    .brick_eop   (brick_eop),
    .brick_eob   (brick_eob),
    .brick_data  (brick_data),
    .brick_ready (brick_ready),
    .smp_valid   (smp_valid),
    .smp_eop     (smp_eop),
    .smp_eob     (smp_eob),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .hsel        (hsel),
    .hwrite      (hwrite),
    .hready      (hready),
    .haddr       (haddr),
    .htrans      (htrans),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  vrs_tb_link_sender ray_tx (
    .clk   (clk),
    .ready (ray_ready),
    .valid (ray_valid),
    .eop   (ray_eop),
    .eob   (ray_eob),
    .data  (ray_data)
  );

  vrs_tb_link_sender brick_tx (
    .clk   (clk),
    .ready (brick_ready),
    .valid (brick_valid),
    .eop   (brick_eop),
    .eob   (brick_eob),
    .data  (brick_data)
  );

  vrs_tb_sample_checker smp_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_eop   (smp_eop),
    .smp_eob   (smp_eob),
    .smp_data  (smp_data),
    .smp_ready (smp_ready)
  );

  vrs_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // RUN STATE
  string test;
  string case_name;
  int    errors;
  bit    armed;
  int    lanes;
  real   reset_ns;              // minimum low time of either reset
  int    core_reset_edges;
  int    fabric_reset_edges;
  int    progress;
  bit    finished;
  logic [7:0] brick_tags[$];    // tags of the bricks sent since the last core reset

  initial begin
    errors = 0;
    armed = 0;
    lanes = 0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    progress = 0;
    finished = 0;
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    // hclk runs 0.37% slow against 2 ns, so its edges slide over those of clk.
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 2.0074;
    reset_ns = 32.0 * period_ns > 16.0 * hclk_period_ns ? 32.0 * period_ns : 16.0 * hclk_period_ns;
  end

  initial begin
    #(0.1ns);
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    #(0.37ns);
    forever #(hclk_period_ns * 0.5 * 1ns) hclk = ~hclk;
  end

  // MESSAGES
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ps %s: %s", $time, test, message);
  endtask

  task automatic note(input string message);
    $display("NOTE %0t ps %s", $time, message);
  endtask

  // The verdict is printed once, and a process that called this waits here until the run ends.
  task automatic finish_run();
    int total;
    if (!finished) begin
      finished = 1;
      total = errors + smp_rx.errors + ahb.errors;
      if (total == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors in %s", total, test);
      $finish;
    end
    forever @(posedge clk);
  endtask

  // WATCHDOGS
  always @(posedge clk) begin
    if (errors + smp_rx.errors + ahb.errors > 20) finish_run();
    if (ray_valid === 1'b1 || brick_valid === 1'b1 || smp_valid === 1'b1) progress = 0;
    else progress++;
    if (armed && progress == 30000) begin
      fail("watchdog: 30,000 cycles without a word on any link");
      finish_run();
    end
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 150.0;
    #(limit_us * 1us);
    fail($sformatf("watchdog: run still going after %0.1f us", limit_us));
    finish_run();
  end

  // RESET WINDOW CHECKS
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (core_reset_edges < 1000) core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (armed && core_reset_edges > 4 && (ray_ready !== 1'b0 || brick_ready !== 1'b0))
      fail($sformatf("ray_ready %b brick_ready %b during core reset", ray_ready, brick_ready));
    if (armed && core_reset_edges == 0 && $isunknown({ray_ready, brick_ready, smp_valid}))
      fail("unknown ready or valid output");
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      if (fabric_reset_edges < 1000) fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
    if (armed && fabric_reset_edges > 3 && irq !== 1'b0)
      fail($sformatf("irq %b during fabric reset", irq));
    if (armed && fabric_reset_edges == 0 && $isunknown(irq))
      fail("irq is unknown");
  end

  // CASE FILES
  localparam int RAY_LINES = 16384;
  localparam int BRICK_LINES = 49152;
  localparam int EXPECT_LINES = 65536;

  logic [131:0] case_ray[RAY_LINES];
  logic [131:0] case_brick[BRICK_LINES];
  logic [71:0]  case_expect[EXPECT_LINES];
  logic [31:0]  case_counts[3];
  int ray_first[$];
  int ray_last[$];              // the batch-end word
  int brick_first[$];
  int brick_last[$];
  int expect_first[$];
  int expect_last[$];
  logic [127:0] held_brick_end;   // batch-end word kept back for a late brick

  task automatic load_case(input string name);
    string folder;
    int first;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 3; i++) case_counts[i] = 32'hffff_ffff;
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[0] > RAY_LINES || case_counts[1] > BRICK_LINES || case_counts[2] > EXPECT_LINES
        || $isunknown({case_counts[0], case_counts[1], case_counts[2]})) begin
      fail($sformatf("case %s: counts.hex missing or too large (%h %h %h)", name,
                     case_counts[0], case_counts[1], case_counts[2]));
      finish_run();
    end
    // Lines not read keep a pattern that no valid line has (bits 131:130 set, or kind 0xff).
    for (int i = 0; i < int'(case_counts[0]); i++) case_ray[i] = '1;
    for (int i = 0; i < int'(case_counts[1]); i++) case_brick[i] = '1;
    for (int i = 0; i < int'(case_counts[2]); i++) case_expect[i] = '1;
    if (case_counts[0] > 0) $readmemh({folder, "ray.hex"}, case_ray, 0, case_counts[0] - 1);
    if (case_counts[1] > 0) $readmemh({folder, "brick.hex"}, case_brick, 0, case_counts[1] - 1);
    if (case_counts[2] > 0) $readmemh({folder, "expect.hex"}, case_expect, 0, case_counts[2] - 1);
    for (int i = 0; i < int'(case_counts[0]); i++)
      if (case_ray[i][131:130] != 0 || $isunknown(case_ray[i])) begin
        fail($sformatf("case %s: ray.hex line %0d missing or malformed", name, i + 1));
        break;
      end
    for (int i = 0; i < int'(case_counts[1]); i++)
      if (case_brick[i][131:130] != 0 || $isunknown(case_brick[i])) begin
        fail($sformatf("case %s: brick.hex line %0d missing or malformed", name, i + 1));
        break;
      end
    for (int i = 0; i < int'(case_counts[2]); i++)
      if (case_expect[i][71:64] == 0 || case_expect[i][71:64] > KIND_BATCH_END || $isunknown(case_expect[i])) begin
        fail($sformatf("case %s: expect.hex line %0d missing or malformed", name, i + 1));
        break;
      end

    // split into batches
    ray_first.delete();
    ray_last.delete();
    brick_first.delete();
    brick_last.delete();
    expect_first.delete();
    expect_last.delete();
    first = 0;
    for (int i = 0; i < int'(case_counts[0]); i++)
      if (case_ray[i][129] && case_ray[i][128]) begin
        ray_first.push_back(first);
        ray_last.push_back(i);
        first = i + 1;
      end
    if (first != int'(case_counts[0])) fail({"case ", name, ": ray.hex ends inside a batch"});
    first = 0;
    for (int i = 0; i < int'(case_counts[1]); i++)
      if (case_brick[i][129] && case_brick[i][128]) begin
        brick_first.push_back(first);
        brick_last.push_back(i);
        first = i + 1;
      end
    if (first != int'(case_counts[1])) fail({"case ", name, ": brick.hex ends inside a brick"});
    first = 0;
    for (int i = 0; i < int'(case_counts[2]); i++)
      if (case_expect[i][71:64] == KIND_BATCH_END) begin
        expect_first.push_back(first);
        expect_last.push_back(i);
        first = i + 1;
      end
    if (first != int'(case_counts[2])) fail({"case ", name, ": expect.hex ends inside a batch"});
    if (ray_first.size() != expect_first.size())
      fail($sformatf("case %s: %0d ray batches but %0d expected batches", name, ray_first.size(), expect_first.size()));
    note($sformatf("case %s: %0d ray batches, %0d bricks, %0d expected lines", name,
                   ray_first.size(), brick_first.size(), case_counts[2]));
  endtask

  function automatic logic [7:0] case_ray_tag(input int batch);
    return case_ray[ray_last[batch]][7:0];
  endfunction

  function automatic logic [7:0] case_brick_tag(input int brick);
    return case_brick[brick_last[brick]][7:0];
  endfunction

  // SENDING CASE BATCHES
  // Bits above the flags of a batch-end word are no error, so half of them carry junk.
  function automatic logic [110:0] high_noise();
    logic [127:0] junk;
    junk = {$urandom, $urandom, $urandom, $urandom};
    return $urandom_range(1) != 0 ? junk[110:0] : '0;
  endfunction

  task automatic send_case_rays(input int batch, input logic [7:0] tag_xor = 0, input logic [7:0] flags = 0,
                                input bit flip_parity = 0);
    logic [131:0] word;
    for (int i = ray_first[batch]; i < ray_last[batch]; i++)
      ray_tx.push(case_ray[i][129], case_ray[i][128], case_ray[i][127:0]);
    word = case_ray[ray_last[batch]];
    word[7:0] ^= tag_xor;
    word[8] ^= flip_parity;
    word[16:9] |= flags;
    word[127:17] |= high_noise();
    ray_tx.push(1'b1, 1'b1, word[127:0]);
  endtask

  task automatic send_case_brick(input int brick, input logic [7:0] tag_xor = 0, input logic [7:0] flags = 0,
                                 input bit keep_end = 0);
    logic [131:0] word;
    for (int i = brick_first[brick]; i < brick_last[brick]; i++)
      brick_tx.push(case_brick[i][129], case_brick[i][128], case_brick[i][127:0]);
    word = case_brick[brick_last[brick]];
    word[7:0] ^= tag_xor;
    word[16:9] |= flags;
    word[127:17] |= high_noise();
    brick_tags.push_back(word[7:0]);
    if (!keep_end) brick_tx.push(1'b1, 1'b1, word[127:0]);
    else held_brick_end = word[127:0];
  endtask

  task automatic release_brick_end();
    brick_tx.push(1'b1, 1'b1, held_brick_end);
  endtask

  // The brick tag enters only through the tag-mismatch flag, which is worked out again here.
  task automatic expect_case_batch(input int batch, input logic [7:0] ray_xor = 0, input logic [7:0] brick_xor = 0,
                                   input logic [7:0] flags = 0, input bit tag_check = 1);
    logic [63:0] word;
    logic        mismatch;
    for (int i = expect_first[batch]; i < expect_last[batch]; i++)
      smp_rx.expect_item(case_expect[i][71:64], case_expect[i][63:0]);
    word = case_expect[expect_last[batch]][63:0];
    mismatch = tag_check && ((case_ray_tag(batch) ^ ray_xor) != (case_brick_tag(batch) ^ brick_xor));
    word[7:0] ^= ray_xor;
    word[9 + TAG_MISMATCH] = mismatch;
    word[15:9] |= flags[6:0];
    smp_rx.expect_end(word, '1, 0);
  endtask

  // ray ends alone
  task automatic expect_case_ray_ends(input int batch, input logic [7:0] tag, input logic [7:0] flags);
    logic parity;
    parity = 0;
    for (int i = expect_first[batch]; i < expect_last[batch]; i++)
      if (case_expect[i][71:64] == KIND_RAY_END) begin
        smp_rx.expect_item(KIND_RAY_END, {56'd0, case_expect[i][7:0]});
        parity ^= ~^case_expect[i][7:0];
      end
    smp_rx.expect_end({47'd0, 1'b0, flags[6:0], parity, tag}, '1, 0);
  endtask

  // The whole case also sends any bricks beyond its batches.
  task automatic play_case(input int first = 0, input int last = -1);
    int last_brick;
    if (last < 0) last = ray_first.size() - 1;
    last_brick = last == ray_first.size() - 1 ? brick_first.size() - 1 : last;
    if (last_brick >= brick_first.size()) last_brick = brick_first.size() - 1;
    for (int i = ray_first[first]; i <= ray_last[last]; i++) ray_tx.push(case_ray[i][129], case_ray[i][128], case_ray[i][127:0]);
    for (int brick = first; brick <= last_brick; brick++) begin
      brick_tags.push_back(case_brick_tag(brick));
      for (int i = brick_first[brick]; i <= brick_last[brick]; i++)
        brick_tx.push(case_brick[i][129], case_brick[i][128], case_brick[i][127:0]);
    end
    for (int batch = first; batch <= last; batch++)
      for (int i = expect_first[batch]; i <= expect_last[batch]; i++)
        if (case_expect[i][71:64] == KIND_BATCH_END) smp_rx.expect_end(case_expect[i][63:0], '1, 0);
        else smp_rx.expect_item(case_expect[i][71:64], case_expect[i][63:0]);
  endtask

  function automatic int batch_lines(input int first, input int last);
    return expect_last[last] - expect_first[first] + 1;
  endfunction

  // BENCH-MADE TRAFFIC
  // With an empty occupancy bitmap no step is sampled, so every ray closes with no sample.
  logic [7:0] trivial_ids[$];

  task automatic send_empty_brick(input logic [7:0] tag, input logic [7:0] flags = 0, input bit keep_end = 0);
    logic [127:0] word;
    logic         parity;
    parity = 0;
    brick_tx.push(1'b0, 1'b0, '0);
    brick_tx.push(1'b0, 1'b0, '0);
    for (int n = 0; n < 512; n++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      parity ^= ^word;
      brick_tx.push(1'b0, n == 511, word);
    end
    word = {high_noise(), flags, parity, tag};
    brick_tags.push_back(tag);
    if (!keep_end) brick_tx.push(1'b1, 1'b1, word);
    else held_brick_end = word;
  endtask

  task automatic send_trivial_rays(input int count, output logic parity);
    logic [7:0]   ids[256];
    logic [127:0] word;
    int           pick;
    logic [7:0]   swap;
    for (int i = 0; i < 256; i++) ids[i] = i[7:0];
    for (int i = 0; i < 255; i++) begin
      pick = $urandom_range(255, i);
      swap = ids[i];
      ids[i] = ids[pick];
      ids[pick] = swap;
    end
    trivial_ids.delete();
    parity = 0;
    for (int i = 0; i < count; i++) begin
      word = {ids[i], $urandom, $urandom, $urandom, 24'($urandom)};
      parity ^= ^word;
      trivial_ids.push_back(ids[i]);
      ray_tx.push(1'b0, 1'b1, word);
    end
  endtask

  task automatic send_ray_end(input logic [7:0] tag, input logic parity, input logic [7:0] flags = 0);
    logic [127:0] word;
    word = {high_noise(), flags, parity, tag};
    ray_tx.push(1'b1, 1'b1, word);
  endtask

  task automatic expect_trivial(input logic [7:0] tag, input logic [7:0] flags = 0,
                                input logic [7:0] dont_care = 0, input bit may_drop = 0);
    logic parity;
    parity = 0;
    foreach (trivial_ids[i]) begin
      smp_rx.expect_item(KIND_RAY_END, {56'd0, trivial_ids[i]});
      parity ^= ~^trivial_ids[i];
    end
    // A loose batch checks its parity only against the words that arrived.
    smp_rx.expect_end({47'd0, 1'b0, flags[6:0], parity, tag},
                      ~(64'(dont_care) << 9) & (may_drop ? ~64'h100 : '1), may_drop);
  endtask

  task automatic trivial_batch(input logic [7:0] tag, input int count, input bit early_brick = 0);
    logic parity;
    if (early_brick) send_empty_brick(tag);
    send_trivial_rays(count, parity);
    send_ray_end(tag, parity);
    if (!early_brick) send_empty_brick(tag);
    expect_trivial(tag);
  endtask

  // WAITING
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic drain(input string what, input int limit = 200000);
    int waited;
    waited = 0;
    while (!(ray_tx.idle() && brick_tx.idle() && smp_rx.idle())) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: not done after %0d cycles (ray words %0d, brick words %0d, batches %0d)", what,
                       limit, ray_tx.pending(), brick_tx.pending(), smp_rx.queued_batches()));
        return;
      end
    end
    clocks(64);
  endtask

  task automatic wait_words(input int count);
    int target;
    target = smp_rx.words_seen + count;
    while (smp_rx.words_seen < target) @(posedge clk);
  endtask

  // REGISTER ACCESS
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb.read(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %h ended with response %0d", addr, resp));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    ahb.write(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %h ended with response %0d", addr, resp));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what,
                           input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic check_irq(input logic expected, input string what);
    // irq crosses through two flops, so it is sampled well after the write.
    hclocks(8);
    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  task automatic read_id();
    logic [31:0] data;
    reg_read(ID, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h565253) fail($sformatf("ID reads %h", data));
    if (lanes < 6 || lanes > 12) fail($sformatf("ID gives %0d lanes", lanes));
  endtask

  // registers after quiet links
  task automatic check_quiet_registers(input string what);
    logic [31:0] data;
    reg_check(BATCHES, smp_rx.batch_ends, {what, ", BATCHES"});
    reg_check(ERRORS, {25'd0, smp_rx.flags_seen}, {what, ", ERRORS"});
    if (smp_rx.batch_ends > 0 && brick_tags.size() >= smp_rx.batch_ends)
      reg_check(TAGS, {16'd0, brick_tags[smp_rx.batch_ends - 1], smp_rx.last_end[7:0]}, {what, ", TAGS"});
    reg_read(STATUS, data);
    if (data[11:8] != 0 || data[2:1] != 0 || data[31:12] != 0 || data[7:3] != 0)
      fail($sformatf("%s: STATUS reads %h with the links quiet", what, data));
    if (data[0] != (brick_tags.size() > smp_rx.batch_ends))
      fail($sformatf("%s: STATUS brick resident %0d with %0d bricks and %0d batches", what, data[0],
                     brick_tags.size(), smp_rx.batch_ends));
  endtask

  task automatic clear_errors();
    reg_write(ERRORS, 32'h7f);
    smp_rx.flags_seen = '0;
    reg_check(ERRORS, 0, "ERRORS after clearing");
  endtask

  task automatic snapshot(output logic [31:0] busy, output logic [31:0] samples, output logic [31:0] live,
                          output logic [31:0] active);
    reg_write(SNAP, $urandom);
    reg_read(BUSY_CYCLES, busy);
    reg_read(SAMPLES, samples);
    reg_read(LIVE_SUM, live);
    reg_read(ACTIVE_CYCLES, active);
    if (live < active || longint'(live) > longint'(active) * lanes)
      fail($sformatf("snapshot LIVE_SUM %0d against ACTIVE_CYCLES %0d and %0d lanes", live, active, lanes));
    if (busy > active) fail($sformatf("snapshot BUSY_CYCLES %0d above ACTIVE_CYCLES %0d", busy, active));
    if (samples > busy + 2) fail($sformatf("snapshot SAMPLES %0d above BUSY_CYCLES %0d", samples, busy));
  endtask

  // RESETS
  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic startup();
    rst_n = 0;
    hresetn = 0;
    clocks(8);
    armed = 1;
    smp_rx.armed = 1;
    @(posedge hclk);
    ahb.armed = 1;
    #(reset_ns * 1ns);
    #($urandom_range(900, 100) * 1ps);
    hresetn = 1;
    #($urandom_range(2900, 100) * 1ps);
    rst_n = 1;
    wait_ready("first reset");
    read_id();
  endtask

  // Both ready outputs must rise within four cycles of the first clk edge after rst_n rises.
  task automatic wait_ready(input string what);
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!(ray_ready === 1'b1 && brick_ready === 1'b1) && edges < 50);
    if (edges > 5) fail($sformatf("%s: ready outputs high %0d edges after rst_n rose", what, edges));
  endtask

  // The neighbours restart with a core reset, so the senders drop what they hold.
  task automatic core_reset_start();
    #($urandom_range(950, 50) * 1ps);
    rst_n = 0;
    ray_tx.flush();
    brick_tx.flush();
    ray_tx.low_run = 0;
    brick_tx.low_run = 0;
  endtask

  // Words sent in the middle of a reset must be dropped, so they go in without expectations.
  task automatic send_during_reset();
    logic parity;
    int ray_sent;
    int brick_sent;
    ray_sent = ray_tx.sent;
    brick_sent = brick_tx.sent;
    send_trivial_rays(3, parity);
    send_ray_end(8'h5a, parity);
    for (int i = 0; i < 4; i++) brick_tx.push(1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    clocks(6);
    if (ray_tx.sent - ray_sent != 4 || brick_tx.sent - brick_sent != 4)
      fail($sformatf("only %0d ray and %0d brick words went out during the reset",
                     ray_tx.sent - ray_sent, brick_tx.sent - brick_sent));
  endtask

  task automatic core_reset_end();
    ray_tx.flush();
    brick_tx.flush();
    ray_tx.hold = 1;
    brick_tx.hold = 1;
    brick_tags.delete();
    smp_rx.clear_counts();
    rst_n = 1;
  endtask

  task automatic core_reset(input string what);
    realtime start;
    core_reset_start();
    start = $realtime;
    clocks(8);
    send_during_reset();
    wait_until(start + reset_ns * 1ns);
    core_reset_end();
    wait_ready(what);
    hclocks(4);
  endtask

  task automatic fabric_reset(input bit probe = 1);
    realtime start;
    #($urandom_range(950, 50) * 1ps);
    hresetn = 0;
    start = $realtime;
    // A write to IRQ_MASK presented in the middle of the reset must not be taken.
    hclocks(4);
    ahb.reset_probe = probe;
    hclocks(8);
    ahb.reset_probe = 0;
    wait_until(start + reset_ns * 1ns);
    hresetn = 1;
  endtask

  // RUNS
  task automatic run_workload();
    logic [31:0] busy, samples, live, active;
    real per_cycle;
    real occupancy;

    load_case(case_name == "" ? "workload" : case_name);
    play_case();
    drain("workload");
    check_quiet_registers("after the workload");
    reg_check(IRQ_STATUS, smp_rx.batch_ends > 0 ? 32'h100 : 0, "IRQ_STATUS after the workload");

    snapshot(busy, samples, live, active);
    if (samples != smp_rx.samples)
      fail($sformatf("SAMPLES %0d, counted %0d at the south port", samples, smp_rx.samples));
    if (busy == 0 || active == 0) begin
      fail($sformatf("BUSY_CYCLES %0d ACTIVE_CYCLES %0d, no figure can be formed", busy, active));
      return;
    end
    per_cycle = real'(samples) / real'(busy);
    occupancy = real'(live) / (real'(active) * lanes);
    $display("FIGURE samples_per_cycle %0.4f", per_cycle);
    $display("FIGURE lane_occupancy %0.4f", occupancy);
    $display("FIGURE cycles %0d", int'($realtime / (period_ns * 1ns)));
    note($sformatf("%0d samples in %0d busy cycles, %0d active cycles, live sum %0d, %0d lanes",
                   samples, busy, active, live, lanes));
    if (per_cycle < 0.9) fail($sformatf("samples_per_cycle %0.4f below 0.9", per_cycle));
  endtask

  task automatic run_stalls();
    ray_tx.gap_percent = 25;
    brick_tx.gap_percent = 25;
    smp_rx.low_percent = 35;
    smp_rx.max_run = 6;
    load_case(case_name == "" ? "workload" : case_name);
    play_case();
    drain("case under stalls");

    // Long batches queued ahead of their bricks fill the ray queue.
    for (int i = 0; i < 2; i++) trivial_batch(8'(8'h30 + i), 200 + 50 * i);
    trivial_batch(8'h40, 1, 1);
    trivial_batch(8'h41, 0, 1);
    drain("long batches under stalls");
    check_quiet_registers("after stalls");
    note($sformatf("words sent while ready was low: ray %0d, brick %0d", ray_tx.sent_in_hold, brick_tx.sent_in_hold));
    if (ray_tx.sent_in_hold == 0 || brick_tx.sent_in_hold == 0)
      fail("a sender never met a hold, so the four-word allowance was not exercised");
  endtask

  task automatic run_backpressure();
    logic [31:0] data;
    int words_before;

    // EMPTY BITMAP UNDER A LONG HOLD
    // Hold until the first brick is in and the ray queue has been full for 260 cycles.
    load_case(case_name == "" ? "empty_hold" : case_name);
    smp_rx.hold_low = 1;
    play_case();
    while (brick_tx.sent < 515) @(posedge clk);
    while (ray_ready !== 1'b0) @(posedge clk);
    words_before = smp_rx.words_seen;
    clocks(260);
    if (ray_ready !== 1'b0) fail("the ray queue drained during the hold");
    reg_read(STATUS, data);
    if (data[1:0] != 2'b11 || data[11:8] == 0)
      fail($sformatf("STATUS %h during the hold, expected the brick resident and lanes busy", data));
    note($sformatf("%0d words arrived during the 260-cycle hold", smp_rx.words_seen - words_before));
    smp_rx.hold_low = 0;
    drain("empty bitmap after the hold");
    check_quiet_registers("after the long hold");

    // LONG RANDOM HOLDS
    load_case("workload");
    smp_rx.low_percent = 50;
    smp_rx.max_run = 120;
    play_case(0, 1);
    drain("long holds");

    // SHORT HOLDS
    smp_rx.low_percent = 60;
    smp_rx.max_run = 3;
    play_case(2, 2);
    trivial_batch(8'h78, 150);
    drain("short holds");

    // EXACT HOLDS ON A BUSY GATHER
    // Holds of 3 to 8 cycles probe the 12-cycle latency limit, which an assertion in the block checks.
    // Each length is repeated 36 times with 20 to 55 high cycles after it, so the falls meet the
    // issue pattern at many phases.
    smp_rx.low_percent = 0;
    smp_rx.max_run = 1;
    clocks(8);
    begin
      int lengths[$];
      int gaps[$];
      int pick;
      int swap;
      int batch;
      int played;
      int total;

      for (int length = 3; length <= 8; length++)
        for (int offset = 0; offset < 36; offset++) begin
          lengths.push_back(length);
          gaps.push_back(20 + offset);
        end
      for (int i = 0; i < lengths.size() - 1; i++) begin
        pick = $urandom_range(lengths.size() - 1, i);
        swap = lengths[i];
        lengths[i] = lengths[pick];
        lengths[pick] = swap;
        swap = gaps[i];
        gaps[i] = gaps[pick];
        gaps[pick] = swap;
      end
      smp_rx.clear_hold_counts();
      smp_rx.exact_gaps = gaps;
      smp_rx.exact_lengths = lengths;
      smp_rx.count_holds = 1;

      // One batch is kept queued behind the one that marches, so the lanes stay full.
      batch = 3;
      played = 0;
      while (smp_rx.exact_lengths.size() > 0 && played < 24) begin
        play_case(batch, batch);
        while (!brick_tx.idle()) @(posedge clk);
        batch = batch == 11 ? 0 : batch + 1;
        played++;
      end
      drain("exact holds");
      smp_rx.count_holds = 0;

      total = 0;
      for (int length = 1; length < 16; length++) total += smp_rx.hold_counts[length];
      note($sformatf("exact holds over %0d batches: %0d in all, shortest high run between them %0d cycles",
                     played, total, smp_rx.shortest_gap));
      for (int length = 3; length <= 8; length++)
        note($sformatf("exact holds of %0d cycles: %0d, %0d of them fell while words streamed", length,
                       smp_rx.hold_counts[length], smp_rx.streaming_holds[length]));
      if (smp_rx.exact_lengths.size() > 0)
        fail($sformatf("%0d exact holds still unplayed after %0d batches", smp_rx.exact_lengths.size(), played));
      for (int length = 1; length < 16; length++)
        if ((length < 3 || length > 8) && smp_rx.hold_counts[length] > 0)
          fail($sformatf("%0d holds of %0d cycles during the exact holds", smp_rx.hold_counts[length], length));
      for (int length = 3; length <= 8; length++)
        if (smp_rx.streaming_holds[length] < 30)
          fail($sformatf("only %0d holds of %0d cycles fell while words streamed, at least 30 are needed",
                         smp_rx.streaming_holds[length], length));
      if (smp_rx.shortest_gap < 20)
        fail($sformatf("only %0d high cycles between two exact holds", smp_rx.shortest_gap));
    end
    check_quiet_registers("after backpressure");
  endtask

  task automatic run_edges();
    smp_rx.low_percent = 10;
    smp_rx.max_run = 3;
    load_case(case_name == "" ? "edges" : case_name);
    play_case();
    drain("edges");
    check_quiet_registers("after edges");
  endtask

  // Nothing of the waiting batch may start while its brick is missing or held back.
  task automatic quiet_window(input string what, input int cycles);
    logic [31:0] data;
    smp_rx.silence = 1;
    clocks(cycles);
    reg_read(STATUS, data);
    if (data[1] !== 1'b0 || data[11:8] !== 4'd0) fail($sformatf("%s: STATUS %h while the brick is missing", what, data));
    smp_rx.silence = 0;
  endtask

  task automatic run_batches();
    logic [31:0] data;

    load_case(case_name == "" ? "batches" : case_name);
    if (ray_first.size() != 12 || brick_first.size() != 12) begin
      fail("the batches case should hold twelve batches and bricks");
      return;
    end

    // LATE BRICK FOR THE EMPTY BATCH 1
    for (int i = 0; i < int'(case_counts[0]); i++) ray_tx.push(case_ray[i][129], case_ray[i][128], case_ray[i][127:0]);
    for (int batch = 0; batch < 12; batch++) expect_case_batch(batch);
    send_case_brick(0);
    while (smp_rx.batch_ends < 1) @(posedge clk);
    quiet_window("empty batch 1 before its brick", 300);
    reg_read(STATUS, data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS %h: a brick is resident after batch 0 closed", data));
    for (int brick = 1; brick < 12; brick++) send_case_brick(brick);
    drain("batches case with a late brick");
    check_quiet_registers("after the batches case");

    // EARLY BRICK
    send_case_brick(11, 8'h5a);
    while (!brick_tx.idle()) @(posedge clk);
    clocks(200);
    reg_read(STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0) fail($sformatf("STATUS %h with a brick waiting for its rays", data));
    send_case_rays(11, 8'h5a);
    expect_case_batch(11, 8'h5a, 8'h5a);
    drain("early brick");

    // LATE BRICK FOR A BATCH WITH SAMPLES
    send_case_rays(2, 8'h11);
    send_case_brick(2, 8'h11, 0, 1);
    expect_case_batch(2, 8'h11, 8'h11);
    while (!brick_tx.idle()) @(posedge clk);
    quiet_window("batch 2 before its brick ends", 200);
    release_brick_end();
    drain("late brick");

    // EMPTY BATCHES NEXT TO A LATE BRICK
    send_ray_end(8'h33, 0);
    smp_rx.expect_end({47'd0, 17'h33}, '1, 0);
    send_case_rays(0, 8'h34);
    expect_case_batch(0, 8'h34, 8'h34);
    send_ray_end(8'h35, 0);
    smp_rx.expect_end({47'd0, 17'h35}, '1, 0);
    send_empty_brick(8'h33, 0, 1);
    while (!brick_tx.idle()) @(posedge clk);
    quiet_window("empty batch with a late brick", 300);
    release_brick_end();
    send_case_brick(0, 8'h34);
    send_empty_brick(8'h35);
    drain("empty batches next to a late brick");

    // EMPTY BATCHES WITH EARLY BRICKS
    send_empty_brick(8'h36);
    while (!brick_tx.idle()) @(posedge clk);
    clocks(100);
    send_ray_end(8'h36, 0);
    smp_rx.expect_end({47'd0, 17'h36}, '1, 0);
    send_ray_end(8'h37, 0);
    send_empty_brick(8'h38);
    smp_rx.expect_end({47'd0, 8'h01 << TAG_MISMATCH, 9'h037}, '1, 0);
    drain("empty batches");

    // TAG MISMATCH AND TAG CHECK OFF
    send_case_rays(0, 8'h40);
    send_case_brick(0, 8'h41);
    expect_case_batch(0, 8'h40, 8'h41);
    drain("tag mismatch");
    check_quiet_registers("after a tag mismatch");
    reg_write(CTRL, 32'h1);
    for (int batch = 3; batch <= 4; batch++) begin
      send_case_rays(batch);
      send_case_brick(batch);
      expect_case_batch(batch, 0, 0, 0, 0);
    end
    send_ray_end(8'h51, 0);
    send_empty_brick(8'h52);
    smp_rx.expect_end({47'd0, 17'h51}, '1, 0);
    drain("tag check off");
    reg_write(CTRL, 32'h3);

    // BACK TO BACK UNDER RANDOM HOLDS
    smp_rx.low_percent = 20;
    smp_rx.max_run = 4;
    play_case();
    drain("batches case again");
    check_quiet_registers("after batches");
  endtask

  task automatic run_errors();
    logic parity;
    logic [127:0] word;
    logic [31:0] data;
    int cut;
    int clean;

    // CASE ERRORS
    smp_rx.low_percent = 15;
    smp_rx.max_run = 5;
    load_case(case_name == "" ? "errors" : case_name);
    clean = ray_first.size() - 1;
    if (brick_first.size() <= clean || brick_last[clean] - brick_first[clean] != 514) begin
      fail("the errors case should end with a clean batch on a whole brick");
      return;
    end
    play_case();
    drain("errors case");
    check_quiet_registers("after the errors case");
    clear_errors();

    // EARLY EOP WITH WORDS AFTER IT
    // The cut brick follows the same whole brick, so the voxels it does not write are unchanged.
    send_case_rays(clean, 8'h50);
    send_case_brick(clean, 8'h50);
    expect_case_batch(clean, 8'h50, 8'h50);
    cut = $urandom_range(505, 2);
    send_case_rays(clean, 8'h51);
    parity = 0;
    for (int i = 0; i <= cut + 6; i++) begin
      word = i <= cut ? case_brick[brick_first[clean] + i][127:0] : {$urandom, $urandom, $urandom, $urandom};
      parity ^= ^word;
      brick_tx.push(1'b0, i == cut || (i > cut && $urandom_range(1) == 1), word);
    end
    brick_tx.push(1'b1, 1'b1, {119'd0, parity, case_brick_tag(clean) ^ 8'h51});
    brick_tags.push_back(case_brick_tag(clean) ^ 8'h51);
    expect_case_batch(clean, 8'h51, 8'h51, 8'h01 << FRAMING);
    drain("early eop with words after it");

    // UPSTREAM FLAGS
    send_case_rays(clean, 8'h52, 8'($urandom_range(255, 1)));
    send_case_brick(clean, 8'h52, 8'($urandom_range(255, 1)));
    expect_case_batch(clean, 8'h52, 8'h52, (8'h01 << RAY_UPSTREAM) | (8'h01 << BRICK_UPSTREAM));
    drain("upstream flags");

    // BRICK END WITH NO WORDS
    // No occupancy word arrives, so the grid is empty and every ray closes with no sample.
    send_case_rays(clean, 8'h53);
    brick_tx.push(1'b1, 1'b1, {119'd0, 1'b0, case_brick_tag(clean) ^ 8'h53});
    brick_tags.push_back(case_brick_tag(clean) ^ 8'h53);
    expect_case_ray_ends(clean, case_ray_tag(clean) ^ 8'h53, 8'h01 << FRAMING);
    send_case_rays(clean, 8'h54);
    send_case_brick(clean, 8'h54);
    expect_case_batch(clean, 8'h54, 8'h54);
    drain("brick end with no words");
    check_quiet_registers("after framing errors");
    clear_errors();

    // RAY OVERFLOW
    // The sender ignores ray_ready while no brick is there, then keeps the rule again.
    ray_tx.break_rule = 1;
    send_trivial_rays(170, parity);
    while (!ray_tx.idle()) @(posedge clk);
    ray_tx.break_rule = 0;
    clocks(20);
    send_empty_brick(8'h0b);
    send_ray_end(8'h0b, parity);
    expect_trivial(8'h0b, 8'h01 << OVERFLOW, 8'h01 << RAY_PARITY, 1);
    drain("ray overflow");
    if (!smp_rx.last_end[9 + OVERFLOW]) fail("the ray overflow was not flagged");

    // BRICK OVERFLOW
    // The skid buffer fills while the resident brick waits for its rays.
    send_empty_brick(8'h0c);
    while (!brick_tx.idle()) @(posedge clk);
    clocks(40);
    brick_tx.push(1'b0, 1'b0, '0);
    brick_tx.push(1'b0, 1'b0, '0);
    while (!brick_tx.idle()) @(posedge clk);
    brick_tx.break_rule = 1;
    for (int i = 0; i < 40; i++) brick_tx.push(1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    while (!brick_tx.idle()) @(posedge clk);
    brick_tx.break_rule = 0;
    for (int i = 42; i < 514; i++) brick_tx.push(1'b0, i == 513, {$urandom, $urandom, $urandom, $urandom});
    brick_tx.push(1'b1, 1'b1, {119'd0, 1'($urandom), 8'h0d});
    brick_tags.push_back(8'h0d);
    send_trivial_rays(10, parity);
    send_ray_end(8'h0c, parity);
    expect_trivial(8'h0c);
    send_trivial_rays(12, parity);
    send_ray_end(8'h0d, parity);
    expect_trivial(8'h0d, 8'h01 << OVERFLOW, (8'h01 << BRICK_PARITY) | (8'h01 << FRAMING));
    drain("brick overflow");
    if (!smp_rx.last_end[9 + OVERFLOW]) fail("the brick overflow was not flagged");
    reg_read(ERRORS, data);
    if (!data[OVERFLOW]) fail($sformatf("ERRORS %h after overflow", data));
    check_quiet_registers("after overflow");

    // ERROR INTERRUPT
    reg_write(IRQ_MASK, 32'h1 << OVERFLOW);
    check_irq(1, "overflow flag under its mask");
    reg_check(FABRIC_STATUS, 32'h2, "FABRIC_STATUS with a masked flag");
    reg_write(IRQ_MASK, 32'h7f & ~{25'd0, smp_rx.flags_seen});
    check_irq(0, "flags outside the mask");
    reg_check(FABRIC_STATUS, 32'h0, "FABRIC_STATUS with the flags unmasked");
    reg_write(IRQ_MASK, 32'h7f);
    check_irq(1, "all flags masked in");
    clear_errors();
    check_irq(0, "ERRORS cleared");
    reg_write(IRQ_MASK, 0);
  endtask

  task automatic check_reset_values(input string what, input bit fabric, input bit core);
    if (fabric) begin
      reg_check(IRQ_MASK, 0, {what, ", IRQ_MASK"});
      reg_check(IRQ_STATUS, 0, {what, ", IRQ_STATUS"});
    end
    reg_check(FABRIC_STATUS, 0, {what, ", FABRIC_STATUS"});
    if (core) begin
      reg_check(CTRL, 32'h3, {what, ", CTRL"});
      reg_check(STATUS, 0, {what, ", STATUS"});
      reg_check(ERRORS, 0, {what, ", ERRORS"});
      reg_check(TAGS, 0, {what, ", TAGS"});
      reg_check(BATCHES, 0, {what, ", BATCHES"});
      reg_check(BUSY_CYCLES, 0, {what, ", BUSY_CYCLES"});
      reg_check(SAMPLES, 0, {what, ", SAMPLES"});
      reg_check(LIVE_SUM, 0, {what, ", LIVE_SUM"});
      reg_check(ACTIVE_CYCLES, 0, {what, ", ACTIVE_CYCLES"});
    end
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] busy, samples, live, active;
    logic [31:0] busy_1, samples_1, live_1, active_1;
    logic [11:0] unmapped[12] = '{12'h010, 12'h014, 12'h0f0, 12'h0fc, 12'h128, 12'h12c, 12'h1fc,
                                  12'h200, 12'h404, 12'h800, 12'hffc, 12'h0ac};
    int index[$];
    int resp;
    int low;
    int high;

    // RESET VALUES
    check_reset_values("after reset", 1, 1);
    reg_check(ID, {24'h565253, 8'(lanes)}, "ID read again");

    // READ-WRITE REGISTERS
    reg_write(IRQ_MASK, 32'hffff_ffff);
    reg_check(IRQ_MASK, 32'h17f, "IRQ_MASK all ones");
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      reg_write(IRQ_MASK, value);
      reg_check(IRQ_MASK, value & 32'h17f, "IRQ_MASK random");
    end
    reg_write(12'h006, 32'h0000_0055);
    reg_check(IRQ_MASK, 32'h55, "IRQ_MASK written at byte address 006");
    reg_write(IRQ_MASK, 0);
    reg_write(CTRL, 32'hffff_fffc);
    reg_check(CTRL, 0, "CTRL high bits");
    reg_write(CTRL, 32'h2);
    reg_check(CTRL, 32'h2, "CTRL tag check alone");
    reg_write(CTRL, 32'h1);
    reg_check(CTRL, 32'h1, "CTRL enable alone");
    reg_write(12'h103, 32'hffff_ffff);
    reg_check(CTRL, 32'h3, "CTRL written at byte address 103");

    // READ-ONLY AND UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_check(unmapped[i], 0, "unmapped address");
    end
    reg_write(ID, 32'h0);
    reg_write(FABRIC_STATUS, 32'hffff_ffff);
    reg_write(STATUS, 32'hffff_ffff);
    reg_write(TAGS, 32'hffff_ffff);
    reg_write(BATCHES, 32'hffff_ffff);
    reg_write(BUSY_CYCLES, 32'hffff_ffff);
    reg_write(SAMPLES, 32'hffff_ffff);
    reg_write(LIVE_SUM, 32'hffff_ffff);
    reg_write(ACTIVE_CYCLES, 32'hffff_ffff);
    reg_write(IRQ_STATUS, 32'hffff_ffff);
    reg_write(ERRORS, 32'hffff_ffff);
    check_reset_values("after writes to read-only and unmapped addresses", 1, 1);
    reg_check(ID, {24'h565253, 8'(lanes)}, "ID after a write");

    // PIPELINED, FOREIGN AND IDLE TRANSFERS
    // Transfers to another slave and IDLE or BUSY transfers must leave IRQ_MASK alone.
    for (int round = 0; round < 4; round++) begin
      value = $urandom & 32'h17f;
      index.delete();
      index.push_back(ahb.post(1, IRQ_MASK, value));
      index.push_back(ahb.post(1, IRQ_MASK, ~value, 0, 1));
      index.push_back(ahb.post(0, IRQ_MASK, 0));
      index.push_back(ahb.post(1, IRQ_MASK, ~value, 0, 0, 1));
      index.push_back(ahb.post(0, CTRL, 0));
      index.push_back(ahb.post(0, ID, 0, 0, 1));
      index.push_back(ahb.post(0, IRQ_MASK, 0));
      index.push_back(ahb.post(1, CTRL, $urandom | 32'h3, $urandom_range(1)));
      index.push_back(ahb.post(0, FABRIC_STATUS, 0));
      index.push_back(ahb.post(0, CTRL, 0));
      index.push_back(ahb.post(0, ID, 0));
      foreach (index[i]) begin
        ahb.collect(index[i], data, resp);
        if (resp != RESP_OKAY) fail($sformatf("pipelined transfer %0d ended with response %0d", i, resp));
        case (i)
          2, 6: if (data !== value) fail($sformatf("pipelined IRQ_MASK reads %h, expected %h", data, value));
          4, 9: if (data !== 32'h3) fail($sformatf("pipelined CTRL reads %h", data));
          8: if (data !== 32'h0) fail($sformatf("pipelined FABRIC_STATUS reads %h", data));
          10: if (data !== {24'h565253, 8'(lanes)}) fail($sformatf("pipelined ID reads %h", data));
          default: ;
        endcase
      end
    end
    reg_write(IRQ_MASK, 0);

    load_case(case_name == "" ? "workload" : case_name);
    if (ray_first.size() < 2 || brick_first.size() < 2) begin
      fail("the case needs two batches with their bricks");
      return;
    end

    // BATCH-DONE INTERRUPT
    play_case(0, 0);
    drain("first batch");
    check_irq(0, "batch done, masked");
    reg_check(IRQ_STATUS, 32'h100, "IRQ_STATUS after a batch");
    reg_write(IRQ_MASK, 32'h100);
    check_irq(1, "batch done, unmasked");
    reg_check(FABRIC_STATUS, 32'h0, "FABRIC_STATUS with no error");
    reg_write(IRQ_STATUS, 32'hffff_feff);
    reg_check(IRQ_STATUS, 32'h100, "IRQ_STATUS after writing zero to bit 8");
    check_irq(1, "IRQ_STATUS written with zero");
    reg_write(IRQ_STATUS, 32'h100);
    reg_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    check_irq(0, "IRQ_STATUS cleared");
    send_ray_end(8'h21, 0);
    send_empty_brick(8'h21);
    smp_rx.expect_end({47'd0, 17'h21}, '1, 0);
    drain("empty batch");
    check_irq(1, "second batch done");
    reg_write(IRQ_MASK, 0);
    check_irq(0, "batch done masked again");
    reg_write(IRQ_STATUS, 32'h100);

    // ERROR INTERRUPT
    send_case_rays(1, 8'h00, 0, 1);
    send_case_brick(1);
    expect_case_batch(1, 0, 0, 8'h01 << RAY_PARITY);
    drain("ray parity error");
    reg_check(ERRORS, 32'h1 << RAY_PARITY, "ERRORS after a parity error");
    check_irq(0, "error flag masked");
    reg_write(IRQ_MASK, 32'h1 << RAY_PARITY);
    check_irq(1, "error flag unmasked");
    reg_check(FABRIC_STATUS, 32'h2, "FABRIC_STATUS with a masked error");
    reg_write(IRQ_MASK, 32'h7e);
    check_irq(0, "other flags unmasked");
    reg_check(FABRIC_STATUS, 32'h0, "FABRIC_STATUS with the flag outside the mask");
    reg_write(IRQ_MASK, 32'h7f);
    reg_write(ERRORS, 32'h7e);
    reg_check(ERRORS, 32'h1 << RAY_PARITY, "ERRORS after clearing other bits");
    check_irq(1, "flag kept");
    reg_write(ERRORS, 32'h1 << RAY_PARITY);
    smp_rx.flags_seen = '0;
    reg_check(ERRORS, 0, "ERRORS after clearing its bit");
    check_irq(0, "flag cleared");
    reg_write(IRQ_MASK, 0);
    reg_write(IRQ_STATUS, 32'h100);

    // ENABLE HOLDS THE NEXT BATCH
    reg_write(CTRL, 32'h2);
    send_case_rays(0, 8'h70);
    send_case_brick(0, 8'h70);
    expect_case_batch(0, 8'h70, 8'h70);
    while (!brick_tx.idle() || (!ray_tx.idle() && ray_ready === 1'b1)) @(posedge clk);
    quiet_window("CTRL.enable at 0", 800);
    reg_read(STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS %h: the brick did not load while CTRL.enable was 0", data));
    reg_write(CTRL, 32'h3);
    drain("batch released by CTRL.enable");

    // CTRL TAKEN AT BATCH START
    // The link is held once the batch has started, so the CTRL write lands inside it.
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(CTRL, pass == 0 ? 32'h3 : 32'h1);
      send_case_rays(1, 8'h80);
      send_case_brick(1, 8'h81);
      expect_case_batch(1, 8'h80, 8'h81, 0, pass == 0);
      send_case_rays(0, 8'h82);
      send_case_brick(0, 8'h83);
      expect_case_batch(0, 8'h82, 8'h83, 0, pass == 1);
      wait_words(1);
      smp_rx.hold_low = 1;
      low = smp_rx.batch_ends;
      reg_write(CTRL, pass == 0 ? 32'h1 : 32'h3);
      if (smp_rx.batch_ends != low) fail("the batch ended before the CTRL write, so the test says nothing");
      smp_rx.hold_low = 0;
      drain("CTRL written during a batch");
    end

    // ENABLE CLEARED DURING A BATCH
    send_case_rays(1, 8'h90);
    send_case_brick(1, 8'h90);
    expect_case_batch(1, 8'h90, 8'h90);
    wait_words(1);
    smp_rx.hold_low = 1;
    low = smp_rx.batch_ends;
    reg_write(CTRL, 32'h2);
    if (smp_rx.batch_ends != low) fail("the batch ended before CTRL.enable was cleared");
    smp_rx.hold_low = 0;
    while (smp_rx.queued_batches() > 0) @(posedge clk);
    send_case_rays(0, 8'h91);
    send_case_brick(0, 8'h91);
    expect_case_batch(0, 8'h91, 8'h91);
    while (!brick_tx.idle() || (!ray_tx.idle() && ray_ready === 1'b1)) @(posedge clk);
    quiet_window("CTRL.enable cleared during the previous batch", 800);
    reg_write(CTRL, 32'h3);
    drain("enable cleared during a batch");

    // SNAPSHOTS
    snapshot(busy, samples, live, active);
    if (samples != smp_rx.samples) fail($sformatf("SAMPLES %0d, counted %0d", samples, smp_rx.samples));
    for (int round = 0; round < 3; round++) begin
      send_case_rays(round % 2, 8'(8'ha0 + round));
      send_case_brick(round % 2, 8'(8'ha0 + round));
      expect_case_batch(round % 2, 8'(8'ha0 + round), 8'(8'ha0 + round));
      wait_words(3 + round * 40);
      low = smp_rx.samples;
      snapshot(busy_1, samples_1, live_1, active_1);
      high = smp_rx.samples;
      if (samples_1 < low || samples_1 > high)
        fail($sformatf("SAMPLES %0d outside the %0d to %0d counted around the SNAP write", samples_1, low, high));
      if (busy_1 < busy || samples_1 < samples || live_1 < live || active_1 < active)
        fail("a snapshot went backwards");
      if (samples_1 == samples) fail("no sample was counted between two snapshots");
      wait_words(20);
      reg_read(SNAP, data);
      reg_check(SAMPLES, samples_1, "SAMPLES after a read of SNAP while counting");
      reg_check(BUSY_CYCLES, busy_1, "BUSY_CYCLES read again while counting");
      reg_check(ACTIVE_CYCLES, active_1, "ACTIVE_CYCLES read again while counting");
      reg_check(LIVE_SUM, live_1, "LIVE_SUM read again while counting");
      busy = busy_1;
      samples = samples_1;
      live = live_1;
      active = active_1;
      drain("snapshot round");
    end
    check_quiet_registers("after the register tests");
  endtask

  task automatic run_reset_core();
    int resp;
    int index[$];
    logic [31:0] data;
    logic [31:0] busy, samples, live, active;
    realtime start;

    load_case(case_name == "" ? "workload" : case_name);
    reg_write(IRQ_MASK, 32'h100);
    play_case(0, 2);
    wait_words(batch_lines(0, 2) / 2);

    // RESET IN MID-TRAFFIC
    // Fabric registers answer during the core reset, core registers end with ERROR.
    core_reset_start();
    start = $realtime;
    fork
      begin
        clocks(8);
        send_during_reset();
      end
    join_none
    hclocks(4);
    index.delete();
    index.push_back(ahb.post(0, ID, 0));
    index.push_back(ahb.post(0, CTRL, 0));
    index.push_back(ahb.post(1, CTRL, 32'h0));
    index.push_back(ahb.post(0, FABRIC_STATUS, 0));
    index.push_back(ahb.post(0, IRQ_MASK, 0));
    foreach (index[i]) begin
      ahb.collect(index[i], data, resp);
      case (i)
        0: if (resp != RESP_OKAY || data !== {24'h565253, 8'(lanes)})
             fail($sformatf("ID during core reset: response %0d data %h", resp, data));
        1, 2: if (resp != RESP_ERROR) fail($sformatf("core register access during core reset: response %0d", resp));
        3: if (resp != RESP_OKAY || data !== 32'h1) fail($sformatf("FABRIC_STATUS during core reset: response %0d data %h", resp, data));
        4: if (resp != RESP_OKAY || data !== 32'h100) fail($sformatf("IRQ_MASK during core reset: response %0d data %h", resp, data));
        default: ;
      endcase
    end
    if ($realtime > start + reset_ns * 1ns) fail("register accesses ran past the reset");
    wait_until(start + reset_ns * 1ns);
    core_reset_end();

    // FIRST CYCLE AFTER THE RESET
    // The senders wait on ready and send in the first cycle they see it high.
    // A core-register write this early may still end in ERROR, but an OKAY answer means it was done.
    play_case(0, 2);
    wait_ready("core reset");
    ahb.write(CTRL, 32'h1, resp);
    if (resp == RESP_ABORTED) fail("CTRL write aborted");
    hclocks(4);
    reg_read(CTRL, data);
    if (resp == RESP_OKAY && data !== 32'h1) fail($sformatf("CTRL write answered OKAY but reads %h", data));
    if (resp == RESP_ERROR && data !== 32'h3) fail($sformatf("CTRL write answered ERROR but reads %h", data));
    note($sformatf("core-register write just after the core reset: response %0d", resp));
    reg_write(CTRL, 32'h3);
    drain("case after a core reset");
    check_quiet_registers("after a core reset");
    reg_check(IRQ_MASK, 32'h100, "IRQ_MASK kept over a core reset");
    check_irq(1, "batch done after a core reset");
    snapshot(busy, samples, live, active);
    if (samples != smp_rx.samples)
      fail($sformatf("SAMPLES %0d, counted %0d since the core reset", samples, smp_rx.samples));

    // IDLE RESET
    core_reset("idle core reset");
    check_reset_values("after an idle core reset", 0, 1);
    reg_write(IRQ_MASK, 0);
    reg_write(IRQ_STATUS, 32'h100);
    trivial_batch(8'h12, 40);
    drain("trivial batch after a core reset");
    check_quiet_registers("after an idle core reset");

    // RESET IN SCAN MODE
    // With the synchronizer bypassed, the ready registers must clear at the first clk edge that sees rst_n
    // low. Through the two synchronizer flops they would clear only at the third.
    scan_mode = 1;
    clocks(4);
    if (ray_ready !== 1'b1 || brick_ready !== 1'b1)
      fail($sformatf("ray_ready %b brick_ready %b before the scan-mode reset", ray_ready, brick_ready));
    core_reset_start();
    start = $realtime;
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    if (ray_ready !== 1'b0 || brick_ready !== 1'b0)
      fail($sformatf("ray_ready %b brick_ready %b after the first clk edge of a reset in scan mode",
                     ray_ready, brick_ready));
    clocks(8);
    send_during_reset();

    // Scan mode is left inside the reset, where both reset paths are already low, to avoid an edge on the core reset.
    scan_mode = 0;
    wait_until(start + reset_ns * 1ns);
    core_reset_end();
    wait_ready("core reset in scan mode");
    hclocks(4);
    check_reset_values("after a core reset in scan mode", 0, 1);
    trivial_batch(8'h15, 24);
    drain("trivial batch after a scan-mode reset");
    check_quiet_registers("after a scan-mode reset");
  endtask

  task automatic run_reset_fabric();
    int resp;
    int index;
    logic [31:0] data;
    int words_before;
    int low;
    int high;
    int released;

    load_case(case_name == "" ? "workload" : case_name);
    reg_write(CTRL, 32'h1);
    reg_write(IRQ_MASK, 32'h17f);
    play_case(0, 2);
    wait_words(40);

    // SNAP BEFORE A FABRIC RESET
    // A request toggle left set by the reset would make the core take the SNAP write again after it, and the
    // snapshot would move on. Two rounds three core accesses apart leave the toggle set before one of the resets.
    // smp_ready stays high, and every sample issued before the SNAP reaches the port within 16 cycles.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) reg_read(STATUS, data);
      low = smp_rx.samples;
      reg_write(SNAP, $urandom);
      clocks(16);
      high = smp_rx.samples;
      fabric_reset(0);
      released = smp_rx.samples;
      reg_read(SAMPLES, data);
      if (data < low || data > high)
        fail($sformatf("SAMPLES %0d after a fabric reset, outside the %0d to %0d counted around the SNAP write",
                       data, low, high));
      if (released == high) fail("no sample arrived during the fabric reset, so the SNAP check says nothing");
      note($sformatf("SNAP round %0d: SAMPLES %0d, counted %0d to %0d around the write and %0d at the release",
                     round, data, low, high, released));
    end
    while (smp_rx.words_seen < batch_lines(0, 2) / 4) @(posedge clk);

    // RESET DURING TRAFFIC
    words_before = smp_rx.words_seen;
    fabric_reset();
    hclocks(4);
    note($sformatf("%0d sample-link words during the fabric reset", smp_rx.words_seen - words_before));
    reg_check(IRQ_MASK, 0, "IRQ_MASK after a fabric reset with a write presented during it");
    reg_check(CTRL, 32'h1, "CTRL kept over a fabric reset");

    // RESET DURING A WAITING CORE-REGISTER ACCESS
    // A stale answer from the core must not complete the next access.
    for (int offset = 0; offset < 6; offset++) begin
      index = ahb.post(0, CTRL, 0);
      while (!ahb.data_valid || ahb.data_request.addr != CTRL) @(posedge hclk);
      hclocks(offset);
      fabric_reset(offset[0]);
      ahb.collect(index, data, resp);
      ahb.read(ERRORS, data, resp);
      if (resp != RESP_OKAY || data !== 0)
        fail($sformatf("first read after a fabric reset at offset %0d: response %0d data %h", offset, resp, data));
      reg_check(CTRL, 32'h1, "CTRL after a fabric reset");
    end

    // ACCESSES AROUND THE RELEASE
    // A transfer in the first hclk cycle after hresetn rises is ignored, and one started at the fourth edge is taken.
    for (int pass = 0; pass < 2; pass++) begin
      #($urandom_range(950, 50) * 1ps);
      hresetn = 0;
      #(reset_ns * 1ns);
      ahb.quiet_edges = pass == 0 ? 1 : 4;
      index = ahb.post(1, IRQ_MASK, 32'h100);
      hresetn = 1;
      ahb.collect(index, data, resp);
      ahb.quiet_edges = 4;
      if (resp != RESP_OKAY) fail($sformatf("write after a fabric reset: response %0d", resp));
      reg_check(IRQ_MASK, pass == 0 ? 32'h0 : 32'h100,
                pass == 0 ? "IRQ_MASK written in the first cycle after a fabric reset"
                          : "IRQ_MASK written at the fourth edge after a fabric reset");
    end
    reg_check(ID, {24'h565253, 8'(lanes)}, "ID after a fabric reset");
    reg_write(IRQ_MASK, 32'h0);

    drain("case across fabric resets");
    reg_write(IRQ_STATUS, 32'h100);
    trivial_batch(8'h14, 30);
    drain("batch after the fabric resets");
    reg_check(IRQ_STATUS, 32'h100, "IRQ_STATUS after a batch following a fabric reset");
    reg_write(IRQ_STATUS, 32'h100);
    reg_write(CTRL, 32'h3);
    check_quiet_registers("after fabric resets");
    check_irq(0, "after fabric resets");
  endtask

  task automatic run_reset_both();
    realtime start;

    load_case(case_name == "" ? "workload" : case_name);
    reg_write(CTRL, 32'h1);
    reg_write(IRQ_MASK, 32'h100);
    play_case(0, 1);
    wait_words(batch_lines(0, 1) / 2);

    // BOTH RESETS TOGETHER
    #($urandom_range(950, 50) * 1ps);
    hresetn = 0;
    core_reset_start();
    start = $realtime;
    clocks(8);
    send_during_reset();
    wait_until(start + reset_ns * 1ns);
    hresetn = 1;
    core_reset_end();
    wait_ready("both resets");
    hclocks(4);
    check_reset_values("after both resets", 1, 1);
    check_irq(0, "after both resets");

    play_case(0, 1);
    drain("case after both resets");
    check_quiet_registers("after both resets");
    reg_check(IRQ_STATUS, 32'h100, "IRQ_STATUS after the batches");
  endtask

  task automatic run_reset_access();
    int resp;
    int index;
    int span;
    int errors_seen;
    int okay_seen;
    logic [31:0] data;
    string outcome;
    string kind;

    // Measure a normal access, then assert rst_n in each hclk cycle of it and a little beyond.
    reg_write(CTRL, 32'h1);
    index = ahb.post(0, CTRL, 0);
    while (!(ahb.address_valid && ahb.address_request.addr == CTRL)) @(posedge hclk);
    span = 0;
    while (ahb.completed <= index) begin
      @(posedge hclk);
      span++;
    end
    ahb.collect(index, data, resp);
    note($sformatf("a core-register read takes %0d hclk cycles from its address phase", span));
    if (span > 40) begin
      fail("core-register reads take too long to sweep");
      span = 40;
    end

    errors_seen = 0;
    okay_seen = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset <= span + 1; offset++) begin
        realtime start;
        bit write;
        write = pass == 1;
        reg_write(CTRL, 32'h1);
        index = ahb.post(write, CTRL, 32'h2);
        while (!(ahb.address_valid && ahb.address_request.addr == CTRL)) @(posedge hclk);
        hclocks(offset);
        core_reset_start();
        start = $realtime;
        ahb.collect(index, data, resp);
        if (resp == RESP_ERROR) errors_seen++;
        if (resp == RESP_OKAY) okay_seen++;
        if (resp == RESP_ABORTED) fail("access aborted");
        if (!write && resp == RESP_OKAY && data !== 32'h1)
          fail($sformatf("read at offset %0d answered OKAY with %h", offset, data));
        outcome = resp == RESP_OKAY ? "OKAY" : "ERROR";
        kind = write ? "write" : "read";
        note($sformatf("%s with rst_n at hclk cycle %0d: %s", kind, offset, outcome));
        wait_until(start + reset_ns * 1ns);
        core_reset_end();
        wait_ready("reset during an access");
        // A late answer must not complete a later access, and a write must not land after the reset.
        hclocks(4);
        reg_check(CTRL, 32'h3, $sformatf("CTRL after a reset at offset %0d", offset));
      end
    if (errors_seen == 0) fail("no access ended in ERROR, so the reset never met a waiting access");
    if (okay_seen == 0) fail("no access completed, so the sweep never reached the answer");
    trivial_batch(8'h13, 20);
    drain("batch after the reset sweep");
    check_quiet_registers("after the reset sweep");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    $display("NOTE test %s, clk %0.3f ns, hclk %0.4f ns, resets %0.2f ns", test, period_ns, hclk_period_ns, reset_ns);

    startup();
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "backpressure": run_backpressure();
      "edges": run_edges();
      "batches": run_batches();
      "errors": run_errors();
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "reset_access": run_reset_access();
      default: fail({"unknown test ", test});
    endcase

    if (!smp_rx.idle()) fail($sformatf("%0d batches still expected at the end", smp_rx.queued_batches()));
    clocks(20);
    finish_run();
  end

endmodule
