// Batch control: pairs ray batches with bricks, launches rays and closes batches.
module vrs_batch_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RAY QUEUE AND BATCH FIFO
  input  logic        desc_valid,
  input  logic        record_valid,
  input  logic [27:0] record_data,    // {upstream, framing, overflow, parity, tag, ray count}
  output logic        record_pop,

  // MARCHING CORE AND SAMPLE PATH
  output logic        launch_valid,
  input  logic        launch_take,
  input  logic        march_idle,
  input  logic        path_idle,
  output logic        bend_req,
  output logic [16:0] bend_word,
  input  logic        bend_done,

  // BRICK RECEIVER
  input  logic        brick_resident,
  input  logic [7:0]  brick_tag,
  input  logic [6:0]  brick_flags,
  output logic        brick_free,

  // CORE REGISTERS
  input  logic        ctrl_enable,
  input  logic        ctrl_tag_check,
  output logic        batch_done,
  output logic [7:0]  done_ray_tag,
  output logic [7:0]  done_brick_tag,
  output logic [6:0]  err_set
);

  typedef enum logic [1:0] {
    WAIT_BRICK,
    MARCHING,
    DRAINING,
    CLOSING
  } state_t;

  state_t state;

  // RECORD FIELDS
  logic [15:0] record_count;
  logic [7:0]  record_tag;
  logic [6:0]  record_flags;

  assign record_count = record_data[15:0];
  assign record_tag = record_data[23:16];
  assign record_flags = {1'b0, record_data[27], record_data[26], record_data[25], 2'b00, record_data[24]};

  // BATCH START
  // A brick stays marked as used from the close until its receiver drops
  // brick_resident, so a batch never starts on the brick just freed.
  logic brick_used;
  logic start;

  assign start = (state == WAIT_BRICK) && ctrl_enable && brick_resident && !brick_used && (desc_valid || record_valid);

  // LAUNCH
  // A descriptor belongs to the current batch until its record has arrived
  // and that record's ray count has been launched.
  logic        launch_enable;
  logic        launch_clk;
  logic [15:0] launched;
  logic [15:0] launched_next;
  logic        all_launched;

  assign all_launched = record_valid && (launched == record_count);
  assign launch_valid = (state == MARCHING) && desc_valid && !all_launched;

  assign launch_enable = start || (state == MARCHING);

  vrs_clock_gate u_launch_gate (
    .clk     (clk),
    .enable  (launch_enable),
    .scan_en (scan_en),
    .gclk    (launch_clk)
  );

  // launch_take comes late from the marching core, so it selects the
  // incremented count rather than driving the clock gate.
  assign launched_next = launched + 16'd1;

  always_ff @(posedge launch_clk) begin
    if (start) begin
      launched <= '0;
    end else if (launch_take) begin
      launched <= launched_next;
    end
  end

  // DRAIN
  // The drain starts two cycles after the last take at the earliest, so
  // march_idle may trail the state of the marching core by one cycle.
  logic idle;
  logic drained;

  assign idle = march_idle && path_idle;
  assign drained = (state == DRAINING) && idle;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_BRICK;
    end else begin
      case (state)
        WAIT_BRICK: begin
          if (start) begin
            state <= MARCHING;
          end
        end
        MARCHING: begin
          if (all_launched) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (drained) begin
            state <= CLOSING;
          end
        end
        CLOSING: begin
          if (bend_done) begin
            state <= WAIT_BRICK;
          end
        end
        default: begin
          state <= WAIT_BRICK;
        end
      endcase
    end
  end

  // TAG CHECK
  logic tag_check;
  logic tag_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_check <= 1'b0;
    end else if (start) begin
      tag_check <= ctrl_tag_check;
    end
  end

  assign tag_mismatch = tag_check && (record_tag != brick_tag);

  // BATCH-END WORD
  // The word and the done tags are registered when the drain ends, because
  // they travel to the sample path and to the core registers at the west end.
  logic       word_clk;
  logic [6:0] batch_flags;
  logic [6:0] word_flags;
  logic [7:0] word_ray_tag;
  logic [7:0] word_brick_tag;

  assign batch_flags = record_flags | brick_flags | {4'b0000, tag_mismatch, 2'b00};

  vrs_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (drained),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_flags     <= batch_flags;
    word_ray_tag   <= record_tag;
    word_brick_tag <= brick_tag;
  end

  assign bend_req = (state == CLOSING);
  assign bend_word = {1'b0, word_flags, 1'b0, word_ray_tag};

  // CLOSE
  logic close;
  logic done_pulse;
  logic mismatch_pulse;

  assign close = (state == CLOSING) && bend_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pulse     <= 1'b0;
      mismatch_pulse <= 1'b0;
      brick_used     <= 1'b0;
    end else begin
      done_pulse     <= close;
      mismatch_pulse <= close && word_flags[2];
      if (close) begin
        brick_used <= 1'b1;
      end else if (!brick_resident) begin
        brick_used <= 1'b0;
      end
    end
  end

  assign record_pop = done_pulse;
  assign brick_free = done_pulse;
  assign batch_done = done_pulse;
  assign done_ray_tag = word_ray_tag;
  assign done_brick_tag = word_brick_tag;
  assign err_set = {4'b0000, mismatch_pulse, 2'b00};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!launch_take || launch_valid);
      assert (!bend_done || bend_req);
      assert (!(state == MARCHING) || brick_resident);
      assert (!record_pop || record_valid);
    end
  end

endmodule
