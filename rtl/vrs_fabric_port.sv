// AHB-Lite slave on hclk with the fabric registers and the hclk side of the register handshake.
module vrs_fabric_port #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n_h,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,        // not used
  input  logic [2:0]  hburst,       // not used
  input  logic [3:0]  hprot,        // not used
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // REQUEST TO THE CORE
  output logic        req_toggle,
  output logic [7:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // ANSWER AND STATUS FROM THE CORE
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic [6:0]  err_flags,
  input  logic        done_toggle
);

  localparam logic [31:0] ID_VALUE = {24'h565253, 8'(LANES)};

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_IRQ_MASK   = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h002;
  localparam logic [9:0] WORD_FABRIC     = 10'h003;
  localparam logic [5:0] CORE_LAST_WORD  = 6'h09;   // ACTIVE_CYCLES at 0x124

  // The top two bits of each state code drive hresp and hreadyout straight from flops
  typedef enum logic [2:0] {
    IDLE         = 3'b010,
    LAUNCH       = 3'b001,
    WAIT_ANSWER  = 3'b000,
    ERROR_FIRST  = 3'b100,
    ERROR_SECOND = 3'b110
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        ack_sync;
  logic [6:0]  err_sync;
  logic        done_sync;
  logic        done_seen;
  logic        done_event;

  logic        accept;
  logic        core_select;
  logic        core_start;
  logic        launch;
  logic        answer;

  logic [6:0]  error_mask;
  logic        done_mask;
  logic        done_status;
  logic        write_mask_q;
  logic        write_status_q;
  logic [6:0]  error_mask_next;
  logic        done_mask_next;
  logic        done_status_next;
  logic        masked_error;
  logic [31:0] fabric_rdata;
  logic [3:0]  word_q;
  logic [6:0]  wdata_q;

  // SYNCHRONIZERS
  vrs_sync2 u_ack_sync (
    .clk (hclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  vrs_sync2 #(.WIDTH(7)) u_err_sync (
    .clk (hclk),
    .d   (err_flags),
    .q   (err_sync)
  );

  vrs_sync2 u_done_sync (
    .clk (hclk),
    .d   (done_toggle),
    .q   (done_sync)
  );

  // ADDRESS PHASE
  assign accept = hsel & htrans[1] & hready;
  assign core_select = (haddr[11:8] == 4'h1) & (haddr[7:2] <= CORE_LAST_WORD);
  assign core_start = accept & core_select;

  // DATA PHASE STATE MACHINE
  // Launch and answer leave out the core reset, because the reset holds
  // req_toggle low and the state machine takes ERROR_FIRST first.
  assign launch = (state == LAUNCH) | (core_start & ~hwrite);
  assign answer = (state == WAIT_ANSWER) & (ack_sync == req_toggle);

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (core_start && !core_rst_n_h)
          state_next = ERROR_FIRST;
        else if (core_start)
          state_next = hwrite ? LAUNCH : WAIT_ANSWER;
        else
          state_next = IDLE;
      end
      LAUNCH: begin
        state_next = core_rst_n_h ? WAIT_ANSWER : ERROR_FIRST;
      end
      WAIT_ANSWER: begin
        if (!core_rst_n_h)
          state_next = ERROR_FIRST;
        else if (answer)
          state_next = IDLE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      state <= IDLE;
    else
      state <= state_next;
  end

  assign hresp = state[2];
  assign hreadyout = state[1];

  // REQUEST WORDS
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_rst_n_h)
      req_toggle <= 1'b0;
    else if (launch)
      req_toggle <= ~req_toggle;
  end

  // Every listed core word lies in 0x40 to 0x49, so only the low four bits of the index are held.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      word_q <= 4'd0;
      req_write <= 1'b0;
    end else if (core_start) begin
      word_q <= haddr[5:2];
      req_write <= hwrite;
    end
  end

  assign req_addr = {4'h4, word_q};

  // Only bits 6:0 are held because no core register stores a higher write bit,
  // and a wider group would need a clock gate that this unit has no scan_en for.
  always_ff @(posedge hclk) begin
    if (state == LAUNCH)
      wdata_q <= hwdata[6:0];
  end

  assign req_wdata = {25'd0, wdata_q};

  // BATCH DONE EVENT
  // Mask the event during a core reset. The reset of done_toggle reaches
  // done_sync in the cycle in which core_rst_n_h falls at the earliest.
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_rst_n_h)
      done_seen <= 1'b0;
    else
      done_seen <= done_sync;
  end

  assign done_event = core_rst_n_h & (done_sync ^ done_seen);

  // FABRIC REGISTERS
  assign error_mask_next = write_mask_q ? hwdata[6:0] : error_mask;
  assign done_mask_next = write_mask_q ? hwdata[8] : done_mask;
  assign done_status_next = done_event | (done_status & ~(write_status_q & hwdata[8]));
  assign masked_error = |(err_sync & error_mask_next);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_mask_q <= 1'b0;
      write_status_q <= 1'b0;
      error_mask <= 7'd0;
      done_mask <= 1'b0;
      done_status <= 1'b0;
      irq <= 1'b0;
    end else begin
      write_mask_q <= accept & hwrite & (haddr[11:2] == WORD_IRQ_MASK);
      write_status_q <= accept & hwrite & (haddr[11:2] == WORD_IRQ_STATUS);
      error_mask <= error_mask_next;
      done_mask <= done_mask_next;
      done_status <= done_status_next;
      irq <= (done_status_next & done_mask_next) | masked_error;
    end
  end

  // READ DATA
  // Reads take the next values of the registers to see a write that completes at the same edge.
  always_comb begin
    case (haddr[11:2])
      WORD_ID:         fabric_rdata = ID_VALUE;
      WORD_IRQ_MASK:   fabric_rdata = {23'd0, done_mask_next, 1'b0, error_mask_next};
      WORD_IRQ_STATUS: fabric_rdata = {23'd0, done_status_next, 8'd0};
      WORD_FABRIC:     fabric_rdata = {30'd0, masked_error, ~core_rst_n_h};
      default:         fabric_rdata = 32'd0;
    endcase
  end

  // The core read data is selected only by answer, which follows from ack_sync.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= 32'd0;
    else if (answer && !req_write)
      hrdata <= ack_rdata;
    else if (accept && !hwrite)
      hrdata <= fabric_rdata;
    else
      hrdata <= 32'd0;
  end

  // INVARIANTS
  request_held: assert property (
    @(posedge hclk) disable iff (!hresetn)
    (state == WAIT_ANSWER) |=> $stable({word_q, req_write, wdata_q})
  );

endmodule
