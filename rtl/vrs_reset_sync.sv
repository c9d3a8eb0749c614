// Reset synchronizer: both edges of the reset pass two flops of the clock.
module vrs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n_in};
  end

  // SCAN BYPASS
  // Scan mode hands the reset straight from the port to the logic. The bypass is built from
  // library cells, so that synthesis adds no consensus term that would let the raw reset past
  // the synchronizer in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (sync_q[1]),
    .Y  (rst_n_out)
  );

endmodule
