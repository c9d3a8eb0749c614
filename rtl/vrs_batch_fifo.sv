// Batch record FIFO of eight entries.
module vrs_batch_fifo #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [3:0]       count,       // records held, 0 to 8

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int DEPTH = 8;

  // POINTERS
  logic [2:0] head;
  logic [2:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + 3'(pop);
      tail  <= tail + 3'(push);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    vrs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && (tail == 3'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry_data[entry] = entry_q;
  end

  assign out_valid = (count != 4'd0);
  assign out_data = entry_data[head];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || (count < 4'(DEPTH)));
      assert (!pop || out_valid);
    end
  end

endmodule
