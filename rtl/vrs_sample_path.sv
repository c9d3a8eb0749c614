// Sample path: gather stages G1 to G9, brick banks, interpolator and sample sender.
module vrs_sample_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // G0 OF THE MARCHING CORE
  input  logic         g0_sample,
  input  logic         g0_end,
  input  logic [47:0]  g0_origin,
  input  logic [47:0]  g0_dir,
  input  logic [11:0]  g0_step,
  input  logic [7:0]   g0_ray,
  input  logic [7:0]   g0_end_ray,
  output logic         issue_allow,

  // BRICK WRITES
  input  logic         bank_we,
  input  logic         bank_zpar,
  input  logic [7:0]   bank_addr,
  input  logic [127:0] bank_wdata,

  // BATCH END
  input  logic         bend_req,
  input  logic [16:0]  bend_word,
  output logic         bend_done,
  output logic         path_idle,

  // SAMPLE LINK
  output logic         smp_valid,
  output logic [63:0]  smp_data,
  output logic         smp_eop,
  output logic         smp_eob,
  input  logic         smp_ready
);

  // POSITION AND ADDRESSES, G1
  logic            g1_sample;
  logic            g1_end;
  logic [11:0]     g1_step;
  logic [7:0]      g1_ray;
  logic [7:0]      g1_end_ray;
  logic [3:0][7:0] addr_w;
  logic [3:0][7:0] addr_e;
  logic            swap_x;
  logic            swap_y;
  logic            swap_z;
  logic [7:0]      weight_x;
  logic [7:0]      weight_y;
  logic [7:0]      weight_z;

  vrs_gather_addr u_addr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .g0_sample  (g0_sample),
    .g0_end     (g0_end),
    .g0_origin  (g0_origin),
    .g0_dir     (g0_dir),
    .g0_step    (g0_step),
    .g0_ray     (g0_ray),
    .g0_end_ray (g0_end_ray),
    .g1_sample  (g1_sample),
    .g1_end     (g1_end),
    .g1_step    (g1_step),
    .g1_ray     (g1_ray),
    .g1_end_ray (g1_end_ray),
    .addr_w     (addr_w),
    .addr_e     (addr_e),
    .swap_x     (swap_x),
    .swap_y     (swap_y),
    .swap_z     (swap_z),
    .weight_x   (weight_x),
    .weight_y   (weight_y),
    .weight_z   (weight_z)
  );

  // BANK GROUPS, G2 TO G6
  logic [31:0] value_w;
  logic [31:0] value_e;

  vrs_bank_group u_group_w (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (g1_sample),
    .read_addr  (addr_w),
    .swap_x     (swap_x),
    .swap_y     (swap_y),
    .weight_x   (weight_x),
    .weight_y   (weight_y),
    .write      (bank_we && !bank_zpar),
    .write_addr (bank_addr),
    .write_data (bank_wdata),
    .value      (value_w)
  );

  vrs_bank_group u_group_e (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (g1_sample),
    .read_addr  (addr_e),
    .swap_x     (swap_x),
    .swap_y     (swap_y),
    .weight_x   (weight_x),
    .weight_y   (weight_y),
    .write      (bank_we && bank_zpar),
    .write_addr (bank_addr),
    .write_data (bank_wdata),
    .value      (value_e)
  );

  // CENTRE FIELDS, G2 TO G6
  // Step, ray IDs and the z swap and weight ride beside the groups until the
  // z-lerp. From G3 on the weight is held as the z-lerp row select.
  logic        stage_sample [2:6];
  logic        stage_end    [2:6];
  logic [36:0] stage_field  [2:6];      // {swap_z, weight_z, end ray, ray, step}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 6; stage++) begin
        stage_sample[stage] <= 1'b0;
        stage_end[stage]    <= 1'b0;
      end
    end else begin
      stage_sample[2] <= g1_sample;
      stage_end[2]    <= g1_end;
      for (int stage = 3; stage <= 6; stage++) begin
        stage_sample[stage] <= stage_sample[stage - 1];
        stage_end[stage]    <= stage_end[stage - 1];
      end
    end
  end

  logic        field_clk_g2;
  logic [36:0] field_g2;

  vrs_clock_gate u_field_gate_g2 (
    .clk     (clk),
    .enable  (g1_sample || g1_end),
    .scan_en (scan_en),
    .gclk    (field_clk_g2)
  );

  always_ff @(posedge field_clk_g2) begin
    field_g2 <= {swap_z, weight_z, g1_end_ray, g1_ray, g1_step};
  end

  assign stage_field[2] = field_g2;

  for (genvar stage = 3; stage <= 6; stage++) begin : g_field
    logic        field_clk;
    logic [36:0] field;

    vrs_clock_gate u_field_gate (
      .clk     (clk),
      .enable  (stage_sample[stage - 1] || stage_end[stage - 1]),
      .scan_en (scan_en),
      .gclk    (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (stage == 3) begin
        field <= {stage_field[2][36], stage_field[2][35:28] ^ {8{stage_field[2][36]}}, stage_field[2][27:0]};
      end else begin
        field <= stage_field[stage - 1];
      end
    end

    assign stage_field[stage] = field;
  end

  // Z-LERP AND SAMPLE WORD, G7 AND G8
  logic        word_valid;
  logic [61:0] word;
  logic        word_parity;

  vrs_interp_z u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .g6_sample   (stage_sample[6]),
    .g6_end      (stage_end[6]),
    .g6_step     (stage_field[6][11:0]),
    .g6_ray      (stage_field[6][19:12]),
    .g6_end_ray  (stage_field[6][27:20]),
    .g6_swap_z   (stage_field[6][36]),
    .g6_select_z (stage_field[6][35:28]),
    .value_w     (value_w),
    .value_e     (value_e),
    .word_valid  (word_valid),
    .word        (word),
    .word_parity (word_parity)
  );

  // SAMPLE SENDER, G9
  vrs_sample_tx u_tx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .g0_valid    (g0_sample || g0_end),
    .word_valid  (word_valid),
    .word        (word),
    .word_parity (word_parity),
    .issue_allow (issue_allow),
    .path_idle   (path_idle),
    .bend_req    (bend_req),
    .bend_word   (bend_word),
    .bend_done   (bend_done),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_eop     (smp_eop),
    .smp_eob     (smp_eob),
    .smp_ready   (smp_ready)
  );

endmodule
