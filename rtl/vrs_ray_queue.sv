// Ray descriptor queue of 128 entries with a three-entry output stage.
module vrs_ray_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_data,
  output logic [7:0]   count,       // descriptors held, 0 to 128

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         take
);

  localparam int DEPTH = 128;
  localparam int STAGE_DEPTH = 3;

  // POINTERS AND COUNT
  // take comes late from the marching core, so every register that depends
  // on it selects between values computed in advance.
  logic [7:0] write_ptr;
  logic [7:0] fetch_ptr;
  logic [7:0] fetch_ptr_next;
  logic       fetch;
  logic [7:0] count_up;
  logic [7:0] count_down;

  assign fetch_ptr_next = fetch_ptr + 8'd1;
  assign count_up = count + 8'd1;
  assign count_down = count - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      fetch_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (fetch) begin
        fetch_ptr <= fetch_ptr_next;
      end
      if (push && !take) begin
        count <= count_up;
      end else if (take && !push) begin
        count <= count_down;
      end
    end
  end

  // REGISTER FILES
  logic [127:0] read_data;

  vrs_regfile u_regfile_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (fetch),
    .read_addr  (fetch_ptr[6:0]),
    .read_data  (read_data[63:0]),
    .write_en   (push),
    .write_addr (write_ptr[6:0]),
    .write_data (push_data[63:0])
  );

  vrs_regfile u_regfile_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (fetch),
    .read_addr  (fetch_ptr[6:0]),
    .read_data  (read_data[127:64]),
    .write_en   (push),
    .write_addr (write_ptr[6:0]),
    .write_data (push_data[127:64])
  );

  // FETCH
  // An entry is fetched no earlier than the cycle after its push, so the
  // macro never reads and writes one address at the same edge. The stage
  // credit counts the two reads in flight.
  logic [1:0] read_pipe;
  logic [1:0] stage_count;
  logic [2:0] stage_pending;
  logic       land;

  assign stage_pending = 3'(stage_count) + 3'(read_pipe[0]) + 3'(read_pipe[1]);
  assign fetch = (fetch_ptr != write_ptr) && ((stage_pending < 3'(STAGE_DEPTH)) || take);
  assign land = read_pipe[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], fetch};
    end
  end

  // OUTPUT STAGE
  // Head and tail are one-hot, so the 128-bit output mux and the entry
  // clock gates need no decoder.
  logic [127:0]           stage_data [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] stage_head;
  logic [STAGE_DEPTH-1:0] stage_tail;
  logic [1:0]             stage_up;
  logic [1:0]             stage_down;

  assign stage_up = stage_count + 2'd1;
  assign stage_down = stage_count - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head  <= STAGE_DEPTH'(1);
      stage_tail  <= STAGE_DEPTH'(1);
      stage_count <= '0;
    end else begin
      if (take) begin
        stage_head <= {stage_head[STAGE_DEPTH-2:0], stage_head[STAGE_DEPTH-1]};
      end
      if (land) begin
        stage_tail <= {stage_tail[STAGE_DEPTH-2:0], stage_tail[STAGE_DEPTH-1]};
      end
      if (land && !take) begin
        stage_count <= stage_up;
      end else if (take && !land) begin
        stage_count <= stage_down;
      end
    end
  end

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage
    logic         entry_clk;
    logic [127:0] entry_q;

    vrs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (land && stage_tail[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= read_data;
    end

    assign stage_data[entry] = entry_q;
  end

  assign out_valid = (stage_count != 2'd0);

  always_comb begin
    out_data = '0;
    for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
      out_data = out_data | (stage_data[entry] & {128{stage_head[entry]}});
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!take || out_valid);
      assert (!push || (count < 8'(DEPTH)));
      assert (stage_pending <= 3'(STAGE_DEPTH));
      assert ((stage_head == 3'b001) || (stage_head == 3'b010) || (stage_head == 3'b100));
      assert ((stage_tail == 3'b001) || (stage_tail == 3'b010) || (stage_tail == 3'b100));
    end
  end

endmodule
