// Core registers on clk with the core side of the register handshake.
module vrs_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rst_n_c,
  input  logic        scan_en,

  // REQUEST FROM THE FABRIC
  input  logic        req_toggle,
  input  logic [7:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,

  // ANSWER AND STATUS TO THE FABRIC
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic [6:0]  err_flags,
  output logic        done_toggle,

  // CORE EVENTS
  input  logic [6:0]  err_set,
  input  logic        batch_done,
  input  logic [7:0]  done_ray_tag,
  input  logic [7:0]  done_brick_tag,
  input  logic        brick_resident,
  input  logic        brick_loading,
  input  logic        stat_busy,
  input  logic        stat_active,
  input  logic [3:0]  stat_live,
  input  logic        stat_sample,

  // CONTROL
  output logic        ctrl_enable,
  output logic        ctrl_tag_check
);

  localparam logic [7:0] WORD_CTRL    = 8'h40;
  localparam logic [7:0] WORD_STATUS  = 8'h41;
  localparam logic [7:0] WORD_ERRORS  = 8'h42;
  localparam logic [7:0] WORD_TAGS    = 8'h43;
  localparam logic [7:0] WORD_BATCHES = 8'h44;
  localparam logic [7:0] WORD_SNAP    = 8'h45;
  localparam logic [7:0] WORD_BUSY    = 8'h46;
  localparam logic [7:0] WORD_SAMPLES = 8'h47;
  localparam logic [7:0] WORD_LIVE    = 8'h48;
  localparam logic [7:0] WORD_ACTIVE  = 8'h49;

  logic        link_rst_n;
  logic        req_sync;
  logic        fire;
  logic        read_fire;
  logic        write_fire;
  logic        ctrl_write;
  logic        snap_fire;
  logic [6:0]  errors_clear;
  logic [31:0] read_data;

  logic        busy_q;
  logic        active_q;
  logic [3:0]  live_q;
  logic        sample_q;

  logic [31:0] busy_count;
  logic [31:0] sample_count;
  logic [31:0] live_sum;
  logic [31:0] active_count;
  logic [31:0] busy_snap;
  logic [31:0] sample_snap;
  logic [31:0] live_snap;
  logic [31:0] active_snap;

  logic [7:0]  last_ray_tag;
  logic [7:0]  last_brick_tag;
  logic [31:0] batch_count;

  logic        read_clk;
  logic        snap_clk;
  logic        batch_clk;

  // HANDSHAKE
  assign link_rst_n = rst_n & fab_rst_n_c;

  vrs_sync2 u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // ack_toggle trails req_sync by one cycle, which makes fire a single-cycle pulse per request.
  assign fire = link_rst_n & (req_sync ^ ack_toggle);
  assign read_fire = fire & ~req_write;
  assign write_fire = fire & req_write;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      ack_toggle <= req_sync;
      done_toggle <= done_toggle ^ batch_done;
    end
  end

  // WRITE DECODE
  assign ctrl_write = write_fire & (req_addr == WORD_CTRL);
  assign snap_fire = write_fire & (req_addr == WORD_SNAP);
  assign errors_clear = (write_fire && req_addr == WORD_ERRORS) ? req_wdata[6:0] : 7'd0;

  // CTRL AND ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_tag_check <= 1'b1;
      err_flags <= 7'd0;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= req_wdata[0];
        ctrl_tag_check <= req_wdata[1];
      end
      err_flags <= (err_flags & ~errors_clear) | err_set;
    end
  end

  // COUNTER EVENTS
  // The events are registered before the adders because they come from the
  // lanes at the centre and stat_sample settles late in its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      active_q <= 1'b0;
      live_q <= 4'd0;
      sample_q <= 1'b0;
    end else begin
      busy_q <= stat_busy;
      active_q <= stat_active;
      live_q <= stat_live;
      sample_q <= stat_sample;
    end
  end

  // COUNTERS
  // Left ungated because they add in nearly every cycle of a batch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 32'd0;
      sample_count <= 32'd0;
      live_sum <= 32'd0;
      active_count <= 32'd0;
    end else begin
      busy_count <= busy_count + {31'd0, busy_q};
      sample_count <= sample_count + {31'd0, sample_q};
      live_sum <= live_sum + {28'd0, live_q};
      active_count <= active_count + {31'd0, active_q};
    end
  end

  // SNAPSHOTS
  vrs_clock_gate u_snap_gate (
    .clk     (clk),
    .enable  (snap_fire | ~rst_n),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!rst_n) begin
      busy_snap <= 32'd0;
      sample_snap <= 32'd0;
      live_snap <= 32'd0;
      active_snap <= 32'd0;
    end else begin
      busy_snap <= busy_count;
      sample_snap <= sample_count;
      live_snap <= live_sum;
      active_snap <= active_count;
    end
  end

  // TAGS AND BATCHES
  vrs_clock_gate u_batch_gate (
    .clk     (clk),
    .enable  (batch_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (!rst_n) begin
      last_ray_tag <= 8'd0;
      last_brick_tag <= 8'd0;
      batch_count <= 32'd0;
    end else begin
      last_ray_tag <= done_ray_tag;
      last_brick_tag <= done_brick_tag;
      batch_count <= batch_count + 32'd1;
    end
  end

  // READ DATA
  always_comb begin
    case (req_addr)
      WORD_CTRL:    read_data = {30'd0, ctrl_tag_check, ctrl_enable};
      WORD_STATUS:  read_data = {20'd0, live_q, 5'd0, brick_loading, active_q, brick_resident};
      WORD_ERRORS:  read_data = {25'd0, err_flags};
      WORD_TAGS:    read_data = {16'd0, last_brick_tag, last_ray_tag};
      WORD_BATCHES: read_data = batch_count;
      WORD_BUSY:    read_data = busy_snap;
      WORD_SAMPLES: read_data = sample_snap;
      WORD_LIVE:    read_data = live_snap;
      WORD_ACTIVE:  read_data = active_snap;
      default:      read_data = 32'd0;
    endcase
  end

  // The read word is held for the fabric until the next request.
  vrs_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_fire),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ack_rdata <= read_data;
  end

  // INVARIANTS
  listed_request: assert property (
    @(posedge clk) disable iff (!link_rst_n)
    fire |-> (req_addr >= WORD_CTRL && req_addr <= WORD_ACTIVE)
  );

endmodule
