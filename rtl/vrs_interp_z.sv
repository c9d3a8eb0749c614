// Centre z-lerp (G7) and sample word assembly (G8).
module vrs_interp_z (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // G6
  input  logic        g6_sample,
  input  logic        g6_end,
  input  logic [11:0] g6_step,
  input  logic [7:0]  g6_ray,
  input  logic [7:0]  g6_end_ray,
  input  logic        g6_swap_z,
  input  logic [7:0]  g6_select_z,    // weight_z XOR swap_z
  input  logic [31:0] value_w,        // group W, z parity 0
  input  logic [31:0] value_e,        // group E, z parity 1

  // G8
  output logic        word_valid,
  output logic [61:0] word,
  output logic        word_parity
);

  // Z-LERPS, G7
  logic [31:0] feature;

  for (genvar channel = 0; channel < 4; channel++) begin : g_z_channel
    vrs_lerp u_lerp_z (
      .even_value (value_w[8 * channel +: 8]),
      .odd_value  (value_e[8 * channel +: 8]),
      .swap       (g6_swap_z),
      .select     (g6_select_z),
      .result     (feature[8 * channel +: 8])
    );
  end

  logic        g7_sample;
  logic        g7_end;
  logic [31:0] g7_feature;
  logic [11:0] g7_step;
  logic [7:0]  g7_ray;
  logic [7:0]  g7_end_ray;
  logic        g7_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g7_sample <= 1'b0;
      g7_end    <= 1'b0;
    end else begin
      g7_sample <= g6_sample;
      g7_end    <= g6_end;
    end
  end

  vrs_clock_gate u_g7_gate (
    .clk     (clk),
    .enable  (g6_sample || g6_end),
    .scan_en (scan_en),
    .gclk    (g7_clk)
  );

  always_ff @(posedge g7_clk) begin
    g7_feature <= feature;
    g7_step    <= g6_step;
    g7_ray     <= g6_ray;
    g7_end_ray <= g6_end_ray;
  end

  // SAMPLE WORD, G8
  // Every lerp stays within INT8, so the saturation of the feature is the
  // identity and takes no logic. Fields of an absent sample or ray end are
  // zero.
  logic [61:0] next_word;
  logic        word_clk;

  assign next_word[51:0]  = g7_sample ? {g7_ray, g7_step, g7_feature} : 52'd0;
  assign next_word[52]    = g7_sample;
  assign next_word[53]    = g7_end;
  assign next_word[61:54] = g7_end ? g7_end_ray : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= g7_sample || g7_end;
    end
  end

  vrs_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (g7_sample || g7_end),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word        <= next_word;
    word_parity <= ^next_word;
  end

endmodule
