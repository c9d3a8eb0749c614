// Brick bank: launch registers, the 256 x 32 SRAM macro and its read data register.
module vrs_ram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READ, DATA THREE CYCLES AFTER THE REQUEST
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  // WRITE
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  // LAUNCH REGISTERS
  // Every macro pin is driven straight from a flop of this wrapper, so the
  // flow can find them and give them the macro's 50 ps of hold. The enable
  // only rises on a real access because it also gates the macro clock.
  logic        access_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] write_data_q;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      access_q <= read || write;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      addr_q <= write_addr;
    end else if (read) begin
      addr_q <= read_addr;
    end
  end

  vrs_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // MACRO
  logic [31:0] macro_data;

  fakeram7_256x32 u_mem (
    .clk     (clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // READ DATA REGISTER
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= access_q && !write_q;
    end
  end

  vrs_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // CHECKS
  // Bricks load only between batches, so a write never meets a read.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && write));
    end
  end

endmodule
