// Ray link receiver with framing check, batch parity and batch records.
module vrs_ray_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RAY LINK
  input  logic         ray_valid,
  input  logic [127:0] ray_data,
  input  logic         ray_eop,
  input  logic         ray_eob,
  output logic         ray_ready,

  // RAY QUEUE
  input  logic [7:0]   queue_count,   // descriptors held, 0 to 128
  output logic         desc_push,
  output logic [127:0] desc_data,

  // BATCH FIFO
  input  logic [3:0]   fifo_count,    // records held, 0 to 8
  output logic         record_push,
  output logic [27:0]  record_data,   // {upstream, framing, overflow, parity, tag, ray count}

  output logic [6:0]   err_set
);

  localparam int QUEUE_DEPTH = 128;
  localparam int FIFO_DEPTH = 8;
  localparam int QUEUE_LEVEL = 122;
  localparam int FIFO_LEVEL = 2;

  // PORT REGISTER
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_eop;
  logic         in_eob;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ray_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ray_data;
    in_eop  <= ray_eop;
    in_eob  <= ray_eob;
  end

  // WORD DECODE
  logic batch_end;
  logic descriptor;
  logic framing_error;
  logic queue_full;
  logic fifo_full;
  logic desc_drop;
  logic record_drop;

  assign batch_end = in_valid & in_eop & in_eob;
  assign descriptor = in_valid & ~(in_eop & in_eob);
  assign framing_error = in_valid & ~in_eop;

  assign queue_full = (queue_count == 8'(QUEUE_DEPTH));
  assign fifo_full = (fifo_count == 4'(FIFO_DEPTH));

  assign desc_push = descriptor & ~queue_full;
  assign desc_data = in_data;
  assign desc_drop = descriptor & queue_full;

  assign record_push = batch_end & ~fifo_full;
  assign record_drop = batch_end & fifo_full;

  // BATCH FLAGS
  // A dropped word still enters the parity, because the sender's parity covers
  // every word it sent. A dropped batch-end word leaves the flags and the count
  // running, so its batch merges with the next one.
  logic batch_parity;
  logic batch_framing;
  logic batch_overflow;
  logic parity_error;
  logic upstream_error;

  assign parity_error = batch_parity ^ in_data[8];
  assign upstream_error = |in_data[16:9];

  always_ff @(posedge clk) begin
    if (!rst_n || record_push) begin
      batch_parity   <= 1'b0;
      batch_framing  <= 1'b0;
      batch_overflow <= 1'b0;
    end else begin
      batch_parity   <= batch_parity ^ (descriptor & (^in_data));
      batch_framing  <= batch_framing | framing_error;
      batch_overflow <= batch_overflow | desc_drop | record_drop;
    end
  end

  // RAY COUNT
  logic        count_enable;
  logic        count_clk;
  logic [15:0] ray_count;

  assign count_enable = desc_push | record_push | ~rst_n;

  vrs_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || record_push) begin
      ray_count <= '0;
    end else begin
      ray_count <= ray_count + 16'd1;
    end
  end

  assign record_data = {upstream_error, batch_framing, batch_overflow, parity_error, in_data[7:0], ray_count};

  // ERROR PULSES
  logic err_parity;
  logic err_overflow;
  logic err_framing;
  logic err_upstream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_parity   <= 1'b0;
      err_overflow <= 1'b0;
      err_framing  <= 1'b0;
      err_upstream <= 1'b0;
    end else begin
      err_parity   <= record_push & parity_error;
      err_overflow <= desc_drop | record_drop;
      err_framing  <= framing_error;
      err_upstream <= batch_end & upstream_error;
    end
  end

  assign err_set = {1'b0, err_upstream, err_framing, err_overflow, 2'b00, err_parity};

  // READY
  // The level counts the word in the port register, so the word sent while
  // ready is still high and the four words of the reaction find room.
  logic [7:0] desc_held;
  logic [3:0] records_held;
  logic       ready_q;

  assign desc_held = queue_count + 8'(descriptor);
  assign records_held = fifo_count + 4'(batch_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (desc_held <= 8'(QUEUE_LEVEL)) && (records_held <= 4'(FIFO_LEVEL));
    end
  end

  assign ray_ready = ready_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count <= 8'(QUEUE_DEPTH));
      assert (fifo_count <= 4'(FIFO_DEPTH));
    end
  end

endmodule
