// Bank group of one z parity: four banks and their x- and y-lerps (G2 to G6).
module vrs_bank_group (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // GATHER, FROM G1
  input  logic             read,
  input  logic [3:0][7:0]  read_addr,      // bank a + 2b of the group
  input  logic             swap_x,
  input  logic             swap_y,
  input  logic [7:0]       weight_x,
  input  logic [7:0]       weight_y,

  // BRICK WRITE
  input  logic             write,
  input  logic [7:0]       write_addr,
  input  logic [127:0]     write_data,

  // G6 RESULT, CHANNEL c AT 8c + 7 : 8c
  output logic [31:0]      value
);

  // STAGE VALID BITS
  logic valid_g2;
  logic valid_g3;
  logic valid_g4;
  logic valid_g5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_g2 <= 1'b0;
      valid_g3 <= 1'b0;
      valid_g4 <= 1'b0;
      valid_g5 <= 1'b0;
    end else begin
      valid_g2 <= read;
      valid_g3 <= valid_g2;
      valid_g4 <= valid_g3;
      valid_g5 <= valid_g4;
    end
  end

  // SWAPS AND WEIGHTS, G2 TO G4
  // {swap_y, swap_x, weight_y, weight_x}, with the weights turned into row
  // selects at G4
  logic [17:0] side_g2;
  logic [17:0] side_g3;
  logic [17:0] side_g4;
  logic        side_clk_g2;
  logic        side_clk_g3;
  logic        side_clk_g4;

  vrs_clock_gate u_side_gate_g2 (
    .clk     (clk),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (side_clk_g2)
  );

  vrs_clock_gate u_side_gate_g3 (
    .clk     (clk),
    .enable  (valid_g2),
    .scan_en (scan_en),
    .gclk    (side_clk_g3)
  );

  vrs_clock_gate u_side_gate_g4 (
    .clk     (clk),
    .enable  (valid_g3),
    .scan_en (scan_en),
    .gclk    (side_clk_g4)
  );

  always_ff @(posedge side_clk_g2) begin
    side_g2 <= {swap_y, swap_x, weight_y, weight_x};
  end

  always_ff @(posedge side_clk_g3) begin
    side_g3 <= side_g2;
  end

  // The lerp row selects are formed here, a stage ahead of their use.
  always_ff @(posedge side_clk_g4) begin
    side_g4[17:16] <= side_g3[17:16];
    side_g4[15:8]  <= side_g3[15:8] ^ {8{side_g3[17]}};
    side_g4[7:0]   <= side_g3[7:0] ^ {8{side_g3[16]}};
  end

  // BANKS, G2 TO G4
  logic [3:0][31:0] corner;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vrs_ram_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read       (read),
      .read_addr  (read_addr[bank]),
      .read_data  (corner[bank]),
      .write      (write),
      .write_addr (write_addr),
      .write_data (write_data[32 * bank +: 32])
    );
  end

  // X-LERPS, G5
  // One x-lerp per channel for each y parity (banks 0 and 1, banks 2 and 3).
  // The y swap is left to the y-lerp, which folds it into its row selects.
  logic [1:0][31:0] x_result;
  logic [72:0]      lerp_g5;
  logic             lerp_clk_g5;

  for (genvar y_parity = 0; y_parity < 2; y_parity++) begin : g_x_row
    for (genvar channel = 0; channel < 4; channel++) begin : g_x_channel
      vrs_lerp u_lerp_x (
        .even_value (corner[2 * y_parity][8 * channel +: 8]),
        .odd_value  (corner[2 * y_parity + 1][8 * channel +: 8]),
        .swap       (side_g4[16]),
        .select     (side_g4[7:0]),
        .result     (x_result[y_parity][8 * channel +: 8])
      );
    end
  end

  vrs_clock_gate u_lerp_gate_g5 (
    .clk     (clk),
    .enable  (valid_g4),
    .scan_en (scan_en),
    .gclk    (lerp_clk_g5)
  );

  always_ff @(posedge lerp_clk_g5) begin
    lerp_g5 <= {side_g4[17], side_g4[15:8], x_result};
  end

  // Y-LERPS, G6
  logic [31:0] y_result;
  logic        lerp_clk_g6;

  for (genvar channel = 0; channel < 4; channel++) begin : g_y_channel
    vrs_lerp u_lerp_y (
      .even_value (lerp_g5[8 * channel +: 8]),
      .odd_value  (lerp_g5[32 + 8 * channel +: 8]),
      .swap       (lerp_g5[72]),
      .select     (lerp_g5[71:64]),
      .result     (y_result[8 * channel +: 8])
    );
  end

  vrs_clock_gate u_lerp_gate_g6 (
    .clk     (clk),
    .enable  (valid_g5),
    .scan_en (scan_en),
    .gclk    (lerp_clk_g6)
  );

  always_ff @(posedge lerp_clk_g6) begin
    value <= y_result;
  end

endmodule
