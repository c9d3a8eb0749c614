// Four-state reset check: no control output of the block is unknown after a reset.
module vrs_reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF = 500;
  localparam int HCLK_HIGH = 1003;
  localparam int HCLK_LOW = 1004;          // hclk slides by 7 ps a cycle against clk
  localparam int RESET_CLKS = 32;
  localparam int RESET_HCLKS = 16;
  localparam int RELEASE_OFFSET = 130;     // keeps the release off every clock edge
  localparam int SYNC_EDGES = 3;           // a release is seen two to three edges after the port rises
  localparam int CHECK_CLKS = 200;
  localparam int CHECK_HCLKS = 100;
  localparam int READ_START_HCLKS = 8;

  localparam logic [31:0] ID_VALUE = 32'h5652_5300;       // low byte is LANES, 6 to 12

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #CLK_HALF clk = ~clk;

  always begin
    #HCLK_LOW hclk = 1'b1;
    #HCLK_HIGH hclk = 1'b0;
  end

  // LINKS, IDLE
  logic         ray_valid = 1'b0;
  logic         ray_eop = 1'b0;
  logic         ray_eob = 1'b0;
  logic [127:0] ray_data = '0;
  logic         ray_ready;
  logic         brick_valid = 1'b0;
  logic         brick_eop = 1'b0;
  logic         brick_eob = 1'b0;
  logic [127:0] brick_data = '0;
  logic         brick_ready;
  logic         smp_valid;
  logic         smp_eop;
  logic         smp_eob;
  logic [63:0]  smp_data;
  logic         smp_ready = 1'b1;

  // AHB-LITE, IDLE
  logic         hsel = 1'b0;
  logic         hwrite = 1'b0;
  logic         hready = 1'b1;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = 3'b000;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;

  // SCAN, OFF
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  vrs_sampler dut (.*);

  // CONTROL OUTPUTS
  // The control outputs are ray_ready, brick_ready, smp_valid, smp_eop and smp_eob on clk, and hreadyout,
  // hresp and irq on hclk. hrdata is checked in the data phase of each read, and smp_data never, because
  // smp_valid stays low on idle links. scan_out is left out: outside scan mode it shows the last flop of each
  // chain, which may be a data flop that no reset clears.
  // A port fails from its first unknown sample on, and only that sample is reported.
  int unknown_samples [string];
  int read_passed;
  int read_failed;

  task automatic sample(string name, logic value, string clock_name, int cycle);
    if (!unknown_samples.exists(name))
      unknown_samples[name] = 0;
    if ($isunknown(value)) begin
      if (unknown_samples[name] == 0)
        $error("reset_x: %s is %b at %0t ps, %0d %s cycles after the release", name, value, $realtime, cycle,
               clock_name);
      unknown_samples[name]++;
    end
  endtask

  task automatic check_clk_outputs();
    repeat (SYNC_EDGES) @(posedge clk);
    for (int cycle = SYNC_EDGES; cycle < SYNC_EDGES + CHECK_CLKS; cycle++) begin
      @(negedge clk);
      sample("ray_ready", ray_ready, "clk", cycle);
      sample("brick_ready", brick_ready, "clk", cycle);
      sample("smp_valid", smp_valid, "clk", cycle);
      sample("smp_eop", smp_eop, "clk", cycle);
      sample("smp_eob", smp_eob, "clk", cycle);
    end
  endtask

  task automatic check_hclk_outputs();
    repeat (SYNC_EDGES) @(posedge hclk);
    for (int cycle = SYNC_EDGES; cycle < SYNC_EDGES + CHECK_HCLKS; cycle++) begin
      @(negedge hclk);
      sample("hreadyout", hreadyout, "hclk", cycle);
      sample("hresp", hresp, "hclk", cycle);
      sample("irq", irq, "hclk", cycle);
    end
  endtask

  // FABRIC REGISTER READS
  // Inputs change on the falling edge of hclk, and the data phase is read on the falling edge after the
  // address phase.
  task automatic read_register(string name, logic [11:0] address, logic [31:0] expected,
                               logic [31:0] mask = 32'hFFFF_FFFF);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || (hrdata & mask) !== expected) begin
      $error("reset_x: read of %s gives hrdata %h, hreadyout %b, hresp %b, expected %h with OKAY", name, hrdata,
             hreadyout, hresp, expected);
      read_failed++;
    end else if (name == "ID" && (hrdata[7:0] < 8'd6 || hrdata[7:0] > 8'd12)) begin
      $error("reset_x: ID gives %0d lanes, outside 6 to 12", hrdata[7:0]);
      read_failed++;
    end else begin
      read_passed++;
    end
    repeat (2) @(negedge hclk);
  endtask

  task automatic read_fabric_registers(bit core_in_reset);
    repeat (READ_START_HCLKS) @(posedge hclk);
    read_register("ID", 12'h000, ID_VALUE, 32'hFFFF_FF00);
    read_register("IRQ_MASK", 12'h004, 32'h0);
    read_register("IRQ_STATUS", 12'h008, 32'h0);
    read_register("FABRIC_STATUS", 12'h00C, {31'd0, core_in_reset});
  endtask

  // SEQUENCE
  initial begin
    string release_name;
    bit release_core;
    bit release_fabric;
    int passed;
    int failed;

    release_name = "both";
    void'($value$plusargs("release=%s", release_name));
    release_core = release_name inside {"both", "rst_n"};
    release_fabric = release_name inside {"both", "hresetn"};
    if (!release_core && !release_fabric)
      $fatal(1, "reset_x: +release=%s names no reset (both, rst_n or hresetn)", release_name);

    // Both resets are held for their minimum time and released between clock edges.
    fork
      #(RESET_CLKS * 2 * CLK_HALF);
      #(RESET_HCLKS * (HCLK_HIGH + HCLK_LOW));
    join
    #RELEASE_OFFSET;
    rst_n = release_core;
    hresetn = release_fabric;
    $display("reset_x: released %s at %0t ps", release_name, $realtime);

    // The outputs of a side that stays in reset are checked as well.
    fork
      check_clk_outputs();
      check_hclk_outputs();
      if (release_fabric)
        read_fabric_registers(!release_core);
    join

    passed = read_passed;
    failed = read_failed;
    foreach (unknown_samples[name]) begin
      if (unknown_samples[name] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("reset_x: %s unknown in %0d samples", name, unknown_samples[name]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
