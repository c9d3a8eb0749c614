--- a/tb/vrs_tb.sv
+++ b/tb/vrs_tb.sv
@@ -116,22 +116,68 @@
     .scan_out    (scan_out)
   );
 
+  // RAY AND BRICK SENDERS
+  // The chip registers both links each way, so a sender sees ready one cycle late and its words reach the
+  // pins one cycle later still. Up to six words then arrive after ready falls. The stages are bypassed with
+  // +link_stages=0, or by a test, to model a sender with no loop delay.
+  bit           link_direct;
+  logic         ray_tx_valid;
+  logic         ray_tx_eop;
+  logic         ray_tx_eob;
+  logic [127:0] ray_tx_data;
+  logic         ray_tx_ready;
+  logic         brick_tx_valid;
+  logic         brick_tx_eop;
+  logic         brick_tx_eob;
+  logic [127:0] brick_tx_data;
+  logic         brick_tx_ready;
+
   vrs_tb_link_sender ray_tx (
     .clk   (clk),
-    .ready (ray_ready),
-    .valid (ray_valid),
-    .eop   (ray_eop),
-    .eob   (ray_eob),
-    .data  (ray_data)
+    .ready (ray_tx_ready),
+    .valid (ray_tx_valid),
+    .eop   (ray_tx_eop),
+    .eob   (ray_tx_eob),
+    .data  (ray_tx_data)
+  );
+
+  vrs_tb_link_stage ray_stage (
+    .clk          (clk),
+    .bypass       (link_direct),
+    .sender_valid (ray_tx_valid),
+    .sender_eop   (ray_tx_eop),
+    .sender_eob   (ray_tx_eob),
+    .sender_data  (ray_tx_data),
+    .sender_ready (ray_tx_ready),
+    .valid        (ray_valid),
+    .eop          (ray_eop),
+    .eob          (ray_eob),
+    .data         (ray_data),
+    .ready        (ray_ready)
   );
 
   vrs_tb_link_sender brick_tx (
     .clk   (clk),
-    .ready (brick_ready),
-    .valid (brick_valid),
-    .eop   (brick_eop),
-    .eob   (brick_eob),
-    .data  (brick_data)
+    .ready (brick_tx_ready),
+    .valid (brick_tx_valid),
+    .eop   (brick_tx_eop),
+    .eob   (brick_tx_eob),
+    .data  (brick_tx_data)
+  );
+
+  vrs_tb_link_stage brick_stage (
+    .clk          (clk),
+    .bypass       (link_direct),
+    .sender_valid (brick_tx_valid),
+    .sender_eop   (brick_tx_eop),
+    .sender_eob   (brick_tx_eob),
+    .sender_data  (brick_tx_data),
+    .sender_ready (brick_tx_ready),
+    .valid        (brick_valid),
+    .eop          (brick_eop),
+    .eob          (brick_eob),
+    .data         (brick_data),
+    .ready        (brick_ready)
   );
 
   vrs_tb_sample_checker smp_rx (
@@ -173,6 +219,10 @@
   int    progress;
   bit    finished;
   logic [7:0] brick_tags[$];    // tags of the bricks sent since the last core reset
+  int    paired;                // sample batch-end words checked against brick_tags
+  bit    overflow_expected;     // the test breaks the hold rule on purpose
+  int    reaction;              // words a sender may still send after ready falls at the pins
+  bit    direct_run;            // +link_stages=0
 
   initial begin
     errors = 0;
@@ -182,6 +232,8 @@
     fabric_reset_edges = 0;
     progress = 0;
     finished = 0;
+    paired = 0;
+    overflow_expected = 0;
     clk = 0;
     hclk = 0;
     rst_n = 0;
@@ -193,8 +245,19 @@
     // hclk runs 0.37% slow against 2 ns, so its edges slide over those of clk.
     if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 2.0074;
     reset_ns = 32.0 * period_ns > 16.0 * hclk_period_ns ? 32.0 * period_ns : 16.0 * hclk_period_ns;
+    begin
+      int stages;
+      if (!$value$plusargs("link_stages=%d", stages)) stages = 1;
+      direct_run = stages == 0;
+      set_link_direct(direct_run);
+    end
   end
 
+  task automatic set_link_direct(input bit direct);
+    link_direct = direct;
+    reaction = direct ? 4 : 6;
+  endtask
+
   initial begin
     #(0.1ns);
     forever #(period_ns * 0.5 * 1ns) clk = ~clk;
@@ -234,6 +297,7 @@
     if (ray_valid === 1'b1 || brick_valid === 1'b1 || smp_valid === 1'b1) progress = 0;
     else progress++;
     if (armed && progress == 30000) begin
+      check_overflow("when the links stopped");
       fail("watchdog: 30,000 cycles without a word on any link");
       finish_run();
     end
@@ -243,6 +307,7 @@
     real limit_us;
     if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 150.0;
     #(limit_us * 1us);
+    check_overflow("when the run timed out");
     fail($sformatf("watchdog: run still going after %0.1f us", limit_us));
     finish_run();
   end
@@ -272,6 +337,63 @@
       fail("irq is unknown");
   end
 
+  // OVERFLOW WATCH
+  // Tests that leave IRQ_MASK alone mask in the overflow flag by itself, so irq shows a dropped word before the
+  // losses that follow it reach the sample link.
+  bit overflow_watch;
+
+  initial overflow_watch = 0;
+
+  always @(posedge hclk)
+    if (overflow_watch && !overflow_expected && hresetn === 1'b1 && irq === 1'b1) begin
+      fail("OVERFLOW: irq rose with the overflow flag alone masked in");
+      overflow_watch = 0;
+    end
+
+  // BATCH AND BRICK PAIRING
+  // Batch n marches on brick n, so every sample batch-end word must carry the tag of the brick sent n-th.
+  always @(posedge clk)
+    if (armed && rst_n === 1'b1 && smp_valid === 1'b1 && smp_eob === 1'b1) begin
+      if (paired >= brick_tags.size())
+        fail($sformatf("sample batch-end word %h with only %0d bricks sent", smp_data, brick_tags.size()));
+      else if (smp_data[24:17] !== brick_tags[paired])
+        fail($sformatf("sample batch-end word %0d (%h) carries brick tag %h, the brick sent for it has %h", paired,
+                       smp_data, smp_data[24:17], brick_tags[paired]));
+      paired++;
+    end
+
+  // BRICK LOAD TIME
+  // Measured at the block's pins, from the cycle of a brick's first word on brick_valid to the cycle of its
+  // batch-end word, both counted. Cycles in which the block holds the link are part of it.
+  int brick_start;
+  int brick_cycle;
+  int brick_loads;
+  int brick_load_min;
+  int brick_load_max;
+
+  initial begin
+    brick_start = -1;
+    brick_cycle = 0;
+    brick_loads = 0;
+    brick_load_min = 0;
+    brick_load_max = 0;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      brick_start = -1;
+    end else if (brick_valid === 1'b1) begin
+      if (brick_start < 0) brick_start = brick_cycle;
+      if (brick_eop === 1'b1 && brick_eob === 1'b1) begin
+        if (brick_loads == 0 || brick_cycle - brick_start + 1 < brick_load_min) brick_load_min = brick_cycle - brick_start + 1;
+        if (brick_cycle - brick_start + 1 > brick_load_max) brick_load_max = brick_cycle - brick_start + 1;
+        brick_loads++;
+        brick_start = -1;
+      end
+    end
+    brick_cycle++;
+  end
+
   // CASE FILES
   localparam int RAY_LINES = 16384;
   localparam int BRICK_LINES = 49152;
@@ -293,7 +415,7 @@
     string folder;
     int first;
 
-    folder = {"build/eco1/src/tests/cases/", name, "/"};
+    folder = {"build/eco2/src/tests/cases/", name, "/"};
     for (int i = 0; i < 3; i++) case_counts[i] = 32'hffff_ffff;
     $readmemh({folder, "counts.hex"}, case_counts);
     if (case_counts[0] > RAY_LINES || case_counts[1] > BRICK_LINES || case_counts[2] > EXPECT_LINES
@@ -552,6 +674,7 @@
       @(posedge clk);
       waited++;
       if (waited == limit) begin
+        check_overflow({"with ", what, " stuck"});
         fail($sformatf("%s: not done after %0d cycles (ray words %0d, brick words %0d, batches %0d)", what,
                        limit, ray_tx.pending(), brick_tx.pending(), smp_rx.queued_batches()));
         return;
@@ -620,6 +743,14 @@
                      brick_tags.size(), smp_rx.batch_ends));
   endtask
 
+  // A lost batch-end word can stall the links before any batch shows the flag, so the register is read too.
+  task automatic check_overflow(input string what);
+    logic [31:0] data;
+    if (rst_n !== 1'b1 || hresetn !== 1'b1 || overflow_expected) return;
+    reg_read(ERRORS, data);
+    if (data[OVERFLOW]) fail($sformatf("OVERFLOW: ERRORS reads %h %s", data, what));
+  endtask
+
   task automatic clear_errors();
     reg_write(ERRORS, 32'h7f);
     smp_rx.flags_seen = '0;
@@ -689,6 +820,12 @@
     int brick_sent;
     ray_sent = ray_tx.sent;
     brick_sent = brick_tx.sent;
+
+    // Behind the chip's stages a sender can still see ready high in the cycle after the reset starts, and
+    // the word that it sends then counts into its run. The neighbours restart with the reset, and the link
+    // has been quiet since, so the run starts again here.
+    ray_tx.low_run = 0;
+    brick_tx.low_run = 0;
     send_trivial_rays(3, parity);
     send_ray_end(8'h5a, parity);
     for (int i = 0; i < 4; i++) brick_tx.push(1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
@@ -704,6 +841,7 @@
     ray_tx.hold = 1;
     brick_tx.hold = 1;
     brick_tags.delete();
+    paired = 0;
     smp_rx.clear_counts();
     rst_n = 1;
   endtask
@@ -758,6 +896,7 @@
     $display("FIGURE samples_per_cycle %0.4f", per_cycle);
     $display("FIGURE lane_occupancy %0.4f", occupancy);
     $display("FIGURE cycles %0d", int'($realtime / (period_ns * 1ns)));
+    $display("brick load: min %0d, max %0d cycles over %0d bricks", brick_load_min, brick_load_max, brick_loads);
     note($sformatf("%0d samples in %0d busy cycles, %0d active cycles, live sum %0d, %0d lanes",
                    samples, busy, active, live, lanes));
     if (per_cycle < 0.9) fail($sformatf("samples_per_cycle %0.4f below 0.9", per_cycle));
@@ -1062,6 +1201,7 @@
 
     // RAY OVERFLOW
     // The sender ignores ray_ready while no brick is there, then keeps the rule again.
+    overflow_expected = 1;
     ray_tx.break_rule = 1;
     send_trivial_rays(170, parity);
     while (!ray_tx.idle()) @(posedge clk);
@@ -1110,6 +1250,7 @@
     reg_write(IRQ_MASK, 32'h7f);
     check_irq(1, "all flags masked in");
     clear_errors();
+    overflow_expected = 0;
     check_irq(0, "ERRORS cleared");
     reg_write(IRQ_MASK, 0);
   endtask
@@ -1636,6 +1777,153 @@
     check_quiet_registers("after the reset sweep");
   endtask
 
+  // LEVEL TESTS
+  // A sender that streams into an empty store while nothing leaves it has its words taken up to the level,
+  // two more while ready is still high, then its whole reaction. That is level + 8 words behind the chip's
+  // stages, which fills each store exactly, and level + 6 from a sender with no loop delay.
+  task automatic wait_hold(input bit brick, input string what);
+    int waited;
+    waited = 0;
+    while ((brick ? brick_ready : ray_ready) !== 1'b0 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited == 2000) fail({what, ": ready never fell"});
+    clocks(40);
+  endtask
+
+  task automatic check_taken(input string what, input int taken, input int level);
+    note($sformatf("%s: %0d words taken before the hold, level %0d, reaction %0d", what, taken, level, reaction));
+    if (taken < level + 2 + reaction)
+      fail($sformatf("%s: only %0d words taken, so the store was not filled to its level of %0d", what, taken, level));
+  endtask
+
+  function automatic string senders();
+    return link_direct ? "direct senders" : "chip stages";
+  endfunction
+
+  task automatic run_ray_queue_level();
+    logic parity;
+    logic [7:0] tag;
+    logic [31:0] data;
+    int sent_before;
+
+    // QUEUE FILLED AHEAD OF ITS BRICK
+    // No ray enters a lane before the brick, so the queue only fills, and a burst waits behind it.
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) set_link_direct(1);
+      tag = 8'(8'hc0 + pass);
+      sent_before = ray_tx.sent;
+      send_trivial_rays(220, parity);
+      send_ray_end(tag, parity);
+      wait_hold(0, "ray queue");
+      check_taken({"ray queue, ", senders()}, ray_tx.sent - sent_before, 120);
+      reg_read(STATUS, data);
+      if (data[1] !== 1'b0) fail($sformatf("STATUS %h: a lane holds a ray with no brick", data));
+      send_empty_brick(tag);
+      expect_trivial(tag, tag);
+      drain("ray queue burst");
+    end
+    set_link_direct(direct_run);
+
+    // QUEUE FILLED BEHIND STALLED LANES
+    // The lanes take rays until the sample link, held low, stops them.
+    send_empty_brick(8'hc2);
+    while (!brick_tx.idle()) @(posedge clk);
+    clocks(40);
+    smp_rx.hold_low = 1;
+    sent_before = ray_tx.sent;
+    send_trivial_rays(256, parity);
+    send_ray_end(8'hc2, parity);
+    expect_trivial(8'hc2, 8'hc2);
+    wait_hold(0, "ray queue behind stalled lanes");
+    clocks(200);
+    check_taken({"ray queue behind stalled lanes, ", senders()}, ray_tx.sent - sent_before, 120);
+    smp_rx.hold_low = 0;
+    drain("ray queue behind stalled lanes");
+    check_quiet_registers("after the ray queue level");
+  endtask
+
+  task automatic run_batch_fifo_level();
+    logic parity;
+    logic [7:0] tag;
+    int sent_before;
+
+    // RECORD HELD, EMPTY BATCHES BEHIND IT
+    // Batch-end words of fifteen empty batches follow a batch whose brick is missing, so no record leaves.
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) set_link_direct(1);
+      tag = 8'(8'h80 + 8'h20 * pass);
+      sent_before = ray_tx.sent;
+      send_trivial_rays(12, parity);
+      send_ray_end(tag, parity);
+      for (int i = 1; i < 16; i++) send_ray_end(8'(tag + i), 0);
+      wait_hold(0, "batch FIFO");
+      check_taken({"batch FIFO, ", senders()}, ray_tx.sent - sent_before - 12, 0);
+      send_empty_brick(tag);
+      expect_trivial(tag, tag);
+      for (int i = 1; i < 16; i++) begin
+        send_empty_brick(8'(tag + i));
+        smp_rx.expect_end(end_word(8'(tag + i), 8'(tag + i), 0), '1, 0);
+      end
+      drain("empty batches behind a held record");
+    end
+    set_link_direct(direct_run);
+    check_quiet_registers("after the batch FIFO level");
+  endtask
+
+  task automatic run_skid_buffer_level();
+    logic parity;
+    logic [7:0] tag;
+    logic [31:0] data;
+    int sent_before;
+
+    // NEXT BRICK BEHIND A RESIDENT ONE
+    // The rays of the resident brick are not sent yet, so the loader stays stopped.
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) set_link_direct(1);
+      tag = 8'(8'he0 + 8'h02 * pass);
+      send_empty_brick(tag);
+      while (!brick_tx.idle()) @(posedge clk);
+      clocks(40);
+      reg_read(STATUS, data);
+      if (data[0] !== 1'b1 || data[2] !== 1'b0)
+        fail($sformatf("STATUS %h: the brick is not resident with the loader stopped", data));
+      sent_before = brick_tx.sent;
+      send_empty_brick(8'(tag + 1));
+      wait_hold(1, "skid buffer");
+      check_taken({"skid buffer, ", senders()}, brick_tx.sent - sent_before, 1);
+      for (int i = 0; i < 2; i++) begin
+        send_trivial_rays(30, parity);
+        send_ray_end(8'(tag + i), parity);
+        expect_trivial(8'(tag + i), 8'(tag + i));
+      end
+      drain("brick behind a resident one");
+    end
+    set_link_direct(direct_run);
+
+    // NEXT BRICK BEHIND A MARCHING BATCH
+    // The sample link is held low while batch 0 marches, so the loader waits and brick 1 fills the buffer.
+    // Its voxels then give batch 1's samples, so a lost word shows.
+    load_case(case_name == "" ? "workload" : case_name);
+    send_case_brick(0);
+    send_case_rays(0);
+    expect_case_batch(0);
+    wait_words(1);
+    smp_rx.hold_low = 1;
+    while (!brick_tx.idle()) @(posedge clk);
+    clocks(40);
+    sent_before = brick_tx.sent;
+    send_case_brick(1);
+    wait_hold(1, "skid buffer behind a marching batch");
+    check_taken({"skid buffer behind a marching batch, ", senders()}, brick_tx.sent - sent_before, 1);
+    smp_rx.hold_low = 0;
+    send_case_rays(1);
+    expect_case_batch(1);
+    drain("brick behind a marching batch");
+    check_quiet_registers("after the skid buffer level");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
@@ -1647,6 +1935,11 @@
     $display("NOTE test %s, clk %0.3f ns, hclk %0.4f ns, resets %0.2f ns", test, period_ns, hclk_period_ns, reset_ns);
 
     startup();
+    if (test inside {"workload", "stalls", "backpressure", "edges", "batches", "errors", "ray_queue_level",
+                     "batch_fifo_level", "skid_buffer_level", "levels"}) begin
+      reg_write(IRQ_MASK, 32'h1 << OVERFLOW);
+      overflow_watch = 1;
+    end
     case (test)
       "workload": run_workload();
       "stalls": run_stalls();
@@ -1659,10 +1952,23 @@
       "reset_fabric": run_reset_fabric();
       "reset_both": run_reset_both();
       "reset_access": run_reset_access();
+      "ray_queue_level": run_ray_queue_level();
+      "batch_fifo_level": run_batch_fifo_level();
+      "skid_buffer_level": run_skid_buffer_level();
+      "levels": begin
+        test = "ray_queue_level";
+        run_ray_queue_level();
+        test = "batch_fifo_level";
+        run_batch_fifo_level();
+        test = "skid_buffer_level";
+        run_skid_buffer_level();
+        test = "levels";
+      end
       default: fail({"unknown test ", test});
     endcase
 
     if (!smp_rx.idle()) fail($sformatf("%0d batches still expected at the end", smp_rx.queued_batches()));
+    check_overflow("at the end of the test");
     clocks(20);
     finish_run();
   end
--- a/tb/vrs_tb_link_sender.sv
+++ b/tb/vrs_tb_link_sender.sv
@@ -84,3 +84,49 @@
   end
 
 endmodule
+
+// Register stage of the chip between a sender and the block's pins, one flop each way.
+module vrs_tb_link_stage (
+  input  logic         clk,
+  input  logic         bypass,
+  input  logic         sender_valid,
+  input  logic         sender_eop,
+  input  logic         sender_eob,
+  input  logic [127:0] sender_data,
+  output logic         sender_ready,
+  output logic         valid,
+  output logic         eop,
+  output logic         eob,
+  output logic [127:0] data,
+  input  logic         ready
+);
+
+  logic         valid_q;
+  logic         eop_q;
+  logic         eob_q;
+  logic [127:0] data_q;
+  logic         ready_q;
+
+  initial begin
+    valid_q = 0;
+    eop_q = 0;
+    eob_q = 0;
+    data_q = '0;
+    ready_q = 0;
+  end
+
+  always @(posedge clk) begin
+    valid_q <= sender_valid;
+    eop_q <= sender_eop;
+    eob_q <= sender_eob;
+    data_q <= sender_data;
+    ready_q <= ready;
+  end
+
+  assign sender_ready = bypass ? ready : ready_q;
+  assign valid = bypass ? sender_valid : valid_q;
+  assign eop = bypass ? sender_eop : eop_q;
+  assign eob = bypass ? sender_eob : eob_q;
+  assign data = bypass ? sender_data : data_q;
+
+endmodule
--- a/tb/vrs_tb_sample_checker.sv
+++ b/tb/vrs_tb_sample_checker.sv
@@ -13,6 +13,7 @@
   localparam logic [7:0] KIND_SAMPLE = 8'h01;
   localparam logic [7:0] KIND_RAY_END = 8'h02;
   localparam logic [7:0] KIND_BATCH_END = 8'h03;
+  localparam int OVERFLOW_BIT = 9 + 3;
 
   // SETTINGS
   bit armed;                  // outputs are judged once the first reset has acted
@@ -201,6 +202,12 @@
 
     if (silence) fail($sformatf("word %h while the block should be holding", word));
     if (!have_batch && items.size() > 0) activate();
+
+    // A full ray queue, batch FIFO or skid buffer drops a word, so the flag is reported ahead of the losses.
+    if (end_of_batch && word[OVERFLOW_BIT] && !(have_batch && (!current_mask[OVERFLOW_BIT] || current_end[OVERFLOW_BIT])))
+      fail($sformatf("OVERFLOW: batch-end word %h (tag %h, brick tag %h) carries the overflow flag", word, word[7:0],
+                     word[24:17]));
+
     if (!have_batch) begin
       fail($sformatf("word %h (eob %0d) with no batch expected", word, end_of_batch));
       return;
