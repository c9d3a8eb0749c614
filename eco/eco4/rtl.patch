--- a/rtl/vrs_brick_rx.sv
+++ b/rtl/vrs_brick_rx.sv
@@ -35,6 +35,8 @@
   logic [127:0] in_data;
   logic         in_eop;
   logic         in_eob;
+  logic         in_end;
+  logic         in_stray;
   logic         in_clk;
   logic         in_push;
   logic         in_stuck;
@@ -66,6 +68,12 @@
     in_eob  <= brick_eob;
   end
 
+  // BATCH END
+  // Only a word with eop and eob both set ends a batch. A word with eob and
+  // without eop is a packet word that raises the framing flag.
+  assign in_end = in_eob && in_eop;
+  assign in_stray = in_eob && !in_eop;
+
   // PARITY AND OVERFLOW PER BATCH
   // Both are settled as words enter the skid buffer and ride to the loader
   // in the batch-end entry. A word dropped while a batch-end word waits in
@@ -83,7 +91,7 @@
       overflow_acc  <= 1'b0;
       overflow_next <= 1'b0;
     end else begin
-      if (in_push && in_eob) begin
+      if (in_push && in_end) begin
         parity_acc    <= 1'b0;
         overflow_acc  <= overflow_next;
         overflow_next <= 1'b0;
@@ -91,10 +99,10 @@
         if (in_push) begin
           parity_acc <= parity_acc ^ (^in_data);
         end
-        if (overflow && in_eob) begin
+        if (overflow && in_end) begin
           overflow_next <= 1'b1;
         end
-        if (overflow && !in_eob) begin
+        if (overflow && !in_end) begin
           overflow_acc <= 1'b1;
         end
       end
@@ -102,31 +110,32 @@
   end
 
   // SKID BUFFER
-  // An entry holds {overflow, parity error, eob, eop, data}. The two flags
-  // are only read in a batch-end entry.
+  // An entry holds {overflow, parity error, stray eob, batch end, eop, data}.
+  // The first two flags are only read in a batch-end entry.
   logic         pop;
-  logic [131:0] head;
+  logic [132:0] head;
   logic         head_overflow;
   logic         head_parity_error;
-  logic         head_eob;
+  logic         head_stray;
+  logic         head_end;
   logic         head_eop;
   logic [127:0] head_data;
 
   vrs_word_fifo #(
-    .WIDTH (132),
+    .WIDTH (133),
     .DEPTH (SKID_DEPTH)
   ) u_skid (
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .push      (in_push),
-    .push_data ({overflow_acc, in_parity_error, in_eob, in_eop, in_data}),
+    .push_data ({overflow_acc, in_parity_error, in_stray, in_end, in_eop, in_data}),
     .pop       (pop),
     .head      (head),
     .count     (skid_count)
   );
 
-  assign {head_overflow, head_parity_error, head_eob, head_eop, head_data} = head;
+  assign {head_overflow, head_parity_error, head_stray, head_end, head_eop, head_data} = head;
 
   // LOADER
   // Words leave the skid buffer one a cycle while no brick is resident.
@@ -161,14 +170,14 @@
     end
   end
 
-  assign store_word = pop && !head_eob && !closed;
+  assign store_word = pop && !head_end && !closed;
   assign occ_word = store_word && (occ_count != 2'd2);
   assign voxel_word = store_word && (occ_count == 2'd2);
   assign last_voxel = (voxel_count == 9'd511);
   assign early_end = store_word && head_eop && !(voxel_word && last_voxel);
   assign late_word = voxel_word && last_voxel && !head_eop;
-  assign end_framing = pop && head_eob && (!closed || !head_eop);
-  assign upstream = pop && head_eob && (head_data[16:9] != 8'd0);
+  assign end_framing = pop && head_end && !closed;
+  assign upstream = pop && head_end && (head_data[16:9] != 8'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -176,7 +185,7 @@
       closed      <= 1'b0;
       occ_count   <= 2'd0;
       voxel_count <= 9'd0;
-    end else if (pop && head_eob) begin
+    end else if (pop && head_end) begin
       resident    <= 1'b1;
       closed      <= 1'b0;
       occ_count   <= 2'd0;
@@ -203,10 +212,10 @@
   logic [6:0] flag_acc;
 
   assign raised[0] = 1'b0;
-  assign raised[1] = pop && head_eob && head_parity_error;
+  assign raised[1] = pop && head_end && head_parity_error;
   assign raised[2] = 1'b0;
-  assign raised[3] = pop && head_eob && head_overflow;
-  assign raised[4] = early_end || late_word || end_framing || (pop && !head_eob && closed);
+  assign raised[3] = pop && head_end && head_overflow;
+  assign raised[4] = early_end || late_word || end_framing || (pop && !head_end && (closed || head_stray));
   assign raised[5] = 1'b0;
   assign raised[6] = upstream;
 
@@ -215,7 +224,7 @@
       flag_acc    <= 7'd0;
       brick_flags <= 7'd0;
       brick_tag   <= 8'd0;
-    end else if (pop && head_eob) begin
+    end else if (pop && head_end) begin
       flag_acc    <= 7'd0;
       brick_flags <= flag_acc | raised;
       brick_tag   <= head_data[7:0];
@@ -239,7 +248,7 @@
     if (!rst_n) begin
       brick_loading <= 1'b0;
     end else if (pop) begin
-      brick_loading <= !head_eob;
+      brick_loading <= !head_end;
     end
   end
 
@@ -257,8 +266,8 @@
       occ_we  <= 2'b00;
     end else begin
       bank_we <= voxel_word;
-      occ_we[0] <= (occ_word && occ_count == 2'd0) || (pop && head_eob && occ_count == 2'd0);
-      occ_we[1] <= (occ_word && occ_count == 2'd1) || (pop && head_eob && occ_count != 2'd2);
+      occ_we[0] <= (occ_word && occ_count == 2'd0) || (pop && head_end && occ_count == 2'd0);
+      occ_we[1] <= (occ_word && occ_count == 2'd1) || (pop && head_end && occ_count != 2'd2);
     end
   end
 
@@ -277,7 +286,7 @@
   );
 
   always_ff @(posedge data_clk) begin
-    write_data_q <= head_eob ? 128'd0 : head_data;
+    write_data_q <= head_end ? 128'd0 : head_data;
   end
 
   assign bank_wdata = write_data_q;
