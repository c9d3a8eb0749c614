// Brick receiver: input register, skid buffer, framing and parity, and the bank loader.
module vrs_brick_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BRICK LINK
  input  logic         brick_valid,
  input  logic [127:0] brick_data,
  input  logic         brick_eop,
  input  logic         brick_eob,
  output logic         brick_ready,

  // BRICK STORE
  input  logic         brick_free,
  output logic         brick_resident,
  output logic         brick_loading,
  output logic         bank_we,
  output logic         bank_zpar,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  output logic [1:0]   occ_we,
  output logic [127:0] occ_wdata,
  output logic [7:0]   brick_tag,
  output logic [6:0]   brick_flags,
  output logic [6:0]   brick_err
);

  localparam int SKID_DEPTH = 8;

  // INPUT REGISTER
  // The register keeps its word while the skid buffer is full, so it is the
  // ninth place behind the ready level. A word that arrives then is dropped.
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_eop;
  logic         in_eob;
  logic         in_clk;
  logic         in_push;
  logic         in_stuck;
  logic [3:0]   skid_count;
  logic         overflow;

  assign in_push = in_valid && (skid_count != 4'(SKID_DEPTH));
  assign in_stuck = in_valid && !in_push;
  assign overflow = brick_valid && in_stuck;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= brick_valid || in_stuck;
    end
  end

  vrs_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (!in_stuck),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= brick_data;
    in_eop  <= brick_eop;
    in_eob  <= brick_eob;
  end

  // READY
  // Ready in cycle t + 1 when the input register and the skid buffer hold at
  // most three words in cycle t.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brick_ready <= 1'b0;
    end else begin
      brick_ready <= ({3'd0, in_valid} + skid_count) <= 4'd3;
    end
  end

  // PARITY AND OVERFLOW PER BATCH
  // Both are settled as words enter the skid buffer and ride to the loader
  // in the batch-end entry. A word dropped while a batch-end word waits in
  // the input register belongs to the next batch.
  logic parity_acc;
  logic overflow_acc;
  logic overflow_next;
  logic in_parity_error;

  assign in_parity_error = parity_acc ^ in_data[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_acc    <= 1'b0;
      overflow_acc  <= 1'b0;
      overflow_next <= 1'b0;
    end else begin
      if (in_push && in_eob) begin
        parity_acc    <= 1'b0;
        overflow_acc  <= overflow_next;
        overflow_next <= 1'b0;
      end else begin
        if (in_push) begin
          parity_acc <= parity_acc ^ (^in_data);
        end
        if (overflow && in_eob) begin
          overflow_next <= 1'b1;
        end
        if (overflow && !in_eob) begin
          overflow_acc <= 1'b1;
        end
      end
    end
  end

  // SKID BUFFER
  // An entry holds {overflow, parity error, eob, eop, data}. The two flags
  // are only read in a batch-end entry.
  logic         pop;
  logic [131:0] head;
  logic         head_overflow;
  logic         head_parity_error;
  logic         head_eob;
  logic         head_eop;
  logic [127:0] head_data;

  vrs_word_fifo #(
    .WIDTH (132),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_push),
    .push_data ({overflow_acc, in_parity_error, in_eob, in_eop, in_data}),
    .pop       (pop),
    .head      (head),
    .count     (skid_count)
  );

  assign {head_overflow, head_parity_error, head_eob, head_eop, head_data} = head;

  // LOADER
  // Words leave the skid buffer one a cycle while no brick is resident.
  // Words 0 and 1 are the occupancy halves and words 2 to 513 the voxels.
  // The packet is closed by an eop, right or early, or by word 513. Data
  // words after that are dropped until the batch-end word.
  logic       resident;
  logic       closed;
  logic [1:0] occ_count;        // occupancy words taken
  logic [8:0] voxel_count;      // voxel words taken
  logic       occ_word;
  logic       voxel_word;
  logic       last_voxel;
  logic       early_end;
  logic       late_word;
  logic       end_framing;
  logic       upstream;
  logic       store_word;
  logic [6:0] raised;

  assign pop = !resident && (skid_count != 4'd0);
  assign store_word = pop && !head_eob && !closed;
  assign occ_word = store_word && (occ_count != 2'd2);
  assign voxel_word = store_word && (occ_count == 2'd2);
  assign last_voxel = (voxel_count == 9'd511);
  assign early_end = store_word && head_eop && !(voxel_word && last_voxel);
  assign late_word = voxel_word && last_voxel && !head_eop;
  assign end_framing = pop && head_eob && (!closed || !head_eop);
  assign upstream = pop && head_eob && (head_data[16:9] != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident    <= 1'b0;
      closed      <= 1'b0;
      occ_count   <= 2'd0;
      voxel_count <= 9'd0;
    end else if (pop && head_eob) begin
      resident    <= 1'b1;
      closed      <= 1'b0;
      occ_count   <= 2'd0;
      voxel_count <= 9'd0;
    end else begin
      if (brick_free) begin
        resident <= 1'b0;
      end
      if (occ_word) begin
        occ_count <= occ_count + 2'd1;
      end
      if (voxel_word) begin
        voxel_count <= voxel_count + 9'd1;
      end
      if (store_word && (head_eop || (voxel_word && last_voxel))) begin
        closed <= 1'b1;
      end
    end
  end

  // FLAGS
  // raised holds the flags of this cycle: framing (4) from the loader,
  // parity (1), overflow (3) and upstream (6) with the batch-end word.
  logic [6:0] flag_acc;

  assign raised[0] = 1'b0;
  assign raised[1] = pop && head_eob && head_parity_error;
  assign raised[2] = 1'b0;
  assign raised[3] = pop && head_eob && head_overflow;
  assign raised[4] = early_end || late_word || end_framing || (pop && !head_eob && closed);
  assign raised[5] = 1'b0;
  assign raised[6] = upstream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_acc    <= 7'd0;
      brick_flags <= 7'd0;
      brick_tag   <= 8'd0;
    end else if (pop && head_eob) begin
      flag_acc    <= 7'd0;
      brick_flags <= flag_acc | raised;
      brick_tag   <= head_data[7:0];
    end else begin
      flag_acc <= flag_acc | raised;
    end
  end

  // The overflow pulse goes out when the word is dropped, the others when
  // the loader raises them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brick_err <= 7'd0;
    end else begin
      brick_err <= {raised[6:4], overflow, raised[2:0]};
    end
  end

  // LOADING STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brick_loading <= 1'b0;
    end else if (pop) begin
      brick_loading <= !head_eob;
    end
  end

  assign brick_resident = resident;

  // BANK AND OCCUPANCY WRITES
  // Voxel word n carries quad x n[2:0], quad y n[5:3] and z n[8:6]. A
  // batch-end word before word 2 writes zero to the halves not received.
  logic         data_clk;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_we <= 1'b0;
      occ_we  <= 2'b00;
    end else begin
      bank_we <= voxel_word;
      occ_we[0] <= (occ_word && occ_count == 2'd0) || (pop && head_eob && occ_count == 2'd0);
      occ_we[1] <= (occ_word && occ_count == 2'd1) || (pop && head_eob && occ_count != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (voxel_word) begin
      bank_zpar <= voxel_count[6];
      bank_addr <= {voxel_count[8:7], voxel_count[5:0]};
    end
  end

  vrs_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= head_eob ? 128'd0 : head_data;
  end

  assign bank_wdata = write_data_q;
  assign occ_wdata = write_data_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(brick_free && !resident));
    end
  end

endmodule
