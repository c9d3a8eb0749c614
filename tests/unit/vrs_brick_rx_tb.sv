// Unit testbench of the brick receiver: loading, the ready rule, framing, parity and overflow.
module vrs_brick_rx_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #0.5 clk = !clk;

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'hCAFE_0001;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // DESIGN UNDER TEST
  logic         brick_valid = 1'b0;
  logic [127:0] brick_data = '0;
  logic         brick_eop = 1'b0;
  logic         brick_eob = 1'b0;
  logic         brick_ready;
  logic         brick_free = 1'b0;
  logic         brick_resident;
  logic         brick_loading;
  logic         bank_we;
  logic         bank_zpar;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic [1:0]   occ_we;
  logic [127:0] occ_wdata;
  logic [7:0]   brick_tag;
  logic [6:0]   brick_flags;
  logic [6:0]   brick_err;

  vrs_brick_rx u_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .brick_valid    (brick_valid),
    .brick_data     (brick_data),
    .brick_eop      (brick_eop),
    .brick_eob      (brick_eob),
    .brick_ready    (brick_ready),
    .brick_free     (brick_free),
    .brick_resident (brick_resident),
    .brick_loading  (brick_loading),
    .bank_we        (bank_we),
    .bank_zpar      (bank_zpar),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .occ_we         (occ_we),
    .occ_wdata      (occ_wdata),
    .brick_tag      (brick_tag),
    .brick_flags    (brick_flags),
    .brick_err      (brick_err)
  );

  // PACKETS
  // A word is {eob, eop, data}. A write is {voxel, zpar or occ_we, addr, data}.
  typedef logic [129:0] word_t;
  typedef logic [138:0] write_t;

  word_t  words [$];
  write_t writes [$];

  // Builds a brick. The packet stops after `last` (513 for a whole one), with
  // eop on word `eop_at` (-1 for none), `extra` data words after it, and a
  // parity bit flipped when `bad_parity` is set. Words of even parity keep
  // the batch parity right when some of them are dropped.
  task automatic make_brick(input logic [7:0] tag, input int last, input int eop_at,
                            input int extra, input logic bad_parity, input logic [7:0] upstream,
                            input logic even = 1'b0);
    logic [127:0] data;
    logic         parity;
    int           n;

    parity = 1'b0;
    for (int index = 0; index <= last + extra; index++) begin
      data = {next_random(), next_random(), next_random(), next_random()};
      if (even) begin
        data[127:64] = data[63:0];
      end
      parity ^= ^data;
      words.push_back({1'b0, index == eop_at, data});
      if (index > last || (eop_at >= 0 && index > eop_at)) begin
        continue;
      end
      if (index < 2) begin
        writes.push_back({1'b0, index == 0 ? 2'b01 : 2'b10, 8'd0, data});
      end else begin
        n = index - 2;
        writes.push_back({1'b1, 1'b0, n[6], 2'(n >> 7), 3'((n >> 3) % 8), 3'(n % 8), data});
      end
    end
    words.push_back({2'b11, 111'd0, upstream, parity ^ bad_parity, tag});
    if (last < 0 && eop_at < 0) begin
      writes.push_back({1'b0, 2'b11, 8'd0, 128'd0});
    end else if ((last == 0 || eop_at == 0)) begin
      writes.push_back({1'b0, 2'b10, 8'd0, 128'd0});
    end
  endtask

  // SENDER
  // Words are driven at the falling edge from the ready seen in that cycle.
  // An obedient sender sends at most four words in a run of low ready; a
  // rude one ignores ready for `rude_words` words.
  int rude_words = 0;
  int low_sent = 0;
  int gap_percent = 25;

  task automatic send_words();
    while (words.size() != 0) begin
      @(negedge clk);
      if (brick_ready) begin
        low_sent = 0;
      end
      if ((brick_ready || low_sent < 4 || rude_words > 0) && int'(next_random() % 100) >= gap_percent) begin
        {brick_eob, brick_eop, brick_data} = words.pop_front();
        brick_valid = 1'b1;
        if (!brick_ready) begin
          low_sent++;
        end
        if (rude_words > 0) begin
          rude_words--;
        end
      end else begin
        brick_valid = 1'b0;
      end
    end
    @(negedge clk);
    brick_valid = 1'b0;
  endtask

  // WRITE CHECKER
  logic check_writes = 1'b1;
  logic resident_before = 1'b0;
  int   voxel_writes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((bank_we || occ_we != 2'b00) && resident_before) begin
        $error("write while a brick is resident");
        errors++;
      end
      if (bank_we && occ_we != 2'b00) begin
        $error("bank and occupancy write together");
        errors++;
      end
      if (bank_we) begin
        voxel_writes++;
      end
      if ((bank_we || occ_we != 2'b00) && check_writes) begin
        write_t seen;

        seen = bank_we ? {1'b1, 1'b0, bank_zpar, bank_addr, bank_wdata} : {1'b0, occ_we, 8'd0, occ_wdata};
        if (writes.size() == 0) begin
          $error("unexpected write %h", seen);
          errors++;
        end else if (seen != writes[0]) begin
          $error("write %h, expected %h", seen, writes[0]);
          errors++;
          void'(writes.pop_front());
        end else begin
          void'(writes.pop_front());
        end
      end
    end
    resident_before <= brick_resident;
  end

  // READY RULE
  // The words held in cycle t are those accepted before t less those that
  // the loader took before t. Each word taken shows one cycle later as a
  // write or, for the batch-end word, as the rising resident flag. Only
  // checked while nothing is dropped.
  logic check_ready = 1'b1;
  logic resync = 1'b0;
  int   accepted = 0;
  int   taken = 0;
  logic ready_expected = 1'b0;
  logic ready_known = 1'b0;
  int   reset_cycles = 0;

  // The reset is synchronous, so the first edge in reset is the first at
  // which brick_ready must be low.
  always @(posedge clk) begin
    if (!rst_n) begin
      accepted = 0;
      taken = 0;
      ready_known = 1'b0;
      reset_cycles++;
      if (brick_ready !== 1'b0 && reset_cycles > 1) begin
        $error("brick_ready high in reset");
        errors++;
      end
    end else begin
      if (resync) begin
        accepted = taken;
        resync = 1'b0;
        ready_known = 1'b0;
      end
      if (ready_known && check_ready && brick_ready != ready_expected) begin
        $error("brick_ready %b, the rule gives %b, at %0t", brick_ready, ready_expected, $time);
        errors++;
      end
      taken += int'(bank_we) + int'(occ_we != 2'b00) + int'(brick_resident && !resident_before);
      ready_expected = (accepted - taken) <= 3;
      ready_known = 1'b1;
      accepted += int'(brick_valid);
    end
  end

  // STATE OUTPUTS
  int ready_low_cycles = 0;
  int loading_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      ready_low_cycles += int'(!brick_ready);
      loading_cycles += int'(brick_loading);
      if (brick_resident && brick_loading) begin
        $error("brick_loading and brick_resident together");
        errors++;
      end
    end
  end

  // FLAG PULSES
  logic [6:0] pulses = 7'd0;
  logic       clear_pulses = 1'b0;

  always @(posedge clk) begin
    if (clear_pulses) begin
      pulses <= 7'd0;
      clear_pulses <= 1'b0;
    end else if (rst_n) begin
      pulses <= pulses | brick_err;
    end
  end

  // ONE BRICK
  task automatic expect_brick(input logic [7:0] tag, input logic [6:0] flags, input logic [6:0] seen);
    wait (brick_resident);
    repeat (2) @(posedge clk);
    if (brick_tag != tag || brick_flags != flags) begin
      $error("brick %h: tag %h flags %b, expected flags %b", tag, brick_tag, brick_flags, flags);
      errors++;
    end
    if (pulses != seen) begin
      $error("brick %h: error pulses %b, expected %b", tag, pulses, seen);
      errors++;
    end
    if (check_writes && writes.size() != 0) begin
      $error("brick %h: %0d writes missing", tag, writes.size());
      errors++;
    end
    clear_pulses = 1'b1;
    writes.delete();
  endtask

  // Called while a brick is resident and no word is on its way, so the word
  // count can start again from the words taken.
  task automatic ready_check(input logic on);
    check_ready = on;
    resync = on;
  endtask

  task automatic free_brick();
    repeat (int'(next_random() % 20) + 2) @(posedge clk);
    brick_free <= 1'b1;
    @(posedge clk);
    brick_free <= 1'b0;
    @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h9E37_79B9;
    end

    // Words sent during reset are dropped.
    repeat (5) @(negedge clk);
    brick_valid = 1'b1;
    brick_eob = 1'b1;
    brick_eop = 1'b1;
    repeat (5) @(negedge clk);
    brick_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    if (brick_resident || brick_loading) begin
      $error("a word sent in reset was taken");
      errors++;
    end

    // Whole brick at full rate, then with gaps.
    gap_percent = 0;
    make_brick(8'h11, 513, 513, 0, 1'b0, 8'd0);
    send_words();
    expect_brick(8'h11, 7'd0, 7'd0);
    if (voxel_writes != 512) begin
      $error("%0d voxel writes", voxel_writes);
      errors++;
    end

    // The next brick waits in the skid buffer while the first is resident.
    gap_percent = 25;
    make_brick(8'h22, 513, 513, 0, 1'b0, 8'd0);
    fork
      send_words();
      free_brick();
    join
    expect_brick(8'h22, 7'd0, 7'd0);
    if (ready_low_cycles == 0 || loading_cycles < 1000) begin
      $error("ready never fell (%0d) or loading too short (%0d)", ready_low_cycles, loading_cycles);
      errors++;
    end

    // Brick 0x33 arrives while 0x22 is resident, from a sender that ignores
    // the hold for 24 words: 9 fit and the rest are dropped.
    ready_check(1'b0);
    check_writes = 1'b0;
    gap_percent = 0;
    make_brick(8'h33, 513, 513, 0, 1'b0, 8'd0, 1'b1);
    rude_words = 24;
    fork
      send_words();
      begin
        repeat (60) @(posedge clk);
        free_brick();
      end
    join
    expect_brick(8'h33, 7'b0011000, 7'b0011000);
    check_writes = 1'b1;
    ready_check(1'b1);

    // Early eop on word 100, then the batch-end word.
    free_brick();
    gap_percent = 25;
    make_brick(8'h44, 100, 100, 0, 1'b0, 8'd0);
    send_words();
    expect_brick(8'h44, 7'b0010000, 7'b0010000);

    // No eop on word 513 and three words after it, all dropped. Dropped
    // words and zero writes upset the ready count, which rests here.
    ready_check(1'b0);
    free_brick();
    voxel_writes = 0;
    make_brick(8'h55, 513, -1, 3, 1'b0, 8'd0);
    send_words();
    expect_brick(8'h55, 7'b0010000, 7'b0010000);
    if (voxel_writes != 512) begin
      $error("%0d voxel writes with three words after word 513", voxel_writes);
      errors++;
    end

    // Batch-end word after word 0, and with no word at all.
    free_brick();
    make_brick(8'h66, 0, -1, 0, 1'b0, 8'd0);
    send_words();
    expect_brick(8'h66, 7'b0010000, 7'b0010000);
    free_brick();
    make_brick(8'h67, -1, -1, 0, 1'b0, 8'd0);
    send_words();
    expect_brick(8'h67, 7'b0010000, 7'b0010000);
    ready_check(1'b1);

    // Wrong parity, then upstream flags.
    free_brick();
    make_brick(8'h77, 513, 513, 0, 1'b1, 8'd0);
    send_words();
    expect_brick(8'h77, 7'b0000010, 7'b0000010);
    free_brick();
    make_brick(8'h88, 513, 513, 0, 1'b0, 8'h21);
    send_words();
    expect_brick(8'h88, 7'b1000000, 7'b1000000);

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
