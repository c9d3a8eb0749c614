// Marching core: ray setup, DDA lanes with compaction, occupancy, arbiter, terminator queue and G0.
module vrs_march #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         launch_valid,
  input  logic [127:0] launch_desc,
  output logic         launch_take,
  input  logic [1:0]   occ_we,
  input  logic [127:0] occ_wdata,
  input  logic         issue_allow,
  output logic         g0_sample,
  output logic         g0_end,
  output logic [47:0]  g0_origin,
  output logic [47:0]  g0_dir,
  output logic [11:0]  g0_step,
  output logic [7:0]   g0_ray,
  output logic [7:0]   g0_end_ray,
  output logic         march_idle,
  output logic         stat_busy,
  output logic         stat_active,
  output logic [3:0]   stat_live,
  output logic         stat_sample
);

  // OCCUPANCY
  logic [255:0] occ_map;

  vrs_occupancy u_occupancy (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .occ_we    (occ_we),
    .occ_wdata (occ_wdata),
    .occ_map   (occ_map)
  );

  // RAY SETUP
  logic             setup_ready;
  logic             setup_busy;
  logic             setup_valid;
  logic [47:0]      setup_origin;
  logic [47:0]      setup_dir;
  logic [7:0]       setup_ray;
  logic [11:0]      setup_last_step;
  logic [2:0][20:0] setup_delta;
  logic [2:0]       setup_step_nz;
  logic [7:0]       setup_cell;
  logic [13:0]      setup_step;
  logic [2:0][20:0] setup_tmax;
  logic [2:0]       setup_axis;
  logic [2:0]       setup_order;
  logic [13:0]      setup_exit_step;
  logic             setup_in_cell;
  logic             setup_leaving;
  logic             setup_request;
  logic             setup_ended;

  vrs_ray_setup u_setup (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .launch_valid  (launch_valid),
    .launch_desc   (launch_desc),
    .launch_take   (launch_take),
    .occ_map       (occ_map),
    .out_ready     (setup_ready),
    .busy          (setup_busy),
    .out_valid     (setup_valid),
    .out_origin    (setup_origin),
    .out_dir       (setup_dir),
    .out_ray       (setup_ray),
    .out_last_step (setup_last_step),
    .out_delta     (setup_delta),
    .out_step_nz   (setup_step_nz),
    .out_cell      (setup_cell),
    .out_step      (setup_step),
    .out_tmax      (setup_tmax),
    .out_axis      (setup_axis),
    .out_order     (setup_order),
    .out_exit_step (setup_exit_step),
    .out_in_cell   (setup_in_cell),
    .out_leaving   (setup_leaving),
    .out_request   (setup_request),
    .out_ended     (setup_ended)
  );

  // LANES
  // Lane i takes the ray of lane i + 1 when it shifts; the top lane takes the
  // ray of the setup output register. Index LANES stands for the setup.
  logic [LANES-1:0] shift;
  logic [LANES-1:0] take;
  logic [LANES-1:0] accept;
  logic [LANES-1:0] live;
  logic [LANES-1:0] request;
  logic [LANES-1:0] ended;

  logic             lane_live [LANES+1];
  logic [47:0]      lane_origin [LANES+1];
  logic [47:0]      lane_dir [LANES+1];
  logic [7:0]       lane_ray [LANES+1];
  logic [11:0]      lane_last_step [LANES+1];
  logic [2:0][20:0] lane_delta [LANES+1];
  logic [2:0]       lane_step_nz [LANES+1];
  logic [7:0]       lane_cell [LANES+1];
  logic [13:0]      lane_step [LANES+1];
  logic [2:0][20:0] lane_tmax [LANES+1];
  logic [2:0]       lane_axis [LANES+1];
  logic [2:0]       lane_order [LANES+1];
  logic [13:0]      lane_exit_step [LANES+1];
  logic             lane_in_cell [LANES+1];
  logic             lane_leaving [LANES+1];
  logic             lane_request [LANES+1];
  logic             lane_ended [LANES+1];
  logic [13:0]      lane_current_step [LANES];

  assign setup_ready = shift[LANES-1];

  assign lane_live[LANES]      = setup_valid;
  assign lane_origin[LANES]    = setup_origin;
  assign lane_dir[LANES]       = setup_dir;
  assign lane_ray[LANES]       = setup_ray;
  assign lane_last_step[LANES] = setup_last_step;
  assign lane_delta[LANES]     = setup_delta;
  assign lane_step_nz[LANES]   = setup_step_nz;
  assign lane_cell[LANES]      = setup_cell;
  assign lane_step[LANES]      = setup_step;
  assign lane_tmax[LANES]      = setup_tmax;
  assign lane_axis[LANES]      = setup_axis;
  assign lane_order[LANES]     = setup_order;
  assign lane_exit_step[LANES] = setup_exit_step;
  assign lane_in_cell[LANES]   = setup_in_cell;
  assign lane_leaving[LANES]   = setup_leaving;
  assign lane_request[LANES]   = setup_request;
  assign lane_ended[LANES]     = setup_ended;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    vrs_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .occ_map         (occ_map),
      .shift           (shift[i]),
      .take            (take[i]),
      .accept          (accept[i]),
      .above_live      (lane_live[i+1]),
      .above_origin    (lane_origin[i+1]),
      .above_dir       (lane_dir[i+1]),
      .above_ray       (lane_ray[i+1]),
      .above_last_step (lane_last_step[i+1]),
      .above_delta     (lane_delta[i+1]),
      .above_step_nz   (lane_step_nz[i+1]),
      .above_cell      (lane_cell[i+1]),
      .above_step      (lane_step[i+1]),
      .above_tmax      (lane_tmax[i+1]),
      .above_axis      (lane_axis[i+1]),
      .above_order     (lane_order[i+1]),
      .above_exit_step (lane_exit_step[i+1]),
      .above_in_cell   (lane_in_cell[i+1]),
      .above_leaving   (lane_leaving[i+1]),
      .above_request   (lane_request[i+1]),
      .above_ended     (lane_ended[i+1]),
      .live            (live[i]),
      .request         (request[i]),
      .ended           (ended[i]),
      .origin          (lane_origin[i]),
      .dir             (lane_dir[i]),
      .ray             (lane_ray[i]),
      .last_step       (lane_last_step[i]),
      .delta           (lane_delta[i]),
      .step_nz         (lane_step_nz[i]),
      .step            (lane_current_step[i]),
      .next_live       (lane_live[i]),
      .next_cell       (lane_cell[i]),
      .next_step       (lane_step[i]),
      .next_tmax       (lane_tmax[i]),
      .next_axis       (lane_axis[i]),
      .next_order      (lane_order[i]),
      .next_exit_step  (lane_exit_step[i]),
      .next_in_cell    (lane_in_cell[i]),
      .next_leaving    (lane_leaving[i]),
      .next_request    (lane_request[i]),
      .next_ended      (lane_ended[i])
    );
  end

  // ARBITER
  logic [LANES-1:0] first;
  logic             any_request;
  logic             any_accept;
  logic             queue_room;
  logic             queue_empty;

  vrs_lane_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .live        (live),
    .request     (request),
    .ended       (ended),
    .issue_allow (issue_allow),
    .queue_room  (queue_room),
    .first       (first),
    .take        (take),
    .accept      (accept),
    .shift       (shift),
    .any_request (any_request),
    .any_accept  (any_accept)
  );

  // TERMINATOR QUEUE
  logic [7:0] accept_ray;
  logic       end_pop;
  logic [7:0] queue_head;

  always_comb begin
    accept_ray = '0;
    for (int i = 0; i < LANES; i++) begin
      accept_ray = accept_ray | (lane_ray[i] & {8{accept[i]}});
    end
  end

  assign end_pop = issue_allow && !queue_empty;

  vrs_term_queue u_term_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (any_accept),
    .push_ray (accept_ray),
    .pop      (end_pop),
    .room     (queue_room),
    .empty    (queue_empty),
    .head_ray (queue_head)
  );

  // G0
  // The fields of the lowest requesting lane are muxed from its state before
  // this cycle's update, so compaction can never make them stale.
  logic [47:0] grant_origin;
  logic [47:0] grant_dir;
  logic [7:0]  grant_ray;
  logic [11:0] grant_step;
  logic        sample_load;
  logic        g0_gclk;

  always_comb begin
    grant_origin = '0;
    grant_dir    = '0;
    grant_ray    = '0;
    grant_step   = '0;
    for (int i = 0; i < LANES; i++) begin
      grant_origin = grant_origin | (lane_origin[i] & {48{first[i]}});
      grant_dir    = grant_dir | (lane_dir[i] & {48{first[i]}});
      grant_ray    = grant_ray | (lane_ray[i] & {8{first[i]}});
      grant_step   = grant_step | (lane_current_step[i][11:0] & {12{first[i]}});
    end
  end

  assign sample_load = issue_allow && any_request;

  vrs_clock_gate u_g0_gate (
    .clk     (clk),
    .enable  (sample_load),
    .scan_en (scan_en),
    .gclk    (g0_gclk)
  );

  always_ff @(posedge g0_gclk) begin
    g0_origin <= grant_origin;
    g0_dir    <= grant_dir;
    g0_ray    <= grant_ray;
    g0_step   <= grant_step;
  end

  always_ff @(posedge clk) begin
    if (end_pop) begin
      g0_end_ray <= queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_sample <= 1'b0;
      g0_end    <= 1'b0;
    end else begin
      g0_sample <= sample_load;
      g0_end    <= end_pop;
    end
  end

  // STATUS
  // The counter events are registered, so each one is seen one cycle late.
  logic [3:0] live_count;

  always_comb begin
    live_count = '0;
    for (int i = 0; i < LANES; i++) begin
      live_count = live_count + 4'(live[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_busy   <= 1'b0;
      stat_active <= 1'b0;
      stat_live   <= '0;
    end else begin
      stat_busy   <= any_request;
      stat_active <= |live;
      stat_live   <= live_count;
    end
  end

  assign stat_sample = g0_sample;
  assign march_idle  = !setup_busy && !(|live) && queue_empty && !g0_sample && !g0_end;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occ_we == 2'b00 || (!setup_busy && !(|live)));
      assert ($onehot0(first));
      assert ($onehot0(accept));
    end
  end

endmodule
