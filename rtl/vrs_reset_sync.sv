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

  // Scan mode hands the reset straight from the port to the logic.
  assign rst_n_out = scan_mode ? rst_n_in : sync_q[1];

endmodule
