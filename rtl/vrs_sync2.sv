// Two-flop synchronizer for single bits or independent level signals.
module vrs_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_q [2];

  always_ff @(posedge clk) begin
    sync_q[0] <= d;
    sync_q[1] <= sync_q[0];
  end

  assign q = sync_q[1];

endmodule
