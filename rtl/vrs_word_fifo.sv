// Register FIFO with a gated clock for each entry.
module vrs_word_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH);
  localparam logic [PW-1:0] LAST = PW'(DEPTH - 1);

  // POINTERS
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // STORAGE
  // The read mux spans every pointer value, so a depth that is not a power
  // of two reads zero past the last entry rather than an undefined value.
  logic [WIDTH-1:0] entry [2**PW];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_ptr == PW'(index)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  for (genvar index = DEPTH; index < 2**PW; index++) begin : g_pad
    assign entry[index] = '0;
  end

  assign head = entry[read_ptr];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == '0));
      assert (!(push && !pop && count == ($clog2(DEPTH+1))'(DEPTH)));
    end
  end

endmodule
