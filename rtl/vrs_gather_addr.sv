// Gather position (G1) and the corners, weights and bank addresses it gives.
module vrs_gather_addr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // G0
  input  logic             g0_sample,
  input  logic             g0_end,
  input  logic [47:0]      g0_origin,
  input  logic [47:0]      g0_dir,
  input  logic [11:0]      g0_step,
  input  logic [7:0]       g0_ray,
  input  logic [7:0]       g0_end_ray,

  // G1 FIELDS
  output logic             g1_sample,
  output logic             g1_end,
  output logic [11:0]      g1_step,
  output logic [7:0]       g1_ray,
  output logic [7:0]       g1_end_ray,

  // G2 INPUTS, FROM THE G1 REGISTERS
  output logic [3:0][7:0]  addr_w,         // banks 0 to 3, z parity 0
  output logic [3:0][7:0]  addr_e,         // banks 4 to 7, z parity 1
  output logic             swap_x,
  output logic             swap_y,
  output logic             swap_z,
  output logic [7:0]       weight_x,
  output logic [7:0]       weight_y,
  output logic [7:0]       weight_z
);

  // G1 PRODUCTS
  // A 12 x 16 multiply with the origin add, the clamp and the face rule does
  // not fit one cycle, so G1 ends in carry-save form and the carry-propagate
  // add opens G2. Row j is step[j] * d with its sign bit inverted. The twelve
  // sign corrections, -2^15 * (2^12 - 1), make one constant row.
  localparam logic [28:0] SIGN_ROW = 29'h1800_8000;

  function automatic logic [57:0] compress(logic [28:0] a, logic [28:0] b, logic [28:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [2:0][28:0] partial_sum;
  logic [2:0][28:0] partial_carry;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [15:0] direction;
    logic [28:0] row [14];
    logic [28:0] level_1 [10];
    logic [28:0] level_2 [7];
    logic [28:0] level_3 [5];
    logic [28:0] level_4 [4];
    logic [28:0] level_5 [3];

    assign direction = g0_dir[16 * axis +: 16];

    always_comb begin
      for (int j = 0; j < 12; j++) begin
        row[j] = 29'({!(g0_step[j] && direction[15]), g0_step[j] ? direction[14:0] : 15'd0}) << j;
      end
      row[12] = {13'd0, g0_origin[16 * axis +: 16]};
      row[13] = SIGN_ROW;
    end

    // ADDER TREE, 14 ROWS TO 2
    always_comb begin
      {level_1[1], level_1[0]} = compress(row[0], row[1], row[2]);
      {level_1[3], level_1[2]} = compress(row[3], row[4], row[5]);
      {level_1[5], level_1[4]} = compress(row[6], row[7], row[8]);
      {level_1[7], level_1[6]} = compress(row[9], row[10], row[11]);
      level_1[8] = row[12];
      level_1[9] = row[13];

      {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
      {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
      {level_2[5], level_2[4]} = compress(level_1[6], level_1[7], level_1[8]);
      level_2[6] = level_1[9];

      {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
      {level_3[3], level_3[2]} = compress(level_2[3], level_2[4], level_2[5]);
      level_3[4] = level_2[6];

      {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
      level_4[2] = level_3[3];
      level_4[3] = level_3[4];

      {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
      level_5[2] = level_4[3];

      {partial_carry[axis], partial_sum[axis]} = compress(level_5[0], level_5[1], level_5[2]);
    end
  end

  // G1 REGISTERS
  logic [2:0][28:0] partial_sum_q;
  logic [2:0][28:0] partial_carry_q;
  logic             g1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_sample <= 1'b0;
      g1_end    <= 1'b0;
    end else begin
      g1_sample <= g0_sample;
      g1_end    <= g0_end;
    end
  end

  vrs_clock_gate u_g1_gate (
    .clk     (clk),
    .enable  (g0_sample || g0_end),
    .scan_en (scan_en),
    .gclk    (g1_clk)
  );

  always_ff @(posedge g1_clk) begin
    partial_sum_q   <= partial_sum;
    partial_carry_q <= partial_carry;
    g1_step         <= g0_step;
    g1_ray          <= g0_ray;
    g1_end_ray      <= g0_end_ray;
  end

  // POSITION, CORNER AND WEIGHT
  // The position saturates to 0 .. 65535 for x and y and 0 .. 32767 for z.
  // Once the lower corner is the last voxel of its axis, the weight is 0.
  logic [2:0][28:0] position;
  logic [2:0]       below;
  logic [2:0]       above;
  logic [3:0]       corner_x;
  logic [3:0]       corner_y;
  logic [2:0]       corner_z;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      position[axis] = partial_sum_q[axis] + partial_carry_q[axis];
      below[axis] = position[axis][28];
    end
    above[0] = !below[0] && (position[0][27:16] != '0);
    above[1] = !below[1] && (position[1][27:16] != '0);
    above[2] = !below[2] && (position[2][27:15] != '0);
  end

  assign corner_x = below[0] ? 4'd0 : (above[0] ? 4'd15 : position[0][15:12]);
  assign corner_y = below[1] ? 4'd0 : (above[1] ? 4'd15 : position[1][15:12]);
  assign corner_z = below[2] ? 3'd0 : (above[2] ? 3'd7 : position[2][14:12]);

  assign weight_x = (below[0] || corner_x == 4'd15) ? 8'd0 : position[0][11:4];
  assign weight_y = (below[1] || corner_y == 4'd15) ? 8'd0 : position[1][11:4];
  assign weight_z = (below[2] || corner_z == 3'd7) ? 8'd0 : position[2][11:4];

  // SWAP SELECTS
  assign swap_x = corner_x[0];
  assign swap_y = corner_y[0];
  assign swap_z = corner_z[0];

  // BANK ADDRESSES
  // The even bank of an axis holds corner i when i is even and i + 1 when i
  // is odd, so it reads field i[3:1] + i[0]. The odd bank reads i[3:1]. An
  // upper corner past the brick wraps to field 0 and is unused (weight 0).
  logic [2:0] x_even;
  logic [2:0] y_even;
  logic [1:0] z_even;

  assign x_even = corner_x[3:1] + {2'b0, corner_x[0]};
  assign y_even = corner_y[3:1] + {2'b0, corner_y[0]};
  assign z_even = corner_z[2:1] + {1'b0, corner_z[0]};

  assign addr_w[0] = {z_even, y_even, x_even};
  assign addr_w[1] = {z_even, y_even, corner_x[3:1]};
  assign addr_w[2] = {z_even, corner_y[3:1], x_even};
  assign addr_w[3] = {z_even, corner_y[3:1], corner_x[3:1]};

  assign addr_e[0] = {corner_z[2:1], y_even, x_even};
  assign addr_e[1] = {corner_z[2:1], y_even, corner_x[3:1]};
  assign addr_e[2] = {corner_z[2:1], corner_y[3:1], x_even};
  assign addr_e[3] = {corner_z[2:1], corner_y[3:1], corner_x[3:1]};

endmodule
