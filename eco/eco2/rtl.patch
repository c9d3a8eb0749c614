--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -167,7 +167,9 @@
 
 - The sender may drive ``valid`` in at most four cycles of any run of cycles
   in which it sees ``ready`` low, counted from the first cycle of the run.
-  After those four words it waits until ``ready`` is high again.
+  After those four words it waits until ``ready`` is high again. From
+  release 1.4 the block takes up to six such words at its pins on the ray
+  and brick links (see Flow control levels).
 - ``eop`` closes a packet. A batch-end word is a one-word packet with
   ``eop`` and ``eob`` both set.
 - A batch-end word carries the batch tag, a parity bit and error flags, laid
@@ -376,10 +378,50 @@
 Flow control levels
 -------------------
 
-Each ready register looks at the words held behind the port in the
-previous cycle. Counting the word that may arrive while ``ready`` is still
-high, the word already in the input register and the four words of the
-reaction, a level of L leaves L + 6 words of room.
+From release 1.4 the chip puts one register stage each way on the ray and
+brick links: on ``ray_ready`` and ``brick_ready`` going north, and on
+``valid``, data, ``eop`` and ``eob`` coming south. A sender that keeps the
+four-word rule of Link protocol then sees a fall of ``ready`` one cycle
+late, and its words reach the block one cycle later still. At the block's
+pins it sends up to six words after ``ready`` falls: the four of its rule
+and the two that were on their way. The block leaves room for that
+six-word reaction on both links. A sender whose words reach the block
+with no loop delay sends at most four, which needs less room, and works
+with release 1.4 unchanged. Releases 1.0 to 1.3 leave room for four words
+only (levels 122, 2 and 3).
+
+Each ready register looks at the words held behind the port in cycle t
+and sets ``ready`` for cycle t + 1. In the worst case the words held in
+cycle t just meet the level L, no word leaves after cycle t, and the block
+still takes:
+
+- the word that arrives in cycle t, while ``ready`` is still high, which
+  is in the input register in cycle t + 1;
+- the word that arrives in cycle t + 1, the last cycle in which ``ready``
+  is high;
+- the six words of the reaction, in cycles t + 2 to t + 7.
+
+A level of L therefore leaves L + 8 words of room, and each level is the
+storage less eight:
+
+- Ray queue: the input register passes its word on to the queue, or drops
+  it when the queue is full, so the storage is the queue's 128 entries.
+  The level is 128 - 8 = 120 descriptors, counted in the queue and in the
+  input register.
+- Batch FIFO: eight places and no input-register place, so the level is
+  8 - 8 = 0 records. ``ray_ready`` rises only while no batch record is
+  held, in the FIFO or in the input register. A record leaves the FIFO
+  when its batch closes (see Batch order), and the next batch's rays can
+  then arrive while the next brick loads, which takes at least 514 cycles.
+- Brick skid buffer: eight entries, and the input register, which keeps
+  its word while the skid buffer is full, is the ninth place. The level is
+  9 - 8 = 1 word. A word that the loader takes from the skid buffer in
+  cycle t has left for the banks and cannot come back, so it is not
+  counted. The skid buffer has no bypass, so a stream that the loader
+  takes a word a cycle holds one word in the input register and one in
+  the skid buffer; with the loader's word left out it holds one, and
+  ``ready`` stays high. A level of 1 on the words held before the loader
+  takes one would drop ``ready`` in every such stream.
 
 .. list-table::
    :header-rows: 1
@@ -389,11 +431,12 @@
      - ``ready`` is high in cycle t + 1 when in cycle t
    * - ray
      - 128-entry ray queue and 8-entry batch FIFO
-     - descriptors held (input register and queue) are at most 122, and
-       batch records held (input register and FIFO) are at most 2
+     - descriptors held (input register and queue) are at most 120, and
+       no batch record is held (input register and FIFO)
    * - brick
      - 8-entry skid buffer
-     - words held (input register and skid buffer) are at most 3; the
+     - words held (input register and skid buffer), less the word that the
+       loader takes from the skid buffer in cycle t, are at most 1; the
        input register keeps its word while the skid buffer is full, which
        makes it the ninth place
    * - sample (ours)
--- a/rtl/vrs_brick_rx.sv
+++ b/rtl/vrs_brick_rx.sv
@@ -66,17 +66,6 @@
     in_eob  <= brick_eob;
   end
 
-  // READY
-  // Ready in cycle t + 1 when the input register and the skid buffer hold at
-  // most three words in cycle t.
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      brick_ready <= 1'b0;
-    end else begin
-      brick_ready <= ({3'd0, in_valid} + skid_count) <= 4'd3;
-    end
-  end
-
   // PARITY AND OVERFLOW PER BATCH
   // Both are settled as words enter the skid buffer and ride to the loader
   // in the batch-end entry. A word dropped while a batch-end word waits in
@@ -159,6 +148,19 @@
   logic [6:0] raised;
 
   assign pop = !resident && (skid_count != 4'd0);
+
+  // READY
+  // Ready in cycle t + 1 when the input register and the skid buffer hold at
+  // most one word in cycle t once this cycle's pop has left, so that a stream
+  // that the loader takes a word a cycle keeps ready high.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      brick_ready <= 1'b0;
+    end else begin
+      brick_ready <= ({3'd0, in_valid} + skid_count - {3'd0, pop}) <= 4'd1;
+    end
+  end
+
   assign store_word = pop && !head_eob && !closed;
   assign occ_word = store_word && (occ_count != 2'd2);
   assign voxel_word = store_word && (occ_count == 2'd2);
--- a/rtl/vrs_ray_rx.sv
+++ b/rtl/vrs_ray_rx.sv
@@ -26,8 +26,9 @@
 
   localparam int QUEUE_DEPTH = 128;
   localparam int FIFO_DEPTH = 8;
-  localparam int QUEUE_LEVEL = 122;
-  localparam int FIFO_LEVEL = 2;
+  // Levels for a sender that reacts in six words (Flow control levels)
+  localparam int QUEUE_LEVEL = 120;
+  localparam int FIFO_LEVEL = 0;
 
   // PORT REGISTER
   logic         in_valid;
@@ -145,7 +146,7 @@
 
   // READY
   // The level counts the word in the port register, so the word sent while
-  // ready is still high and the four words of the reaction find room.
+  // ready is still high and the six words of the reaction find room.
   logic [7:0] desc_held;
   logic [3:0] records_held;
   logic       ready_q;
