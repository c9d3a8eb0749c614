// Occupancy bitmap of the resident brick, bit cx + 8 cy + 64 cz per coarse cell.
module vrs_occupancy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   occ_we,
  input  logic [127:0] occ_wdata,
  output logic [255:0] occ_map
);

  // Reset clears the bitmap, so each half is clocked during reset too.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         gclk;
    logic [127:0] bits;

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (occ_we[h] || !rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= occ_wdata;
      end
    end

    assign occ_map[128*h +: 128] = bits;
  end

endmodule
