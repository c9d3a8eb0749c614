// Pipelined restoring divider giving floor(2^21 / |d|) for the three direction components.
module vrs_recip (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [6:0]            load,        // stage s registers this cycle
  input  logic [6:0][2:0][15:0] divisor,     // d of each stage, held with its ray
  output logic [2:0][21:0]      quotient
);

  // Stage 0 takes dividend bits 21 to 18 and every later stage three bits.
  // After n dividend bits the remainder is at most 2^(n-1) and below |d|,
  // so the early stages keep narrow remainders.
  localparam int STAGES = 7;

  // One restoring step on {remainder, dividend bit}. The shifted value is
  // below 2|d|, so the difference fits 16 signed bits. |d| is subtracted by
  // adding d or ~d with a carry, so the divisor is never negated
  // (d = -32768 works unchanged).
  function automatic logic [15:0] divide_step(
    input logic [14:0] remainder,
    input logic        dividend_bit,
    input logic [15:0] d
  );
    logic [15:0] shifted;
    logic [15:0] diff;

    shifted = {remainder, dividend_bit};
    diff = shifted + (d ^ {16{~d[15]}}) + {15'd0, ~d[15]};
    return diff[15] ? {1'b0, shifted[14:0]} : {1'b1, diff[14:0]};
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BITS = (s == 0) ? 4 : 3;
    localparam int DONE = 4 + 3 * s;             // quotient bits known after this stage
    localparam int TOP  = 21 - (DONE - BITS);    // first dividend bit of this stage
    localparam int RW   = (DONE < 15) ? DONE : 15;

    logic                 gclk;
    logic [2:0][14:0]     rem_prev;
    logic [2:0][14:0]     rem_d;
    logic [2:0][DONE-1:0] quotient_d;
    logic [2:0][DONE-1:0] quotient_q;

    if (s == 0) begin : g_first
      assign rem_prev = '0;
    end else begin : g_next
      for (genvar a = 0; a < 3; a++) begin : g_axis
        assign rem_prev[a] = 15'(g_stage[s-1].g_rem.rem_q[a]);
      end
    end

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[s]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [BITS-1:0] bits;

      always_comb begin
        logic [15:0] result;
        logic [14:0] rem;

        rem = rem_prev[a];
        for (int i = 0; i < BITS; i++) begin
          result = divide_step(rem, 1'(TOP - i == 21), divisor[s][a]);
          bits[BITS-1-i] = result[15];
          rem = result[14:0];
        end
        rem_d[a] = rem;
      end

      if (s == 0) begin : g_quot_first
        assign quotient_d[a] = bits;
      end else begin : g_quot_next
        assign quotient_d[a] = {g_stage[s-1].quotient_q[a], bits};
      end
    end

    always_ff @(posedge gclk) begin
      quotient_q <= quotient_d;
    end

    if (s < STAGES - 1) begin : g_rem
      logic [2:0][RW-1:0] rem_q;

      always_ff @(posedge gclk) begin
        for (int a = 0; a < 3; a++) begin
          rem_q[a] <= rem_d[a][RW-1:0];
        end
      end
    end

    // CHECKS
    // The upper remainder bits that are not kept must be zero, and the last
    // remainder closes the division check.
    always_ff @(posedge gclk) begin
      for (int a = 0; a < 3; a++) begin
        automatic int magnitude = divisor[s][a][15] ? -int'($signed(divisor[s][a])) : int'(divisor[s][a]);

        if (rst_n && magnitude != 0) begin
          assert ((int'(rem_d[a]) >> RW) == 0);
          if (s == STAGES - 1) begin
            assert (longint'(quotient_d[a]) * longint'(magnitude) + longint'(rem_d[a]) == 64'd2097152 && int'(rem_d[a]) < magnitude);
          end
        end
      end
    end
  end

  assign quotient = g_stage[STAGES-1].quotient_q;

endmodule
