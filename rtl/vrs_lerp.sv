// Rounded linear interpolation between two INT8 corner values.
module vrs_lerp (
  input  logic [7:0] even_value,   // corner of even coordinate
  input  logic [7:0] odd_value,    // corner of odd coordinate
  input  logic       swap,         // the odd corner is the lower one
  input  logic [7:0] select,       // weight XOR swap, from a register
  output logic [7:0] result
);

  // ROW SUM
  // lower + ((w * (upper - lower) + 128) >> 8) is rewritten as
  // (sum of 2^j * (w[j] ? upper : lower) + lower + 128) >> 8, so no subtractor
  // sits ahead of the adder tree. With the swap folded in, row j takes the odd
  // corner when w[j] XOR swap is set. The caller registers that select one
  // stage early to keep the XOR and its fan-out off the lerp path.
  logic [7:0]  lower;
  logic [7:0]  row [8];
  logic [15:0] sum;

  assign lower = swap ? odd_value : even_value;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row[j] = select[j] ? odd_value : even_value;
    end
  end

  always_comb begin
    sum = 16'd128 + {{8{lower[7]}}, lower};
    for (int j = 0; j < 8; j++) begin
      sum = sum + ({{8{row[j][7]}}, row[j]} << j);
    end
  end

  // The sum of two INT8 ends lies within +-32640, so the result needs no
  // saturation.
  assign result = 8'(sum >> 8);

endmodule
