// Hinojosa-VRS ray-marching volume sampler, top level.
module vrs_sampler #(
  parameter int LANES = 7
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // RAY LINK
  input  logic         ray_valid,
  input  logic         ray_eop,
  input  logic         ray_eob,
  input  logic [127:0] ray_data,
  output logic         ray_ready,

  // BRICK LINK
  input  logic         brick_valid,
  input  logic         brick_eop,
  input  logic         brick_eob,
  input  logic [127:0] brick_data,
  output logic         brick_ready,

  // SAMPLE LINK
  output logic         smp_valid,
  output logic         smp_eop,
  output logic         smp_eob,
  output logic [63:0]  smp_data,
  input  logic         smp_ready,

  // AHB-LITE
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_n_h;
  logic fabric_rst_n_c;

  vrs_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  vrs_reset_sync u_rst_fabric (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_n)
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
    .rst_n_out (fabric_rst_n_c)
  );

  // RAY FRONT END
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

  vrs_ray_rx u_ray_rx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (desc_push),
    .push_data (desc_data),
    .count     (queue_count),
    .out_valid (desc_valid),
    .out_data  (launch_desc),
    .take      (launch_take)
  );

  vrs_batch_fifo u_batch_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (record_push),
    .push_data (record_push_data),
    .count     (fifo_count),
    .out_valid (record_valid),
    .out_data  (record_data),
    .pop       (record_pop)
  );

  // BATCH CONTROL
  logic        march_idle;
  logic        path_idle;
  logic        bend_req;
  logic [16:0] bend_word;
  logic        bend_done;
  logic        brick_resident;
  logic        brick_loading;
  logic [7:0]  brick_tag;
  logic [6:0]  brick_flags;
  logic [6:0]  brick_err;
  logic        brick_free;
  logic        ctrl_enable;
  logic        ctrl_tag_check;
  logic        batch_done;
  logic [7:0]  done_ray_tag;
  logic [7:0]  done_brick_tag;
  logic [6:0]  ctrl_err;

  vrs_batch_ctrl u_batch_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  // MARCHING CORE
  logic [1:0]   occ_we;
  logic [127:0] occ_wdata;
  logic         issue_allow;
  logic         g0_sample;
  logic         g0_end;
  logic [47:0]  g0_origin;
  logic [47:0]  g0_dir;
  logic [11:0]  g0_step;
  logic [7:0]   g0_ray;
  logic [7:0]   g0_end_ray;
  logic         stat_busy;
  logic         stat_active;
  logic [3:0]   stat_live;
  logic         stat_sample;

  vrs_march #(
    .LANES (LANES)
  ) u_march (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .launch_valid (launch_valid),
    .launch_desc  (launch_desc),
    .launch_take  (launch_take),
    .occ_we       (occ_we),
    .occ_wdata    (occ_wdata),
    .issue_allow  (issue_allow),
    .g0_sample    (g0_sample),
    .g0_end       (g0_end),
    .g0_origin    (g0_origin),
    .g0_dir       (g0_dir),
    .g0_step      (g0_step),
    .g0_ray       (g0_ray),
    .g0_end_ray   (g0_end_ray),
    .march_idle   (march_idle),
    .stat_busy    (stat_busy),
    .stat_active  (stat_active),
    .stat_live    (stat_live),
    .stat_sample  (stat_sample)
  );

  // SAMPLE PATH
  logic         bank_we;
  logic         bank_zpar;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;

  vrs_sample_path u_path (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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

  // BRICK RECEIVER
  vrs_brick_rx u_brick_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  // FABRIC PORT AND CORE REGISTERS
  logic        req_toggle;
  logic [7:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [6:0]  err_flags;
  logic        done_toggle;
  logic [6:0]  err_set;

  vrs_fabric_port #(
    .LANES (LANES)
  ) u_fabric (
    .hclk         (hclk),
    .hresetn      (fabric_rst_n),
    .core_rst_n_h (core_rst_n_h),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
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

  assign err_set = ray_err | brick_err | ctrl_err;

  vrs_core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .fab_rst_n_c    (fabric_rst_n_c),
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

  // SCAN
  // The chains are stitched in the layout, which reconnects scan_out.
  assign scan_out = '0;

endmodule
