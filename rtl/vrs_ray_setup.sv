// Ray setup: start cell, reciprocals and first boundary steps, one ray a cycle.
module vrs_ray_setup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             launch_valid,
  input  logic [127:0]     launch_desc,
  output logic             launch_take,
  input  logic [255:0]     occ_map,
  input  logic             out_ready,          // the top lane takes a ray this cycle
  output logic             busy,
  output logic             out_valid,
  output logic [47:0]      out_origin,
  output logic [47:0]      out_dir,
  output logic [7:0]       out_ray,
  output logic [11:0]      out_last_step,
  output logic [2:0][20:0] out_delta,
  output logic [2:0]       out_step_nz,
  output logic [7:0]       out_cell,
  output logic [13:0]      out_step,
  output logic [2:0][20:0] out_tmax,
  output logic [2:0]       out_axis,
  output logic [2:0]       out_order,
  output logic [13:0]      out_exit_step,
  output logic             out_in_cell,
  output logic             out_leaving,
  output logic             out_request,
  output logic             out_ended
);

  localparam int LAST = 9;                     // output stage

  // PIPELINE CONTROL
  // All stages move together. A ray that the lanes do not take holds the
  // whole pipeline and, through launch_take, the launch.
  logic          advance;
  logic [LAST:0] valid;
  logic [LAST:0] load;

  assign advance     = !valid[LAST] || out_ready;
  assign launch_take = launch_valid && advance;
  assign load        = {valid[LAST-1:0], launch_valid} & {(LAST + 1){advance}};
  assign busy        = |valid;
  assign out_valid   = valid[LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[LAST-1:0], launch_valid};
    end
  end

  logic [LAST:0] gclk;

  for (genvar s = 0; s <= LAST; s++) begin : g_gate
    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[s]),
      .scan_en (scan_en),
      .gclk    (gclk[s])
    );
  end

  // DESCRIPTOR
  // The descriptor travels with its ray through every stage. The start
  // position is worked out in stages 4 to 6, beside the last divider stages,
  // so that nothing else waits for the divider.
  typedef struct packed {
    logic [7:0]       ray;
    logic [11:0]      last;
    logic [11:0]      first;
    logic [2:0][15:0] dir;
    logic [2:0][15:0] origin;
  } ray_t;

  ray_t ray_q [LAST];

  for (genvar s = 0; s < LAST; s++) begin : g_carry
    ray_t held;

    if (s == 0) begin : g_first
      always_ff @(posedge gclk[0]) begin
        held <= launch_desc;
      end
    end else begin : g_next
      always_ff @(posedge gclk[s]) begin
        held <= g_carry[s-1].held;
      end
    end

    assign ray_q[s] = held;
  end

  // RECIPROCALS
  // Divider stage s registers with setup stage s, so the quotient is ready in
  // stage 6. Its first stage works on the descriptor as it is launched; with
  // a remainder of zero its four steps are narrow.
  logic [6:0][2:0][15:0] divisor;
  logic [2:0][21:0]      quotient6;

  always_comb begin
    divisor[0] = launch_desc[95:48];
    for (int s = 1; s < 7; s++) begin
      divisor[s] = ray_q[s-1].dir;
    end
  end

  vrs_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (load[6:0]),
    .divisor  (divisor),
    .quotient (quotient6)
  );

  // STAGE 4: K0 * D IN TWO HALVES
  logic [2:0][21:0] low_product4;
  logic [2:0][21:0] high_product4;

  always_ff @(posedge gclk[4]) begin
    for (int a = 0; a < 3; a++) begin
      low_product4[a]  <= $signed({{6{ray_q[3].dir[a][15]}}, ray_q[3].dir[a]}) * $signed({16'd0, ray_q[3].first[5:0]});
      high_product4[a] <= $signed({{6{ray_q[3].dir[a][15]}}, ray_q[3].dir[a]}) * $signed({16'd0, ray_q[3].first[11:6]});
    end
  end

  // STAGE 5: START POSITION
  logic [2:0][28:0] start5;

  always_ff @(posedge gclk[5]) begin
    for (int a = 0; a < 3; a++) begin
      start5[a] <= {13'd0, ray_q[4].origin[a]} + {{7{low_product4[a][21]}}, low_product4[a]} + {high_product4[a][21], high_product4[a], 6'd0};
    end
  end

  // STAGE 6: START CELL AND DISTANCE TO THE FIRST BOUNDARY
  logic [2:0]       on_grid;
  logic             dead6;
  logic [7:0]       cell6;
  logic [2:0][13:0] distance6;

  assign on_grid[0] = start5[0][28:16] == '0;
  assign on_grid[1] = start5[1][28:16] == '0;
  assign on_grid[2] = start5[2][28:15] == '0;

  always_ff @(posedge gclk[6]) begin
    dead6 <= ray_q[5].first > ray_q[5].last || !(&on_grid);
    cell6 <= {start5[2][14:13], start5[1][15:13], start5[0][15:13]};
    for (int a = 0; a < 3; a++) begin
      distance6[a] <= ray_q[5].dir[a][15] ? {1'b0, start5[a][12:0]} + 14'd1 : 14'd8192 - {1'b0, start5[a][12:0]};
    end
  end

  // STAGE 7: TDELTA AND DIST * TDELTA IN TWO HALVES
  // The quotient reaches 2^21 only for |d| = 1, and then its low bits are zero,
  // so saturating it is an OR. With d = 0 the product is not used.
  logic [2:0][20:0] quotient_sat;
  logic [2:0][20:0] delta_d;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      quotient_sat[a] = quotient6[a][20:0] | {21{quotient6[a][21]}};
      delta_d[a]      = quotient_sat[a] | {21{ray_q[6].dir[a] == '0}};
    end
  end

  logic             dead7;
  logic [7:0]       cell7;
  logic [2:0][20:0] delta7;
  logic [2:0][24:0] low_product7;
  logic [2:0][23:0] high_product7;

  always_ff @(posedge gclk[7]) begin
    dead7  <= dead6;
    cell7  <= cell6;
    delta7 <= delta_d;
    for (int a = 0; a < 3; a++) begin
      low_product7[a]  <= distance6[a] * quotient_sat[a][10:0];
      high_product7[a] <= distance6[a] * quotient_sat[a][20:11];
    end
  end

  // STAGE 8: FIRST BOUNDARY STEP AND START CELL OCCUPANCY
  // k0 * 256 + (dist * tdelta >> 13) is taken as (dist * tdelta + k0 * 2^21) >> 13,
  // which is the same because k0 * 2^21 has no bits below bit 13.
  logic [2:0][20:0] tmax_d;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [21:0] boundary;

      boundary = 22'((35'(low_product7[a]) + (35'(high_product7[a]) << 11) + {2'd0, ray_q[7].first, 21'd0}) >> 13);
      tmax_d[a] = boundary[20:0] | {21{boundary[21] || ray_q[7].dir[a] == '0}};
    end
  end

  logic             dead8;
  logic [7:0]       cell8;
  logic             occupied8;
  logic [2:0][20:0] delta8;
  logic [2:0][20:0] tmax8;

  always_ff @(posedge gclk[8]) begin
    dead8     <= dead7;
    cell8     <= cell7;
    occupied8 <= occ_map[cell7];
    delta8    <= delta7;
    tmax8     <= tmax_d;
  end

  // STAGE 9: EXIT AXIS AND FIRST DECISION OF THE LANE
  logic [2:0]       order_d;
  logic [2:0]       axis_d;
  logic [2:0][13:0] exit_step_d;
  logic [2:0]       in_cell_d;
  logic [2:0]       leaving_d;

  assign order_d[0] = tmax8[0] <= tmax8[1];
  assign order_d[1] = tmax8[0] <= tmax8[2];
  assign order_d[2] = tmax8[1] <= tmax8[2];
  assign axis_d[0]  = order_d[0] && order_d[1];
  assign axis_d[1]  = !order_d[0] && order_d[2];
  assign axis_d[2]  = !order_d[1] && !order_d[2];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      exit_step_d[a] = {1'b0, tmax8[a][20:8]} + 14'(|tmax8[a][7:0]);
      in_cell_d[a]   = {1'b0, ray_q[8].first, 8'd0} < tmax8[a];
      leaving_d[a]   = {1'b0, ray_q[8].first, 8'd0} + 21'd256 >= tmax8[a];
    end
  end

  always_ff @(posedge gclk[LAST]) begin
    out_origin    <= ray_q[8].origin;
    out_dir       <= ray_q[8].dir;
    out_ray       <= ray_q[8].ray;
    out_last_step <= ray_q[8].last;
    out_delta     <= delta8;
    out_cell      <= cell8;
    out_step      <= {2'd0, ray_q[8].first};
    out_tmax      <= tmax8;
    out_axis      <= axis_d;
    out_order     <= order_d;
    out_exit_step <= (axis_d[0] ? exit_step_d[0] : 14'd0) | (axis_d[1] ? exit_step_d[1] : 14'd0) | (axis_d[2] ? exit_step_d[2] : 14'd0);
    out_in_cell   <= |(axis_d & in_cell_d);
    out_leaving   <= |(axis_d & leaving_d);
    out_request   <= !dead8 && occupied8 && |(axis_d & in_cell_d);
    out_ended     <= dead8;
    for (int a = 0; a < 3; a++) begin
      out_step_nz[a]  <= ray_q[8].dir[a] != '0;
    end
  end

endmodule
