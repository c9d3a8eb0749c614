// Terminator queue: IDs of ended rays waiting for a G0 load.
module vrs_term_queue #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_ray,
  input  logic       pop,
  output logic       room,
  output logic       empty,
  output logic [7:0] head_ray
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS:0]   count;
  logic [7:0]              entry [DEPTH];

  // Room does not count a pop in the same cycle, to keep issue_allow out of
  // the acceptance path.
  assign room     = count < (POINTER_BITS + 1)'(DEPTH);
  assign empty    = count == '0;
  assign head_ray = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_ray;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || room);
      assert (!pop || !empty);
    end
  end

endmodule
