// Register file wrapper with the launch registers of the macro inputs.
module vrs_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READ, DATA TWO CYCLES AFTER THE REQUEST
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,

  // WRITE
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // LAUNCH REGISTERS
  // Every macro input comes straight from a flop of this wrapper, so the flow
  // can find them and give them the macro's 50 ps of hold.
  logic        read_en_q;
  logic [6:0]  read_addr_q;
  logic        write_en_q;
  logic [6:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en_q  <= 1'b0;
      write_en_q <= 1'b0;
    end else begin
      read_en_q  <= read_en;
      write_en_q <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q  <= read_addr;
    write_addr_q <= write_addr;
  end

  vrs_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (write_en),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  // MACRO
  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .ren_in    (read_en_q),
    .raddr_in  (read_addr_q),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en_q),
    .waddr_in  (write_addr_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}})
  );

endmodule
