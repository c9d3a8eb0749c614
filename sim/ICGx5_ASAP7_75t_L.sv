// Simulation model of the library's integrated clock gate, the strong one that drives a macro clock pin.
module ICGx5_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while the clock is low, so the enable is stable while GCLK is high
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
