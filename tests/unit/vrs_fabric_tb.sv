// Unit testbench for the fabric port and the core registers across both clocks.
module vrs_fabric_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CLK_HALF = 500;
  localparam int HCLK_HIGH = 1003;
  localparam int HCLK_LOW = 1004;          // hclk slides by 7 ps a cycle against clk
  localparam int DRIVE = 200;
  localparam int CORE_DRIVE = 100;
  localparam int MID_CYCLE = 500;
  localparam int CORE_RESET_CLKS = 32;
  localparam int FABRIC_RESET_HCLKS = 16;
  localparam int HANG_LIMIT = 40;
  localparam int LIST_SIZE = 4;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_IRQ_MASK      = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_FABRIC_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CTRL          = 12'h100;
  localparam logic [11:0] ADDR_STATUS        = 12'h104;
  localparam logic [11:0] ADDR_ERRORS        = 12'h108;
  localparam logic [11:0] ADDR_TAGS          = 12'h10C;
  localparam logic [11:0] ADDR_BATCHES       = 12'h110;
  localparam logic [11:0] ADDR_SNAP          = 12'h114;
  localparam logic [11:0] ADDR_BUSY          = 12'h118;
  localparam logic [11:0] ADDR_SAMPLES       = 12'h11C;
  localparam logic [11:0] ADDR_LIVE          = 12'h120;
  localparam logic [11:0] ADDR_ACTIVE        = 12'h124;

  localparam logic [31:0] ID_VALUE = 32'h5652_5308;

  typedef enum int {
    OUT_NONE,
    OUT_OKAY,
    OUT_ERROR,
    OUT_ABORTED,
    OUT_HUNG
  } outcome_t;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #CLK_HALF clk = ~clk;

  always begin
    #HCLK_LOW hclk = 1'b1;
    #HCLK_HIGH hclk = 1'b0;
  end

  logic rst_n_core;
  logic hresetn_fabric;
  logic core_rst_n_h;
  logic fab_rst_n_c;

  vrs_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_core)
  );

  vrs_reset_sync u_rst_fabric (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (hresetn_fabric)
  );

  vrs_reset_sync u_rst_core_h (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_h)
  );

  vrs_reset_sync u_rst_fabric_c (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_n_c)
  );

  // DESIGN UNDER TEST
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h000;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        req_toggle;
  logic [7:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [6:0]  err_flags;
  logic        done_toggle;

  logic [6:0]  err_set = 7'd0;
  logic        batch_done = 1'b0;
  logic [7:0]  done_ray_tag = 8'd0;
  logic [7:0]  done_brick_tag = 8'd0;
  logic        brick_resident = 1'b0;
  logic        brick_loading = 1'b0;
  logic        stat_busy = 1'b0;
  logic        stat_active = 1'b0;
  logic [3:0]  stat_live = 4'd0;
  logic        stat_sample = 1'b0;
  logic        ctrl_enable;
  logic        ctrl_tag_check;

  // The block is the only slave, so the bus ready is its own.
  assign hready = hreadyout;

  vrs_fabric_port #(.LANES(LANES)) u_fabric (
    .hclk         (hclk),
    .hresetn      (hresetn_fabric),
    .core_rst_n_h (core_rst_n_h),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'b010),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .req_toggle   (req_toggle),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .err_flags    (err_flags),
    .done_toggle  (done_toggle)
  );

  vrs_core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .fab_rst_n_c    (fab_rst_n_c),
    .scan_en        (scan_en),
    .req_toggle     (req_toggle),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .err_flags      (err_flags),
    .done_toggle    (done_toggle),
    .err_set        (err_set),
    .batch_done     (batch_done),
    .done_ray_tag   (done_ray_tag),
    .done_brick_tag (done_brick_tag),
    .brick_resident (brick_resident),
    .brick_loading  (brick_loading),
    .stat_busy      (stat_busy),
    .stat_active    (stat_active),
    .stat_live      (stat_live),
    .stat_sample    (stat_sample),
    .ctrl_enable    (ctrl_enable),
    .ctrl_tag_check (ctrl_tag_check)
  );

  // CHECKING
  int failures = 0;
  int checks = 0;

  function automatic void check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      $display("%0t ps FAIL %s", $time, what);
    end
  endfunction

  // AHB MASTER
  logic        list_write   [LIST_SIZE];
  logic [11:0] list_addr    [LIST_SIZE];
  logic [31:0] list_wdata   [LIST_SIZE];
  logic [31:0] list_rdata   [LIST_SIZE];
  outcome_t    list_outcome [LIST_SIZE];
  int          list_cycles  [LIST_SIZE];
  int          list_length = 0;

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'h000;
  endtask

  task automatic drive_address(input int index);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = list_write[index];
    haddr = list_addr[index];
  endtask

  // Pipelined transfers, started at the drive point just after an hclk edge.
  // The master gives up when the hresetn port falls, as a master reset with the block would.
  task automatic run_list();
    int next;
    int address;
    int current;
    logic ready;
    logic response;
    logic [31:0] data;

    for (int index = 0; index < list_length; index++) begin
      list_outcome[index] = OUT_NONE;
      list_cycles[index] = 0;
      list_rdata[index] = 32'd0;
    end

    current = -1;
    address = 0;
    next = 1;
    drive_address(0);

    while (current >= 0 || address >= 0) begin
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      @(posedge hclk);
      #DRIVE;

      if (!hresetn) begin
        if (current >= 0)
          list_outcome[current] = OUT_ABORTED;
        if (address >= 0)
          list_outcome[address] = OUT_ABORTED;
        drive_idle();
        return;
      end

      if (current >= 0)
        list_cycles[current]++;

      if (ready) begin
        if (current >= 0) begin
          list_rdata[current] = data;
          list_outcome[current] = response ? OUT_ERROR : OUT_OKAY;
        end
        current = address;
        if (next < list_length) begin
          address = next;
          next++;
          drive_address(address);
        end else begin
          address = -1;
          drive_idle();
        end
        hwdata = (current >= 0) ? list_wdata[current] : 32'd0;
      end else if (current >= 0 && list_cycles[current] >= HANG_LIMIT) begin
        list_outcome[current] = OUT_HUNG;
        check(1'b0, $sformatf("transfer to 0x%03h hangs", list_addr[current]));
        drive_idle();
        return;
      end
    end
  endtask

  task automatic to_drive_point();
    @(posedge hclk);
    #DRIVE;
  endtask

  task automatic set_single(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    list_length = 1;
    list_write[0] = write;
    list_addr[0] = addr;
    list_wdata[0] = wdata;
  endtask

  // Single transfer from the current drive point
  task automatic access_here(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output outcome_t outcome);
    set_single(write, addr, wdata);
    run_list();
    rdata = list_rdata[0];
    outcome = list_outcome[0];
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output outcome_t outcome);
    to_drive_point();
    access_here(write, addr, wdata, rdata, outcome);
  endtask

  function automatic logic is_core(input logic [11:0] addr);
    return addr >= ADDR_CTRL && addr <= ADDR_ACTIVE;
  endfunction

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    outcome_t outcome;
    access(1'b0, addr, 32'd0, data, outcome);
    check(outcome == OUT_OKAY, $sformatf("%s: read of 0x%03h gives OKAY (outcome %s)", what, addr, outcome.name()));
    check(data === expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    if (!is_core(addr))
      check(list_cycles[0] == 1, $sformatf("%s: 0x%03h answers with no wait state", what, addr));
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    outcome_t outcome;
    access(1'b1, addr, wdata, data, outcome);
    check(outcome == OUT_OKAY, $sformatf("%s: write of 0x%03h gives OKAY (outcome %s)", what, addr, outcome.name()));
    if (!is_core(addr))
      check(list_cycles[0] == 1, $sformatf("%s: write of 0x%03h has no wait state", what, addr));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    outcome_t outcome;
    access(write, addr, 32'd0, data, outcome);
    check(outcome == OUT_ERROR, $sformatf("%s: 0x%03h ends with ERROR (outcome %s)", what, addr, outcome.name()));
  endtask

  // PROTOCOL MONITOR
  logic monitor_on = 1'b0;
  logic first_error_seen = 1'b0;
  logic fabric_reset_edge = 1'b0;

  always @(posedge hclk) begin
    if (monitor_on) begin
      if (first_error_seen)
        check(hresp && hreadyout, "the ERROR response has a second cycle with hreadyout high");
      if (hresp && hreadyout)
        check(first_error_seen, "the second ERROR cycle follows a first one");
      if (fabric_reset_edge)
        check(hreadyout && !hresp && !irq, "hreadyout 1, hresp 0 and irq 0 during the fabric reset");
    end
    first_error_seen <= hresp && !hreadyout;
    fabric_reset_edge <= !hresetn_fabric;
  end

  // CORE EVENTS
  logic stat_random = 1'b0;

  always @(posedge clk) begin
    #CORE_DRIVE;
    if (stat_random) begin
      stat_busy = 1'($urandom_range(0, 1));
      stat_active = 1'($urandom_range(0, 1));
      stat_live = 4'($urandom_range(0, LANES));
      stat_sample = 1'($urandom_range(0, 1));
    end
  end

  task automatic pulse_errors(input logic [6:0] flags);
    @(posedge clk);
    #CORE_DRIVE;
    err_set = flags;
    @(posedge clk);
    #CORE_DRIVE;
    err_set = 7'd0;
  endtask

  task automatic pulse_batch(input logic [7:0] ray_tag, input logic [7:0] brick_tag);
    @(posedge clk);
    #CORE_DRIVE;
    batch_done = 1'b1;
    done_ray_tag = ray_tag;
    done_brick_tag = brick_tag;
    @(posedge clk);
    #CORE_DRIVE;
    batch_done = 1'b0;
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // COUNTER MODEL
  logic        model_busy_q;
  logic        model_active_q;
  logic [3:0]  model_live_q;
  logic        model_sample_q;
  logic [31:0] model_busy;
  logic [31:0] model_samples;
  logic [31:0] model_live;
  logic [31:0] model_active;
  logic [31:0] snap_busy;
  logic [31:0] snap_samples;
  logic [31:0] snap_live;
  logic [31:0] snap_active;
  int          snap_events = 0;

  always @(posedge clk) begin
    if (!rst_n_core) begin
      model_busy_q <= 1'b0;
      model_active_q <= 1'b0;
      model_live_q <= 4'd0;
      model_sample_q <= 1'b0;
      model_busy <= 32'd0;
      model_samples <= 32'd0;
      model_live <= 32'd0;
      model_active <= 32'd0;
      snap_busy <= 32'd0;
      snap_samples <= 32'd0;
      snap_live <= 32'd0;
      snap_active <= 32'd0;
    end else begin
      model_busy_q <= stat_busy;
      model_active_q <= stat_active;
      model_live_q <= stat_live;
      model_sample_q <= stat_sample;
      model_busy <= model_busy + 32'(model_busy_q);
      model_samples <= model_samples + 32'(model_sample_q);
      model_live <= model_live + 32'(model_live_q);
      model_active <= model_active + 32'(model_active_q);
      if (u_core_regs.snap_fire) begin
        snap_busy <= model_busy;
        snap_samples <= model_samples;
        snap_live <= model_live;
        snap_active <= model_active;
        snap_events <= snap_events + 1;
      end
    end
  end

  // REQUEST ACCOUNTING
  // Every action of the core must follow a launch of the fabric, and a reset
  // of either side ends the chance of an older launch being served.
  logic unanswered = 1'b0;

  always @(posedge hclk) begin
    if (u_fabric.launch && hresetn_fabric && core_rst_n_h)
      unanswered = 1'b1;
  end

  always @(posedge clk) begin
    if (u_core_regs.fire) begin
      check(unanswered, $sformatf("the core serves only launched requests (word 0x%02h)", req_addr));
      unanswered = 1'b0;
    end
    if (!rst_n_core || !fab_rst_n_c)
      unanswered = 1'b0;
  end

  // WRITE OBSERVER
  logic ctrl_cleared = 1'b0;

  always @(negedge ctrl_enable) begin
    ctrl_cleared = 1'b1;
  end

  // HANDSHAKE TIMING
  realtime request_time = 0;
  realtime answer_time = 0;
  realtime core_worst = 0;
  realtime fabric_worst = 0;
  int      read_cycles_min = 1000;
  int      read_cycles_max = 0;
  int      write_cycles_min = 1000;
  int      write_cycles_max = 0;

  logic    measuring = 1'b0;

  always @(posedge hclk) begin
    if (u_fabric.launch && hresetn_fabric && core_rst_n_h) begin
      request_time = $realtime;
      measuring = 1'b1;
    end
    if (u_fabric.answer && measuring) begin
      if ($realtime - answer_time > fabric_worst)
        fabric_worst = $realtime - answer_time;
      measuring = 1'b0;
    end
    if (!hresetn_fabric || !core_rst_n_h)
      measuring = 1'b0;
  end

  always @(ack_toggle) begin
    if (measuring && rst_n_core && fab_rst_n_c) begin
      answer_time = $realtime;
      if (answer_time - request_time > core_worst)
        core_worst = answer_time - request_time;
    end
  end

  // TESTS
  task automatic test_reset_values();
    check(!$isunknown({hreadyout, hresp, irq, hrdata, req_toggle, req_addr, req_write}),
          "fabric control outputs are known after reset");
    check(!$isunknown({ack_toggle, err_flags, done_toggle, ctrl_enable, ctrl_tag_check}),
          "core control outputs are known after reset");
    read_expect(ADDR_ID, ID_VALUE, "reset");
    read_expect(ADDR_IRQ_MASK, 32'd0, "reset");
    read_expect(ADDR_IRQ_STATUS, 32'd0, "reset");
    read_expect(ADDR_FABRIC_STATUS, 32'd0, "reset");
    read_expect(ADDR_CTRL, 32'h3, "reset");
    read_expect(ADDR_STATUS, 32'd0, "reset");
    read_expect(ADDR_ERRORS, 32'd0, "reset");
    read_expect(ADDR_TAGS, 32'd0, "reset");
    read_expect(ADDR_BATCHES, 32'd0, "reset");
    read_expect(ADDR_SNAP, 32'd0, "reset");
    read_expect(ADDR_BUSY, 32'd0, "reset");
    read_expect(ADDR_SAMPLES, 32'd0, "reset");
    read_expect(ADDR_LIVE, 32'd0, "reset");
    read_expect(ADDR_ACTIVE, 32'd0, "reset");
    check(ctrl_enable && ctrl_tag_check, "CTRL outputs are 1 after reset");
    check(!irq, "irq low after reset");
  endtask

  task automatic test_unmapped();
    logic [11:0] unmapped [6] = '{12'h010, 12'h0FC, 12'h128, 12'h1FC, 12'h200, 12'hFFC};
    foreach (unmapped[index]) begin
      write_okay(unmapped[index], 32'hFFFF_FFFF, "unmapped");
      read_expect(unmapped[index], 32'd0, "unmapped");
    end
    read_expect(ADDR_IRQ_MASK, 32'd0, "unmapped writes change nothing");
    read_expect(ADDR_CTRL, 32'h3, "unmapped writes change nothing");
    read_expect(ADDR_ERRORS, 32'd0, "unmapped writes change nothing");
  endtask

  task automatic test_read_write();
    write_okay(ADDR_IRQ_MASK, 32'hFFFF_FFFF, "IRQ_MASK");
    read_expect(ADDR_IRQ_MASK, 32'h0000_017F, "IRQ_MASK ones");
    write_okay(ADDR_IRQ_MASK, 32'h0000_0055, "IRQ_MASK");
    read_expect(ADDR_IRQ_MASK, 32'h0000_0055, "IRQ_MASK pattern");

    // Back to back write and read of one register
    to_drive_point();
    list_length = 2;
    list_write[0] = 1'b1;
    list_addr[0] = ADDR_IRQ_MASK;
    list_wdata[0] = 32'h0000_012A;
    list_write[1] = 1'b0;
    list_addr[1] = ADDR_IRQ_MASK;
    list_wdata[1] = 32'd0;
    run_list();
    check(list_outcome[0] == OUT_OKAY && list_outcome[1] == OUT_OKAY, "back to back IRQ_MASK write and read give OKAY");
    check(list_rdata[1] === 32'h0000_012A, $sformatf("read right after a write returns the new IRQ_MASK (0x%08h)", list_rdata[1]));
    write_okay(ADDR_IRQ_MASK, 32'd0, "IRQ_MASK");

    write_okay(ADDR_CTRL, 32'hFFFF_FFFC, "CTRL");
    read_expect(ADDR_CTRL, 32'h0, "CTRL zero");
    check(!ctrl_enable && !ctrl_tag_check, "CTRL outputs follow a write of 0");
    write_okay(ADDR_CTRL, 32'h2, "CTRL");
    read_expect(ADDR_CTRL, 32'h2, "CTRL tag check only");
    check(!ctrl_enable && ctrl_tag_check, "CTRL outputs follow a write of 2");
    write_okay(ADDR_CTRL, 32'hFFFF_FFFF, "CTRL");
    read_expect(ADDR_CTRL, 32'h3, "CTRL ones");

    // Read-only registers ignore writes
    write_okay(ADDR_ID, 32'd0, "ID");
    read_expect(ADDR_ID, ID_VALUE, "ID after write");
    write_okay(ADDR_FABRIC_STATUS, 32'hFFFF_FFFF, "FABRIC_STATUS");
    read_expect(ADDR_FABRIC_STATUS, 32'd0, "FABRIC_STATUS after write");
    write_okay(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS");
    write_okay(ADDR_TAGS, 32'hFFFF_FFFF, "TAGS");
    write_okay(ADDR_BATCHES, 32'hFFFF_FFFF, "BATCHES");
    write_okay(ADDR_BUSY, 32'hFFFF_FFFF, "BUSY_CYCLES");
    write_okay(ADDR_SAMPLES, 32'hFFFF_FFFF, "SAMPLES");
    write_okay(ADDR_LIVE, 32'hFFFF_FFFF, "LIVE_SUM");
    write_okay(ADDR_ACTIVE, 32'hFFFF_FFFF, "ACTIVE_CYCLES");
    read_expect(ADDR_STATUS, 32'd0, "STATUS after write");
    read_expect(ADDR_TAGS, 32'd0, "TAGS after write");
    read_expect(ADDR_BATCHES, 32'd0, "BATCHES after write");
    read_expect(ADDR_BUSY, 32'd0, "BUSY_CYCLES after write");
    read_expect(ADDR_SAMPLES, 32'd0, "SAMPLES after write");
    read_expect(ADDR_LIVE, 32'd0, "LIVE_SUM after write");
    read_expect(ADDR_ACTIVE, 32'd0, "ACTIVE_CYCLES after write");
    read_expect(ADDR_CTRL, 32'h3, "CTRL after read-only writes");
  endtask

  task automatic test_status();
    brick_resident = 1'b1;
    brick_loading = 1'b0;
    stat_active = 1'b1;
    stat_live = 4'd5;
    wait_hclk(2);
    read_expect(ADDR_STATUS, 32'h0000_0503, "STATUS resident, active, 5 live");
    brick_resident = 1'b0;
    brick_loading = 1'b1;
    stat_active = 1'b0;
    stat_live = 4'd12;
    wait_hclk(2);
    read_expect(ADDR_STATUS, 32'h0000_0C04, "STATUS loading, 12 live");
    brick_loading = 1'b0;
    stat_live = 4'd0;
    wait_hclk(2);
    read_expect(ADDR_STATUS, 32'd0, "STATUS idle");
  endtask

  // W1C of ERRORS with err_set driven in exactly the core cycle that does the write
  task automatic errors_clear_with_set(input logic [6:0] clear, input logic [6:0] flags);
    logic [31:0] data;
    outcome_t outcome;
    to_drive_point();
    fork
      access_here(1'b1, ADDR_ERRORS, {25'd0, clear}, data, outcome);
      begin
        do begin
          @(posedge clk);
          #CORE_DRIVE;
        end while (!u_core_regs.fire);
        err_set = flags;
        @(posedge clk);
        #CORE_DRIVE;
        err_set = 7'd0;
      end
    join
    check(outcome == OUT_OKAY, "ERRORS clear with a set in the same cycle gives OKAY");
  endtask

  task automatic test_errors();
    pulse_errors(7'h55);
    wait_hclk(4);
    read_expect(ADDR_ERRORS, 32'h55, "ERRORS set");
    pulse_errors(7'h02);
    wait_hclk(4);
    read_expect(ADDR_ERRORS, 32'h57, "ERRORS sticky");
    write_okay(ADDR_ERRORS, 32'hFFFF_FF05, "ERRORS");
    read_expect(ADDR_ERRORS, 32'h52, "ERRORS after clearing 0x05");
    errors_clear_with_set(7'h50, 7'h40);
    read_expect(ADDR_ERRORS, 32'h42, "ERRORS: a set in the clearing cycle wins");
    errors_clear_with_set(7'h00, 7'h01);
    read_expect(ADDR_ERRORS, 32'h43, "ERRORS: a set during a write of 0");
    write_okay(ADDR_ERRORS, 32'h7F, "ERRORS");
    read_expect(ADDR_ERRORS, 32'h00, "ERRORS cleared");
  endtask

  task automatic test_irq();
    write_okay(ADDR_IRQ_MASK, 32'h0000_0001, "IRQ_MASK error 0");
    pulse_errors(7'h02);
    wait_hclk(6);
    check(!irq, "irq stays low for an unmasked flag");
    read_expect(ADDR_FABRIC_STATUS, 32'h0, "FABRIC_STATUS without a masked flag");
    pulse_errors(7'h01);
    wait_hclk(6);
    check(irq, "irq rises for a masked flag");
    read_expect(ADDR_FABRIC_STATUS, 32'h2, "FABRIC_STATUS with a masked flag");
    write_okay(ADDR_IRQ_MASK, 32'h0000_0000, "IRQ_MASK none");
    wait_hclk(1);
    check(!irq, "irq falls when the mask is cleared");
    write_okay(ADDR_IRQ_MASK, 32'h0000_0003, "IRQ_MASK errors 0 and 1");
    wait_hclk(1);
    check(irq, "irq rises again with the mask");
    write_okay(ADDR_ERRORS, 32'h0000_0001, "ERRORS");
    wait_hclk(1);
    check(irq, "irq stays high while flag 1 is set");
    write_okay(ADDR_ERRORS, 32'h0000_0002, "ERRORS");
    wait_hclk(1);
    check(!irq, "irq falls once the ERRORS clear has completed");
    read_expect(ADDR_FABRIC_STATUS, 32'h0, "FABRIC_STATUS after the clear");

    write_okay(ADDR_IRQ_MASK, 32'h0000_0000, "IRQ_MASK none");
    pulse_batch(8'h11, 8'h22);
    wait_hclk(6);
    read_expect(ADDR_IRQ_STATUS, 32'h100, "IRQ_STATUS after a batch");
    check(!irq, "irq low for an unmasked batch event");
    write_okay(ADDR_IRQ_MASK, 32'h0000_0100, "IRQ_MASK batch");
    wait_hclk(1);
    check(irq, "irq high for a masked batch event");
    write_okay(ADDR_IRQ_STATUS, 32'hFFFF_FEFF, "IRQ_STATUS write of 0 to bit 8");
    read_expect(ADDR_IRQ_STATUS, 32'h100, "IRQ_STATUS holds on a write of 0");
    write_okay(ADDR_IRQ_STATUS, 32'h0000_0100, "IRQ_STATUS clear");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    wait_hclk(1);
    check(!irq, "irq low after the clear");
    write_okay(ADDR_IRQ_MASK, 32'h0000_0000, "IRQ_MASK none");
  endtask

  task automatic test_tags();
    pulse_batch(8'h33, 8'h44);
    pulse_batch(8'hA5, 8'h5A);
    wait_hclk(4);
    read_expect(ADDR_TAGS, 32'h0000_5AA5, "TAGS of the last batch");
    read_expect(ADDR_BATCHES, 32'd3, "BATCHES after three batches");
    write_okay(ADDR_IRQ_STATUS, 32'h0000_0100, "IRQ_STATUS clear");
  endtask

  // IRQ_STATUS clear against a batch event, with the event slid across the write edge
  int status_same_edge = 0;
  int status_write_edge = -1;
  int status_event_edge = -1;
  int hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges++;
    if (u_fabric.write_status_q)
      status_write_edge = hclk_edges;
    if (u_fabric.done_event)
      status_event_edge = hclk_edges;
  end

  task automatic test_status_race();
    logic [31:0] data;
    outcome_t outcome;
    logic expected;
    int offset;
    for (int trial = 0; trial < 30; trial++) begin
      offset = trial % 10;
      status_write_edge = -1;
      status_event_edge = -1;
      to_drive_point();
      fork
        begin
          repeat (3) to_drive_point();
          access_here(1'b1, ADDR_IRQ_STATUS, 32'h100, data, outcome);
        end
        begin
          repeat (offset) @(posedge clk);
          pulse_batch(8'(offset), 8'(offset));
        end
      join
      wait_hclk(6);
      check(status_write_edge > 0 && status_event_edge > 0, "status race: write and event both seen");
      expected = status_event_edge >= status_write_edge;
      if (status_event_edge == status_write_edge)
        status_same_edge++;
      read_expect(ADDR_IRQ_STATUS, {23'd0, expected, 8'd0},
                  $sformatf("IRQ_STATUS with the event %0d edges after the clear", status_event_edge - status_write_edge));
      write_okay(ADDR_IRQ_STATUS, 32'h100, "IRQ_STATUS clear");
    end
    check(status_same_edge > 0, "status race: an event met the clear in the same cycle");
  endtask

  // Rounds 2 and 3 hold every event high, so a snapshot taken a cycle late shows
  task automatic test_snapshots();
    int first_events;
    stat_random = 1'b1;
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        stat_random = 1'b0;
        stat_busy = 1'b1;
        stat_active = 1'b1;
        stat_live = 4'(LANES);
        stat_sample = 1'b1;
      end
      wait_hclk(40);
      first_events = snap_events;
      write_okay(ADDR_SNAP, 32'(round), "SNAP");
      check(snap_events == first_events + 1, "SNAP fires once");
      for (int pass = 0; pass < 2; pass++) begin
        read_expect(ADDR_BUSY, snap_busy, "BUSY_CYCLES snapshot");
        read_expect(ADDR_SAMPLES, snap_samples, "SAMPLES snapshot");
        read_expect(ADDR_LIVE, snap_live, "LIVE_SUM snapshot");
        read_expect(ADDR_ACTIVE, snap_active, "ACTIVE_CYCLES snapshot");
        wait_hclk(20);
      end
    end
    check(snap_busy > 0 && snap_live > snap_active, "snapshots hold counted values");
    stat_busy = 1'b0;
    stat_active = 1'b0;
    stat_live = 4'd0;
    stat_sample = 1'b0;
  endtask

  task automatic test_cycles();
    logic [31:0] data;
    outcome_t outcome;
    for (int round = 0; round < 120; round++) begin
      access(1'b1, ADDR_CTRL, 32'(round & 3), data, outcome);
      check(outcome == OUT_OKAY, "timing write OKAY");
      write_cycles_min = (list_cycles[0] < write_cycles_min) ? list_cycles[0] : write_cycles_min;
      write_cycles_max = (list_cycles[0] > write_cycles_max) ? list_cycles[0] : write_cycles_max;
      access(1'b0, ADDR_CTRL, 32'd0, data, outcome);
      check(outcome == OUT_OKAY && data == 32'(round & 3), "timing read returns the written CTRL");
      read_cycles_min = (list_cycles[0] < read_cycles_min) ? list_cycles[0] : read_cycles_min;
      read_cycles_max = (list_cycles[0] > read_cycles_max) ? list_cycles[0] : read_cycles_max;
    end
    write_okay(ADDR_CTRL, 32'h3, "CTRL restore");
  endtask

  task automatic first_core_cycle();
    do
      to_drive_point();
    while (!core_rst_n_h);
  endtask

  task automatic first_fabric_cycle();
    do
      to_drive_point();
    while (!hresetn_fabric);
  endtask

  task automatic test_core_reset_access();
    logic [31:0] data;
    outcome_t outcome;
    if (!done_toggle)
      pulse_batch(8'h01, 8'h02);
    wait_hclk(6);
    write_okay(ADDR_IRQ_STATUS, 32'h100, "IRQ_STATUS clear before the core reset");
    check(done_toggle, "done_toggle is 1 when the core reset starts");
    write_okay(ADDR_CTRL, 32'h0, "CTRL before the core reset");
    write_okay(ADDR_IRQ_MASK, 32'h17F, "IRQ_MASK before the core reset");
    to_drive_point();
    rst_n = 1'b0;
    do
      to_drive_point();
    while (core_rst_n_h);
    read_expect(ADDR_FABRIC_STATUS, 32'h1, "FABRIC_STATUS during the core reset");
    expect_error(1'b0, ADDR_CTRL, "core reset");
    expect_error(1'b1, ADDR_ERRORS, "core reset");
    read_expect(ADDR_IRQ_MASK, 32'h17F, "IRQ_MASK during the core reset");
    write_okay(ADDR_IRQ_MASK, 32'h0F0, "IRQ_MASK during the core reset");
    read_expect(ADDR_IRQ_MASK, 32'h070, "IRQ_MASK written during the core reset");
    read_expect(ADDR_ID, ID_VALUE, "ID during the core reset");
    read_expect(12'h128, 32'd0, "unlisted core page address during the core reset");
    expect_error(1'b0, ADDR_ACTIVE, "core reset");
    to_drive_point();
    rst_n = 1'b1;
    first_core_cycle();
    access_here(1'b0, ADDR_CTRL, 32'd0, data, outcome);
    check(outcome == OUT_OKAY && data == 32'h3, $sformatf("first access after the core reset reads CTRL 0x%0h (%s)", data, outcome.name()));
    read_expect(ADDR_IRQ_STATUS, 32'h0, "no batch event from the reset of done_toggle");
    write_okay(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK restore");
  endtask

  // Accesses that start in the last cycles of a core reset, as the fabric sees it.
  // ack_rdata holds 0 from the read before, so a stale answer shows.
  task automatic test_core_reset_release();
    logic [31:0] data;
    outcome_t outcome;
    int last_cycle_starts = 0;
    logic in_reset;
    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay < 5; delay++) begin
        write_okay(ADDR_CTRL, 32'h0, "CTRL before the release");
        read_expect(ADDR_CTRL, 32'h0, "CTRL before the release");
        to_drive_point();
        rst_n = 1'b0;
        repeat (CORE_RESET_CLKS) @(posedge clk);
        #CORE_DRIVE;
        rst_n = 1'b1;
        to_drive_point();
        repeat (delay) to_drive_point();
        in_reset = !core_rst_n_h;
        fork
          access_here(1'(write), ADDR_CTRL, 32'h1, data, outcome);
          begin
            to_drive_point();
            if (in_reset && core_rst_n_h)
              last_cycle_starts++;
          end
        join
        if (in_reset)
          check(outcome == OUT_ERROR, $sformatf("access started in the core reset ends with ERROR (%s)", outcome.name()));
        else
          check(outcome == OUT_OKAY, $sformatf("access started after the core reset gives OKAY (%s)", outcome.name()));
        if (write == 0 && outcome == OUT_OKAY)
          check(data == 32'h3, $sformatf("read at the end of the core reset returns CTRL 0x%0h", data));
        read_expect(ADDR_CTRL, (write != 0 && outcome == OUT_OKAY) ? 32'h1 : 32'h3, "CTRL after an access at the release");
      end
    end
    check(last_cycle_starts >= 2, $sformatf("accesses met the last core reset cycle (%0d)", last_cycle_starts));
    write_okay(ADDR_CTRL, 32'h3, "CTRL restore");
  endtask

  // rst_n falls in cycle number cycle of the access, counted from its address phase
  task automatic core_reset_in_access(input logic write, input int cycle, inout int okay_count, inout int error_count);
    logic [31:0] data;
    outcome_t outcome;
    if (write)
      write_okay(ADDR_CTRL, 32'h3, "CTRL before the access");
    else
      write_okay(ADDR_CTRL, 32'h1, "CTRL before the access");
    ctrl_cleared = 1'b0;
    to_drive_point();
    fork
      begin
        set_single(write, ADDR_CTRL, 32'h0);
        run_list();
      end
      begin
        repeat (cycle) @(posedge hclk);
        #MID_CYCLE;
        rst_n = 1'b0;
        repeat (CORE_RESET_CLKS) @(posedge clk);
        #CORE_DRIVE;
        rst_n = 1'b1;
      end
    join
    outcome = list_outcome[0];
    data = list_rdata[0];
    check(outcome == OUT_OKAY || outcome == OUT_ERROR,
          $sformatf("%s with rst_n in cycle %0d ends with OKAY or ERROR (%s)", write ? "write" : "read", cycle, outcome.name()));
    if (outcome == OUT_OKAY) begin
      okay_count++;
      if (write)
        check(ctrl_cleared, $sformatf("write with rst_n in cycle %0d gives OKAY only when done", cycle));
      else
        check(data == 32'h1, $sformatf("read with rst_n in cycle %0d gives OKAY only with the data (0x%0h)", cycle, data));
    end else if (outcome == OUT_ERROR) begin
      error_count++;
    end
    first_core_cycle();
    access_here(1'b0, ADDR_CTRL, 32'd0, data, outcome);
    check(outcome == OUT_OKAY && data == 32'h3,
          $sformatf("first access after the reset in cycle %0d reads CTRL 0x%0h (%s)", cycle, data, outcome.name()));
  endtask

  task automatic test_reset_each_cycle();
    int okay_count;
    int error_count;
    for (int write = 0; write < 2; write++) begin
      okay_count = 0;
      error_count = 0;
      for (int cycle = 0; cycle < 12; cycle++)
        core_reset_in_access(1'(write), cycle, okay_count, error_count);
      $display("rst_n in each cycle of a %s: %0d OKAY, %0d ERROR", (write != 0) ? "write" : "read", okay_count, error_count);
      check(okay_count > 0 && error_count > 0, "the reset sweep sees both outcomes");
    end
  endtask

  task automatic fabric_reset_pulse();
    hresetn = 1'b0;
    repeat (FABRIC_RESET_HCLKS) @(posedge hclk);
    #DRIVE;
    hresetn = 1'b1;
  endtask

  // hresetn falls while a core read waits; nothing may be replayed afterwards
  task automatic test_fabric_reset_wait();
    logic [31:0] data;
    outcome_t outcome;
    int aborted = 0;
    for (int cycle = 1; cycle < 8; cycle++) begin
      pulse_errors(7'h03);
      write_okay(ADDR_ERRORS, 32'h01, "ERRORS clear before the fabric reset");
      pulse_errors(7'h01);
      write_okay(ADDR_IRQ_MASK, 32'h17F, "IRQ_MASK before the fabric reset");
      write_okay(ADDR_CTRL, 32'(cycle & 3), "CTRL before the fabric reset");
      if (cycle % 2 == 1)
        read_expect(ADDR_CTRL, 32'(cycle & 3), "parity step");
      to_drive_point();
      fork
        begin
          set_single(1'b0, ADDR_CTRL, 32'd0);
          run_list();
        end
        begin
          repeat (cycle) @(posedge hclk);
          #MID_CYCLE;
          fabric_reset_pulse();
        end
      join
      if (list_outcome[0] == OUT_ABORTED)
        aborted++;
      first_fabric_cycle();
      access_here(1'b0, ADDR_ERRORS, 32'd0, data, outcome);
      check(outcome == OUT_OKAY && data == 32'h03,
            $sformatf("first access after hresetn in cycle %0d reads ERRORS 0x%0h (%s)", cycle, data, outcome.name()));
      read_expect(ADDR_IRQ_MASK, 32'd0, "IRQ_MASK after the fabric reset");
      read_expect(ADDR_CTRL, 32'(cycle & 3), "CTRL kept over the fabric reset");
      write_okay(ADDR_ERRORS, 32'h7F, "ERRORS clear");
    end
    check(aborted > 3, "hresetn met waiting accesses");

    // A fabric reset while idle, after a clear, with both toggle values
    for (int round = 0; round < 2; round++) begin
      pulse_errors(7'h03);
      write_okay(ADDR_ERRORS, 32'h01, "ERRORS clear before an idle fabric reset");
      pulse_errors(7'h01);
      wait_hclk(4);
      to_drive_point();
      fabric_reset_pulse();
      first_fabric_cycle();
      access_here(1'b0, ADDR_ERRORS, 32'd0, data, outcome);
      check(outcome == OUT_OKAY && data == 32'h03, $sformatf("no clear replayed after an idle fabric reset (0x%0h)", data));
      write_okay(ADDR_ERRORS, 32'h7F, "ERRORS clear");
      read_expect(ADDR_CTRL, 32'h3, "toggle step");
    end
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    outcome_t outcome;
    write_okay(ADDR_IRQ_MASK, 32'h100, "IRQ_MASK before both resets");
    write_okay(ADDR_CTRL, 32'h0, "CTRL before both resets");
    to_drive_point();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (CORE_RESET_CLKS) @(posedge clk);
    #CORE_DRIVE;
    rst_n = 1'b1;
    hresetn = 1'b1;
    do
      to_drive_point();
    while (!hresetn_fabric || !core_rst_n_h);
    access_here(1'b0, ADDR_CTRL, 32'd0, data, outcome);
    check(outcome == OUT_OKAY && data == 32'h3, $sformatf("first access after both resets reads CTRL 0x%0h", data));
    read_expect(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after both resets");
    read_expect(ADDR_ID, ID_VALUE, "ID after both resets");
  endtask

  // SEQUENCE
  initial begin
    drive_idle();
    repeat (CORE_RESET_CLKS) @(posedge clk);
    #CORE_DRIVE;
    rst_n = 1'b1;
    hresetn = 1'b1;
    do
      to_drive_point();
    while (!hresetn_fabric || !core_rst_n_h);
    monitor_on = 1'b1;

    test_reset_values();
    test_unmapped();
    test_read_write();
    test_status();
    test_errors();
    test_irq();
    test_tags();
    test_status_race();
    test_snapshots();
    test_cycles();
    test_core_reset_access();
    test_core_reset_release();
    test_reset_each_cycle();
    test_fabric_reset_wait();
    test_both_resets();

    $display("core read data phase: %0d to %0d hclk cycles", read_cycles_min, read_cycles_max);
    $display("core write data phase: %0d to %0d hclk cycles", write_cycles_min, write_cycles_max);
    $display("request to answer on clk: at most %0.3f ns", core_worst / 1000.0);
    $display("answer to registered response on hclk: at most %0.3f ns", fabric_worst / 1000.0);
    $display("IRQ_STATUS clears met by an event in the same cycle: %0d", status_same_edge);
    if (failures == 0) begin
      $display("vrs_fabric_tb PASS (%0d checks)", checks);
    end else begin
      $display("vrs_fabric_tb FAIL (%0d of %0d checks)", failures, checks);
      $error("vrs_fabric_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("vrs_fabric_tb FAIL (watchdog)");
    $error("watchdog");
    $finish;
  end

endmodule
