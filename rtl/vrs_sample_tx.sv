// Sample sender: output FIFO, four-word rule, batch-end word and issue control.
module vrs_sample_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PIPELINE
  input  logic        g0_valid,
  input  logic        word_valid,     // G8
  input  logic [61:0] word,
  input  logic        word_parity,
  output logic        issue_allow,
  output logic        path_idle,

  // BATCH END
  input  logic        bend_req,
  input  logic [16:0] bend_word,
  output logic        bend_done,

  // SAMPLE LINK
  output logic        smp_valid,
  output logic [63:0] smp_data,
  output logic        smp_eop,
  output logic        smp_eob,
  input  logic        smp_ready
);

  // The FIFO must take every word of G0 to G8 and the word being issued if
  // the link holds from now on, which gives 10. A word that leaves in the
  // same cycle frees its place, so issue goes on at full rate with one word
  // waiting in the FIFO.
  localparam int DEPTH = 10;

  // READY AND THE FOUR-WORD RULE
  // run_words counts the words sent since the first cycle in which the link
  // was seen low, including this cycle's. A word may be loaded while the link
  // was high one cycle ago or fewer than four words have gone.
  logic       ready_q;
  logic [2:0] run_words;
  logic       send_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= smp_ready;
    end
  end

  assign send_ok = ready_q || !run_words[2];

  // OUTPUT FIFO
  // Bypassed when empty, so an idle path adds no cycle to a sample.
  logic [3:0]  fifo_count;
  logic [62:0] fifo_head;
  logic        fifo_empty;
  logic        send;
  logic        push;
  logic        pop;
  logic [62:0] out_word;

  assign fifo_empty = (fifo_count == 4'd0);
  assign send = send_ok && (!fifo_empty || word_valid);
  assign push = word_valid && !(send && fifo_empty);
  assign pop = send && !fifo_empty;
  assign out_word = fifo_empty ? {word_parity, word} : fifo_head;

  vrs_word_fifo #(
    .WIDTH (63),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({word_parity, word}),
    .pop       (pop),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  // WORDS IN FLIGHT
  // held counts the words in G1 to G8 and in the FIFO.
  logic [3:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else begin
      held <= held + g0_valid - send;
    end
  end

  // ISSUE RULE
  // G0 is taken as full because its valid bit comes from another unit. At
  // this depth the room condition alone leaves at most nine words ahead of a
  // new issue, and the four-word rule can hold the sender in this cycle and
  // the next, so the word leaves within 12 cycles. The one-word condition
  // also holds issue after a hold until the FIFO has nearly drained.
  logic room_ok;
  logic fifo_ok;

  assign room_ok = ({1'b0, held} + 5'd2) <= (5'(DEPTH) + {4'd0, send});
  assign fifo_ok = (fifo_count <= 4'd1);
  assign issue_allow = room_ok && fifo_ok;

  // BATCH-END WORD
  // It goes only once G0 to G8 and the FIFO are empty. bend_req is still
  // high in the cycle of bend_done, which must not send a second word.
  logic bend_send;

  assign bend_send = bend_req && !bend_done && send_ok && (held == 4'd0) && !g0_valid;

  // BATCH PARITY
  logic parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n || bend_send) begin
      parity_q <= 1'b0;
    end else if (send) begin
      parity_q <= parity_q ^ out_word[62];
    end
  end

  // OUTPUT REGISTER, G9
  logic [61:0] data_q;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_eob   <= 1'b0;
      bend_done <= 1'b0;
      run_words <= 3'd0;
    end else begin
      smp_valid <= send || bend_send;
      smp_eob   <= bend_send;
      bend_done <= bend_send;
      run_words <= (ready_q ? {2'b0, smp_valid} : run_words) + {2'b0, send || bend_send};
    end
  end

  vrs_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (send || bend_send || !rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (send) begin
      data_q <= out_word[61:0];
    end else begin
      data_q <= {45'd0, bend_word[16:9], parity_q, bend_word[7:0]};
    end
  end

  assign smp_data = {2'b00, data_q};
  assign smp_eop = smp_valid;
  assign path_idle = (held == 4'd0) && !smp_valid;

  // CHECKS
  // The latency check follows each FIFO word with its age in cycles since
  // issue and whether the link stayed high since. These registers feed only
  // the assertions, so synthesis drops them. A word that goes straight from
  // G8 to the output register is 9 cycles old.
  logic [3:0]       ready_run;
  logic [3:0]       word_age [DEPTH];
  logic [DEPTH-1:0] word_ready;
  logic [3:0]       push_slot;

  assign push_slot = fifo_count - {3'd0, pop};

  function automatic logic [3:0] older(logic [3:0] age);
    return (age == 4'd15) ? 4'd15 : age + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_run <= 4'd0;
    end else if (!smp_ready) begin
      ready_run <= 4'd0;
    end else if (ready_run != 4'd15) begin
      ready_run <= ready_run + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH - 1; slot++) begin
      word_age[slot]   <= older(pop ? word_age[slot + 1] : word_age[slot]);
      word_ready[slot] <= (pop ? word_ready[slot + 1] : word_ready[slot]) && smp_ready;
    end
    word_age[DEPTH - 1]   <= older(word_age[DEPTH - 1]);
    word_ready[DEPTH - 1] <= word_ready[DEPTH - 1] && smp_ready;
    if (push) begin
      word_age[push_slot]   <= 4'd9;
      word_ready[push_slot] <= (ready_run >= 4'd8) && smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (slot < fifo_count && word_ready[slot]) begin
          assert (word_age[slot] < 4'd10 || (word_age[slot] == 4'd10 && slot == 0 && pop));
        end
      end
      assert (!(bend_send && send));
      assert (!bend_req || !bend_word[8]);
    end
  end

  // The receiver may see at most four words in a run of low smp_ready.
  logic [2:0] low_words;

  always_ff @(posedge clk) begin
    if (!rst_n || smp_ready) begin
      low_words <= 3'd0;
    end else if (smp_valid) begin
      low_words <= low_words + 3'd1;
      assert (low_words < 3'd4);
    end
  end

endmodule
