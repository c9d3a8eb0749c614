--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -195,7 +195,7 @@
                 f"     - 0x{summary['brick_tag']:02X}",
                 f"     - {summary['rays']}",
                 f"     - {summary['samples']}",
-                f"     - ``0x{summary['end_word']:05X}``",
+                f"     - ``0x{summary['end_word']:07X}``",
                 f"     - {flags}",
                 f"     - {note}",
             ]
@@ -513,7 +513,8 @@
 with one brick and gives exactly one sample batch-end word. Batches 1, 4, 8
 and 10 are empty, and the testbench is expected to send the brick of batch 1
 late. Batches 3 and 4 carry a ray tag that differs from their brick's tag, so
-their batch-end words carry ``tag_mismatch``. Batches 5 to 8 receive batch-end
+their batch-end words carry ``tag_mismatch``, and bits 24:17 of those words
+(the brick tag) differ from bits 7:0. Batches 5 to 8 receive batch-end
 words with nonzero upstream flag fields, which are passed on as
 ``ray_upstream`` or ``brick_upstream``. Batch 9 receives batch-end words whose
 bits above bit 16 are nonzero and whose flag fields are zero, and must raise
@@ -679,7 +680,9 @@
 The kinds in ``expect.hex`` are 0x01 for a sample, 0x02 for a ray end and
 0x03 for a batch end. A sample payload is bits 51:0 of the sample word with
 bit 52 (S) set. A ray-end payload is the ray ID in bits 7:0. A batch-end
-payload is the whole 64-bit sample batch-end word. The lines are grouped by
+payload is the whole 64-bit sample batch-end word, which holds the ray batch
+tag in bits 7:0, the parity in bit 8, the flags in bits 16:9 and the tag of
+the brick that the batch marched on in bits 24:17. The lines are grouped by
 batch in batch order. Within a batch they run ray by ray in descriptor order,
 each ray's samples in step order followed by its ray end, and then the
 batch-end line. Since the order across rays on the sample link is free, the
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -287,6 +287,11 @@
     assert model.batch_end_word(0x5A, 1, 0x14) == 0x295A
 
 
+def test_sample_end_word():
+    assert model.sample_end_word(0x5A, 0xC3, 1, 0x14) == 0x186_295A
+    assert model.sample_end_word(0x00, 0xFF, 0, 0) == 0x1FE_0000
+
+
 def test_parity_ignores_merging():
     sample = model.sample_payload((3, -5, 17, 99), 1234, 0x42)
     end = model.ray_end_bits(0x99)
@@ -327,7 +332,38 @@
     kinds = [kind for kind, _ in expected]
     assert kinds == [model.KIND_SAMPLE, model.KIND_SAMPLE, model.KIND_RAY_END, model.KIND_BATCH_END,
                      model.KIND_BATCH_END]
-    assert expected[-1][1] == model.batch_end_word(0x32, 0, 0)
+    assert expected[-1][1] == model.sample_end_word(0x32, 0x32, 0, 0)
+
+
+# Brick tags with an odd number of ones would upset the parity if they were counted in it.
+@pytest.mark.parametrize("ctrl, flags", [
+    (model.CTRL_ENABLE, 0),
+    (model.CTRL_RESET, 1 << model.FLAG_TAG_MISMATCH),
+])
+def test_brick_tag_field(ctrl, flags):
+    ray = Ray((q12(4.5), q12(4.5), q12(2.5)), (0, 0, 0), 0, 1, 7)
+    rays = gen_cases.ray_words([ray], 0x3A) + gen_cases.ray_words([], 0x5C)
+    bricks = gen_cases.brick_words(FULL, [0] * 512, 0xC4) + gen_cases.brick_words(FULL, [0] * 512, 0x3B)
+    expected, summaries = model.run_batches(rays, bricks, ctrl)
+    ends = [payload for kind, payload in expected if kind == model.KIND_BATCH_END]
+    assert [model.field(word, 17, 8) for word in ends] == [0xC4, 0x3B]
+    assert [model.field(word, 0, 8) for word in ends] == [0x3A, 0x5C]
+    assert [model.field(word, 9, 8) for word in ends] == [flags, flags]
+    assert [word >> 25 for word in ends] == [0, 0]
+
+    batch_parity = 0
+    for kind, payload in expected[:-2]:
+        batch_parity ^= model.parity(payload if kind == model.KIND_SAMPLE else model.ray_end_bits(payload))
+    assert [model.field(word, 8, 1) for word in ends] == [batch_parity, 0]
+    assert [summary["brick_tag"] for summary in summaries] == [0xC4, 0x3B]
+
+
+def test_brick_tag_bits_walk():
+    for bit in range(8):
+        for tag in (1 << bit, 0xFF ^ 1 << bit):
+            expected, _ = model.run_batches(gen_cases.ray_words([], 0x00),
+                                            gen_cases.brick_words(FULL, [0] * 512, tag), model.CTRL_ENABLE)
+            assert expected == [(model.KIND_BATCH_END, tag << 17)]
 
 
 # GENERATED CASES
@@ -347,6 +383,22 @@
         assert filecmp.cmp(tmp_path / "first" / name, tmp_path / "second" / name, shallow=False), name
 
 
+def test_cases_cover_brick_tag_bits():
+    seen = {0: 0, 1: 0}
+    differing = 0
+    for path in sorted(CASES.glob("*/expect.hex")):
+        for line in path.read_text().split():
+            value = int(line, 16)
+            if value >> 64 != model.KIND_BATCH_END:
+                continue
+            brick_tag = model.field(value, 17, 8)
+            seen[1] |= brick_tag
+            seen[0] |= ~brick_tag & 0xFF
+            differing += brick_tag != model.field(value, 0, 8)
+    assert seen == {0: 0xFF, 1: 0xFF}
+    assert differing >= 2
+
+
 def test_committed_cases_are_current(tmp_path):
     fresh = generate(tmp_path / "fresh")
     # Other test inputs share tests/cases, so only the generator's own folders and index are compared.
--- a/model/vrs_model.py
+++ b/model/vrs_model.py
@@ -288,6 +288,10 @@
     return (tag & 0xFF) | (parity_bit & 1) << 8 | (flags & 0xFF) << 9 | extra << 17
 
 
+def sample_end_word(tag, brick_tag, parity_bit, flags):
+    return batch_end_word(tag, parity_bit, flags, brick_tag & 0xFF)
+
+
 # LINK WORDS
 
 @dataclasses.dataclass(frozen=True)
@@ -437,7 +441,7 @@
             expected.append((KIND_RAY_END, ray.ray_id))
             running ^= parity(ray_end_bits(ray.ray_id))
 
-        end_word = batch_end_word(batch.tag, running, flags)
+        end_word = sample_end_word(batch.tag, brick.tag, running, flags)
         expected.append((KIND_BATCH_END, end_word))
         summaries.append({
             "tag": batch.tag,
--- a/tb/vrs_tb.sv
+++ b/tb/vrs_tb.sv
@@ -293,7 +293,7 @@
     string folder;
     int first;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco1/src/tests/cases/", name, "/"};
     for (int i = 0; i < 3; i++) case_counts[i] = 32'hffff_ffff;
     $readmemh({folder, "counts.hex"}, case_counts);
     if (case_counts[0] > RAY_LINES || case_counts[1] > BRICK_LINES || case_counts[2] > EXPECT_LINES
@@ -409,7 +409,12 @@
     brick_tx.push(1'b1, 1'b1, held_brick_end);
   endtask
 
-  // The brick tag enters only through the tag-mismatch flag, which is worked out again here.
+  function automatic logic [63:0] end_word(input logic [7:0] tag, input logic [7:0] brick_tag, input logic parity,
+                                          input logic [7:0] flags = 0);
+    return {39'd0, brick_tag, 1'b0, flags[6:0], parity, tag};
+  endfunction
+
+  // The brick tag sits at bits 24:17 and also decides the tag-mismatch flag, which is worked out again here.
   task automatic expect_case_batch(input int batch, input logic [7:0] ray_xor = 0, input logic [7:0] brick_xor = 0,
                                    input logic [7:0] flags = 0, input bit tag_check = 1);
     logic [63:0] word;
@@ -419,13 +424,15 @@
     word = case_expect[expect_last[batch]][63:0];
     mismatch = tag_check && ((case_ray_tag(batch) ^ ray_xor) != (case_brick_tag(batch) ^ brick_xor));
     word[7:0] ^= ray_xor;
+    word[24:17] ^= brick_xor;
     word[9 + TAG_MISMATCH] = mismatch;
     word[15:9] |= flags[6:0];
     smp_rx.expect_end(word, '1, 0);
   endtask
 
   // ray ends alone
-  task automatic expect_case_ray_ends(input int batch, input logic [7:0] tag, input logic [7:0] flags);
+  task automatic expect_case_ray_ends(input int batch, input logic [7:0] tag, input logic [7:0] brick_tag,
+                                      input logic [7:0] flags);
     logic parity;
     parity = 0;
     for (int i = expect_first[batch]; i < expect_last[batch]; i++)
@@ -433,7 +440,7 @@
         smp_rx.expect_item(KIND_RAY_END, {56'd0, case_expect[i][7:0]});
         parity ^= ~^case_expect[i][7:0];
       end
-    smp_rx.expect_end({47'd0, 1'b0, flags[6:0], parity, tag}, '1, 0);
+    smp_rx.expect_end(end_word(tag, brick_tag, parity, flags), '1, 0);
   endtask
 
   // The whole case also sends any bricks beyond its batches.
@@ -507,7 +514,7 @@
     ray_tx.push(1'b1, 1'b1, word);
   endtask
 
-  task automatic expect_trivial(input logic [7:0] tag, input logic [7:0] flags = 0,
+  task automatic expect_trivial(input logic [7:0] tag, input logic [7:0] brick_tag, input logic [7:0] flags = 0,
                                 input logic [7:0] dont_care = 0, input bit may_drop = 0);
     logic parity;
     parity = 0;
@@ -516,7 +523,7 @@
       parity ^= ~^trivial_ids[i];
     end
     // A loose batch checks its parity only against the words that arrived.
-    smp_rx.expect_end({47'd0, 1'b0, flags[6:0], parity, tag},
+    smp_rx.expect_end(end_word(tag, brick_tag, parity, flags),
                       ~(64'(dont_care) << 9) & (may_drop ? ~64'h100 : '1), may_drop);
   endtask
 
@@ -526,7 +533,7 @@
     send_trivial_rays(count, parity);
     send_ray_end(tag, parity);
     if (!early_brick) send_empty_brick(tag);
-    expect_trivial(tag);
+    expect_trivial(tag, tag);
   endtask
 
   // WAITING
@@ -599,8 +606,12 @@
     logic [31:0] data;
     reg_check(BATCHES, smp_rx.batch_ends, {what, ", BATCHES"});
     reg_check(ERRORS, {25'd0, smp_rx.flags_seen}, {what, ", ERRORS"});
-    if (smp_rx.batch_ends > 0 && brick_tags.size() >= smp_rx.batch_ends)
+    if (smp_rx.batch_ends > 0 && brick_tags.size() >= smp_rx.batch_ends) begin
+      if (smp_rx.last_end[24:17] !== brick_tags[smp_rx.batch_ends - 1])
+        fail($sformatf("%s: the last batch-end word carries brick tag %h, brick %0d was sent with %h", what,
+                       smp_rx.last_end[24:17], smp_rx.batch_ends - 1, brick_tags[smp_rx.batch_ends - 1]));
       reg_check(TAGS, {16'd0, brick_tags[smp_rx.batch_ends - 1], smp_rx.last_end[7:0]}, {what, ", TAGS"});
+    end
     reg_read(STATUS, data);
     if (data[11:8] != 0 || data[2:1] != 0 || data[31:12] != 0 || data[7:3] != 0)
       fail($sformatf("%s: STATUS reads %h with the links quiet", what, data));
@@ -938,11 +949,11 @@
 
     // EMPTY BATCHES NEXT TO A LATE BRICK
     send_ray_end(8'h33, 0);
-    smp_rx.expect_end({47'd0, 17'h33}, '1, 0);
+    smp_rx.expect_end(end_word(8'h33, 8'h33, 0), '1, 0);
     send_case_rays(0, 8'h34);
     expect_case_batch(0, 8'h34, 8'h34);
     send_ray_end(8'h35, 0);
-    smp_rx.expect_end({47'd0, 17'h35}, '1, 0);
+    smp_rx.expect_end(end_word(8'h35, 8'h35, 0), '1, 0);
     send_empty_brick(8'h33, 0, 1);
     while (!brick_tx.idle()) @(posedge clk);
     quiet_window("empty batch with a late brick", 300);
@@ -956,10 +967,10 @@
     while (!brick_tx.idle()) @(posedge clk);
     clocks(100);
     send_ray_end(8'h36, 0);
-    smp_rx.expect_end({47'd0, 17'h36}, '1, 0);
+    smp_rx.expect_end(end_word(8'h36, 8'h36, 0), '1, 0);
     send_ray_end(8'h37, 0);
     send_empty_brick(8'h38);
-    smp_rx.expect_end({47'd0, 8'h01 << TAG_MISMATCH, 9'h037}, '1, 0);
+    smp_rx.expect_end(end_word(8'h37, 8'h38, 0, 8'h01 << TAG_MISMATCH), '1, 0);
     drain("empty batches");
 
     // TAG MISMATCH AND TAG CHECK OFF
@@ -976,7 +987,10 @@
     end
     send_ray_end(8'h51, 0);
     send_empty_brick(8'h52);
-    smp_rx.expect_end({47'd0, 17'h51}, '1, 0);
+    smp_rx.expect_end(end_word(8'h51, 8'h52, 0), '1, 0);
+    send_ray_end(8'h5c, 0);
+    send_empty_brick(8'ha3);
+    smp_rx.expect_end(end_word(8'h5c, 8'ha3, 0), '1, 0);
     drain("tag check off");
     reg_write(CTRL, 32'h3);
 
@@ -1038,7 +1052,7 @@
     send_case_rays(clean, 8'h53);
     brick_tx.push(1'b1, 1'b1, {119'd0, 1'b0, case_brick_tag(clean) ^ 8'h53});
     brick_tags.push_back(case_brick_tag(clean) ^ 8'h53);
-    expect_case_ray_ends(clean, case_ray_tag(clean) ^ 8'h53, 8'h01 << FRAMING);
+    expect_case_ray_ends(clean, case_ray_tag(clean) ^ 8'h53, case_brick_tag(clean) ^ 8'h53, 8'h01 << FRAMING);
     send_case_rays(clean, 8'h54);
     send_case_brick(clean, 8'h54);
     expect_case_batch(clean, 8'h54, 8'h54);
@@ -1055,7 +1069,7 @@
     clocks(20);
     send_empty_brick(8'h0b);
     send_ray_end(8'h0b, parity);
-    expect_trivial(8'h0b, 8'h01 << OVERFLOW, 8'h01 << RAY_PARITY, 1);
+    expect_trivial(8'h0b, 8'h0b, 8'h01 << OVERFLOW, 8'h01 << RAY_PARITY, 1);
     drain("ray overflow");
     if (!smp_rx.last_end[9 + OVERFLOW]) fail("the ray overflow was not flagged");
 
@@ -1076,10 +1090,10 @@
     brick_tags.push_back(8'h0d);
     send_trivial_rays(10, parity);
     send_ray_end(8'h0c, parity);
-    expect_trivial(8'h0c);
+    expect_trivial(8'h0c, 8'h0c);
     send_trivial_rays(12, parity);
     send_ray_end(8'h0d, parity);
-    expect_trivial(8'h0d, 8'h01 << OVERFLOW, (8'h01 << BRICK_PARITY) | (8'h01 << FRAMING));
+    expect_trivial(8'h0d, 8'h0d, 8'h01 << OVERFLOW, (8'h01 << BRICK_PARITY) | (8'h01 << FRAMING));
     drain("brick overflow");
     if (!smp_rx.last_end[9 + OVERFLOW]) fail("the brick overflow was not flagged");
     reg_read(ERRORS, data);
@@ -1226,7 +1240,7 @@
     check_irq(0, "IRQ_STATUS cleared");
     send_ray_end(8'h21, 0);
     send_empty_brick(8'h21);
-    smp_rx.expect_end({47'd0, 17'h21}, '1, 0);
+    smp_rx.expect_end(end_word(8'h21, 8'h21, 0), '1, 0);
     drain("empty batch");
     check_irq(1, "second batch done");
     reg_write(IRQ_MASK, 0);
--- a/tb/vrs_tb_sample_checker.sv
+++ b/tb/vrs_tb_sample_checker.sv
@@ -208,9 +208,12 @@
     words_seen++;
 
     if (end_of_batch) begin
-      if (word[63:16] != '0) fail($sformatf("batch-end word %h has bits set above the flags", word));
+      if (word[63:25] != '0) fail($sformatf("batch-end word %h has bits set above the brick tag", word));
+      if (word[16]) fail($sformatf("batch-end word %h has the reserved flag 7 set", word));
       if (word[8] !== parity)
         fail($sformatf("batch-end parity %0d, the words of the batch give %0d", word[8], parity));
+      if ((word[24:17] & current_mask[24:17]) !== (current_end[24:17] & current_mask[24:17]))
+        fail($sformatf("batch-end word %h carries brick tag %h, expected %h", word, word[24:17], current_end[24:17]));
       if ((word & current_mask) !== (current_end & current_mask))
         fail($sformatf("batch-end word %h, expected %h under mask %h", word, current_end, current_mask));
       if (!current_loose && open_rays != 0)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -32,7 +32,9 @@
 The kinds in ``expect.hex`` are 0x01 for a sample, 0x02 for a ray end and
 0x03 for a batch end. A sample payload is bits 51:0 of the sample word with
 bit 52 (S) set. A ray-end payload is the ray ID in bits 7:0. A batch-end
-payload is the whole 64-bit sample batch-end word. The lines are grouped by
+payload is the whole 64-bit sample batch-end word, which holds the ray batch
+tag in bits 7:0, the parity in bit 8, the flags in bits 16:9 and the tag of
+the brick that the batch marched on in bits 24:17. The lines are grouped by
 batch in batch order. Within a batch they run ray by ray in descriptor order,
 each ray's samples in step order followed by its ray end, and then the
 batch-end line. Since the order across rays on the sample link is free, the
--- a/tests/cases/batches/README.rst
+++ b/tests/cases/batches/README.rst
@@ -5,7 +5,8 @@
 with one brick and gives exactly one sample batch-end word. Batches 1, 4, 8
 and 10 are empty, and the testbench is expected to send the brick of batch 1
 late. Batches 3 and 4 carry a ray tag that differs from their brick's tag, so
-their batch-end words carry ``tag_mismatch``. Batches 5 to 8 receive batch-end
+their batch-end words carry ``tag_mismatch``, and bits 24:17 of those words
+(the brick tag) differ from bits 7:0. Batches 5 to 8 receive batch-end
 words with nonzero upstream flag fields, which are passed on as
 ``ray_upstream`` or ``brick_upstream``. Batch 9 receives batch-end words whose
 bits above bit 16 are nonzero and whose flag fields are zero, and must raise
@@ -27,7 +28,7 @@
      - 0x20
      - 5
      - 4
-     - ``0x00120``
+     - ``0x0400120``
      - none
      - short batch
    * - 1
@@ -35,7 +36,7 @@
      - 0x21
      - 0
      - 0
-     - ``0x00021``
+     - ``0x0420021``
      - none
      - empty, late brick
    * - 2
@@ -43,7 +44,7 @@
      - 0x22
      - 1
      - 6
-     - ``0x00122``
+     - ``0x0440122``
      - none
      - one ray
    * - 3
@@ -51,7 +52,7 @@
      - 0x3C
      - 2
      - 25
-     - ``0x00933``
+     - ``0x0780933``
      - ``tag_mismatch``
      - tag mismatch
    * - 4
@@ -59,7 +60,7 @@
      - 0x45
      - 0
      - 0
-     - ``0x00844``
+     - ``0x08A0844``
      - ``tag_mismatch``
      - empty, tag mismatch
    * - 5
@@ -67,7 +68,7 @@
      - 0x25
      - 3
      - 23
-     - ``0x04025``
+     - ``0x04A4025``
      - ``ray_upstream``
      - ray batch-end flag 0 set upstream
    * - 6
@@ -75,7 +76,7 @@
      - 0x26
      - 2
      - 17
-     - ``0x08026``
+     - ``0x04C8026``
      - ``brick_upstream``
      - brick batch-end flag 7 set upstream
    * - 7
@@ -83,7 +84,7 @@
      - 0x27
      - 4
      - 3
-     - ``0x0C027``
+     - ``0x04EC027``
      - ``ray_upstream``, ``brick_upstream``
      - both batch-end words carry flags
    * - 8
@@ -91,7 +92,7 @@
      - 0x28
      - 0
      - 0
-     - ``0x04028``
+     - ``0x0504028``
      - ``ray_upstream``
      - empty, ray batch-end flag 6 set upstream
    * - 9
@@ -99,7 +100,7 @@
      - 0x29
      - 2
      - 9
-     - ``0x00129``
+     - ``0x0520129``
      - none
      - nonzero bits above bit 16 only
    * - 10
@@ -107,7 +108,7 @@
      - 0x2A
      - 0
      - 0
-     - ``0x0002A``
+     - ``0x054002A``
      - none
      - empty
    * - 11
@@ -115,7 +116,7 @@
      - 0x2B
      - 6
      - 26
-     - ``0x0002B``
+     - ``0x056002B``
      - none
      - short batch
 
--- a/tests/cases/batches/expect.hex
+++ b/tests/cases/batches/expect.hex
@@ -7,8 +7,8 @@
 020000000000000095
 020000000000000013
 020000000000000098
-030000000000000120
-030000000000000021
+030000000000400120
+030000000000420021
 010016200000002da7
 0100162001f5392dd7
 0100162002cf471ed1
@@ -16,7 +16,7 @@
 0100162004ca18001c
 0100162005af100dfe
 020000000000000062
-030000000000000122
+030000000000440122
 01001d200e08e2ce00
 01001d200f00c7cf0d
 01001d2010f2b1db10
@@ -44,8 +44,8 @@
 010017400f33dcccca
 010017401028e0d0d5
 020000000000000074
-030000000000000933
-030000000000000844
+030000000000780933
+0300000000008a0844
 01001ec0012f48f1de
 01001ec00257eef7d3
 01001ec0033a9c05bd
@@ -72,7 +72,7 @@
 01001630062e22df0d
 01001630073237d536
 020000000000000063
-030000000000004025
+0300000000004a4025
 0100198000d10e0f0c
 0100198001f2be0643
 0100198002e30339fb
@@ -92,7 +92,7 @@
 01001ed0080f0fc819
 01001ed0093300b01f
 0200000000000000ed
-030000000000008026
+0300000000004c8026
 010014c0000ac2de1f
 02000000000000004c
 010013e002ff3e1c05
@@ -100,8 +100,8 @@
 02000000000000003e
 020000000000000011
 02000000000000001f
-03000000000000c027
-030000000000004028
+0300000000004ec027
+030000000000504028
 01001aa0000fcefd37
 01001aa00107bfe9ee
 01001aa00248940c04
@@ -113,8 +113,8 @@
 010012d005edf408d8
 010012d006f022d5f8
 02000000000000002d
-030000000000000129
-03000000000000002a
+030000000000520129
+03000000000054002a
 0100119000f5eb4549
 0100119001fde0584e
 0100119002fff3421e
@@ -147,4 +147,4 @@
 010010401acc07e836
 020000000000000004
 02000000000000004c
-03000000000000002b
+03000000000056002b
--- a/tests/cases/edges/README.rst
+++ b/tests/cases/edges/README.rst
@@ -52,7 +52,7 @@
      - 0xE0
      - 22
      - 383
-     - ``0x001E0``
+     - ``0x1C001E0``
      - none
      - high faces, their edges and the corner (15, 15, 7), four reversed ranges
    * - 1
@@ -60,7 +60,7 @@
      - 0xE1
      - 57
      - 673
-     - ``0x000E1``
+     - ``0x1C200E1``
      - none
      - exact and near-exact coarse crossings, exit-axis ties, four reversed ranges
    * - 2
@@ -68,7 +68,7 @@
      - 0xE2
      - 30
      - 5873
-     - ``0x001E2``
+     - ``0x1C401E2``
      - none
      - extreme and zero directions, step ranges, start outside the grid, steps 0 to 4095, four reversed ranges
    * - 3
@@ -76,7 +76,7 @@
      - 0xE3
      - 12
      - 99
-     - ``0x000E3``
+     - ``0x1C600E3``
      - none
      - rays leaving through each of the six faces, four reversed ranges
    * - 4
@@ -84,7 +84,7 @@
      - 0xE4
      - 8
      - 13
-     - ``0x000E4``
+     - ``0x1C800E4``
      - none
      - last occupied cell followed by 17 empty cells, four reversed ranges
    * - 5
@@ -92,7 +92,7 @@
      - 0xE5
      - 68
      - 422
-     - ``0x001E5``
+     - ``0x1CA01E5``
      - none
      - 82 occupied cells passed between two steps, four reversed ranges
 
--- a/tests/cases/edges/expect.hex
+++ b/tests/cases/edges/expect.hex
@@ -403,7 +403,7 @@
 0200000000000000c8
 020000000000000077
 02000000000000000f
-0300000000000001e0
+030000000001c001e0
 02000000000000003d
 010012c000edd02326
 010012c001d6cf2300
@@ -1134,7 +1134,7 @@
 020000000000000009
 020000000000000020
 020000000000000085
-0300000000000000e1
+030000000001c200e1
 020000000000000004
 0100117000fbd8e123
 0100117001fced33a3
@@ -7038,7 +7038,7 @@
 020000000000000065
 0200000000000000b3
 020000000000000078
-0300000000000001e2
+030000000001c401e2
 020000000000000040
 01001d300320fdd9f4
 01001d300408d1e819
@@ -7150,7 +7150,7 @@
 0200000000000000cd
 020000000000000097
 0200000000000000ed
-0300000000000000e3
+030000000001c600e3
 0200000000000000e5
 01001a3000dd1b04e6
 01001a3001cb5d14ab
@@ -7172,7 +7172,7 @@
 02000000000000006a
 0200000000000000ca
 0200000000000000a1
-0300000000000000e4
+030000000001c800e4
 0200000000000000d5
 01001a3000f114e1d2
 01001a30040009492a
@@ -7663,4 +7663,4 @@
 0200000000000000b0
 0200000000000000e8
 02000000000000004a
-0300000000000001e5
+030000000001ca01e5
--- a/tests/cases/empty_hold/README.rst
+++ b/tests/cases/empty_hold/README.rst
@@ -24,7 +24,7 @@
      - 0x60
      - 256
      - 0
-     - ``0x00060``
+     - ``0x0C00060``
      - none
      - all cells empty
    * - 1
@@ -32,7 +32,7 @@
      - 0x61
      - 144
      - 0
-     - ``0x00061``
+     - ``0x0C20061``
      - none
      - all cells empty
 
--- a/tests/cases/empty_hold/expect.hex
+++ b/tests/cases/empty_hold/expect.hex
@@ -254,7 +254,7 @@
 02000000000000002a
 02000000000000007e
 0200000000000000a7
-030000000000000060
+030000000000c00060
 020000000000000004
 02000000000000009d
 020000000000000031
@@ -399,4 +399,4 @@
 02000000000000009c
 020000000000000000
 020000000000000005
-030000000000000061
+030000000000c20061
--- a/tests/cases/errors/README.rst
+++ b/tests/cases/errors/README.rst
@@ -52,7 +52,7 @@
      - 0x40
      - 12
      - 97
-     - ``0x00040``
+     - ``0x0800040``
      - none
      - clean
    * - 1
@@ -60,7 +60,7 @@
      - 0x41
      - 10
      - 17
-     - ``0x00241``
+     - ``0x0820241``
      - ``ray_parity``
      - ray batch parity inverted
    * - 2
@@ -68,7 +68,7 @@
      - 0x42
      - 10
      - 28
-     - ``0x00442``
+     - ``0x0840442``
      - ``brick_parity``
      - brick parity inverted
    * - 3
@@ -76,7 +76,7 @@
      - 0x43
      - 12
      - 71
-     - ``0x02043``
+     - ``0x0862043``
      - ``framing``
      - descriptor 7 with eop = 0
    * - 4
@@ -84,7 +84,7 @@
      - 0x44
      - 8
      - 24
-     - ``0x02044``
+     - ``0x0882044``
      - ``framing``
      - descriptor 3 with eob = 1, eop = 0
    * - 5
@@ -92,7 +92,7 @@
      - 0x45
      - 16
      - 66
-     - ``0x02045``
+     - ``0x08A2045``
      - ``framing``
      - brick eop on word 300
    * - 6
@@ -100,7 +100,7 @@
      - 0x46
      - 12
      - 61
-     - ``0x02046``
+     - ``0x08C2046``
      - ``framing``
      - no eop on brick word 513, two extra words
    * - 7
@@ -108,7 +108,7 @@
      - 0x47
      - 12
      - 34
-     - ``0x02047``
+     - ``0x08E2047``
      - ``framing``
      - batch-end word after brick word 0
    * - 8
@@ -116,7 +116,7 @@
      - 0x48
      - 12
      - 60
-     - ``0x00148``
+     - ``0x0900148``
      - none
      - clean
 
--- a/tests/cases/errors/expect.hex
+++ b/tests/cases/errors/expect.hex
@@ -107,7 +107,7 @@
 010019100ecd2743ed
 0100191010453cf625
 020000000000000091
-030000000000000040
+030000000000800040
 010013c0002507d9cd
 010013c0011827e5ef
 010013c002fe04dffc
@@ -135,7 +135,7 @@
 0100158001fbf4f313
 020000000000000058
 020000000000000068
-030000000000000241
+030000000000820241
 0100166011ad1c0ba6
 020000000000000066
 02000000000000003a
@@ -174,7 +174,7 @@
 010018300b1d1022c9
 010018300cf902f63b
 020000000000000083
-030000000000000442
+030000000000840442
 010011b0001e24f9f2
 010011b001c628caea
 010011b002cb41e3e9
@@ -258,7 +258,7 @@
 01001d7004f5bb2802
 01001d700c38f3f9a7
 0200000000000000d7
-030000000000002043
+030000000000862043
 0200000000000000c1
 0100154000182dc8f1
 01001540011d22c0f2
@@ -291,7 +291,7 @@
 0200000000000000a0
 02000000000000009a
 020000000000000070
-030000000000002044
+030000000000882044
 0200000000000000c7
 01001df000beee33f4
 01001df001c3b45ca1
@@ -374,7 +374,7 @@
 01001af002e215ba06
 01001af003e924b3fd
 0200000000000000af
-030000000000002045
+0300000000008a2045
 01001b900007dadae3
 01001b900114cb08e1
 0200000000000000b9
@@ -448,7 +448,7 @@
 010014b00145040132
 010014b00238e3ce05
 02000000000000004b
-030000000000002046
+0300000000008c2046
 020000000000000048
 020000000000000051
 01001b2003bbdd131e
@@ -495,7 +495,7 @@
 010013a0021e2006ef
 02000000000000003a
 020000000000000053
-030000000000002047
+0300000000008e2047
 01001df0021a4230f6
 01001df003c502f00d
 0200000000000000df
@@ -568,4 +568,4 @@
 01001e3008e344d709
 0200000000000000e3
 02000000000000007e
-030000000000000148
+030000000000900148
--- a/tests/cases/workload/README.rst
+++ b/tests/cases/workload/README.rst
@@ -28,7 +28,7 @@
      - 0x10
      - 256
      - 843
-     - ``0x00110``
+     - ``0x0200110``
      - none
      - 76 occupied cells
    * - 1
@@ -36,7 +36,7 @@
      - 0x11
      - 256
      - 845
-     - ``0x00111``
+     - ``0x0220111``
      - none
      - 73 occupied cells
    * - 2
@@ -44,7 +44,7 @@
      - 0x12
      - 256
      - 832
-     - ``0x00112``
+     - ``0x0240112``
      - none
      - 70 occupied cells
    * - 3
@@ -52,7 +52,7 @@
      - 0x13
      - 256
      - 894
-     - ``0x00113``
+     - ``0x0260113``
      - none
      - 77 occupied cells
    * - 4
@@ -60,7 +60,7 @@
      - 0x14
      - 256
      - 906
-     - ``0x00014``
+     - ``0x0280014``
      - none
      - 74 occupied cells
    * - 5
@@ -68,7 +68,7 @@
      - 0x15
      - 256
      - 781
-     - ``0x00015``
+     - ``0x02A0015``
      - none
      - 80 occupied cells
    * - 6
@@ -76,7 +76,7 @@
      - 0x16
      - 256
      - 845
-     - ``0x00116``
+     - ``0x02C0116``
      - none
      - 78 occupied cells
    * - 7
@@ -84,7 +84,7 @@
      - 0x17
      - 256
      - 788
-     - ``0x00017``
+     - ``0x02E0017``
      - none
      - 72 occupied cells
    * - 8
@@ -92,7 +92,7 @@
      - 0x18
      - 256
      - 858
-     - ``0x00118``
+     - ``0x0300118``
      - none
      - 81 occupied cells
    * - 9
@@ -100,7 +100,7 @@
      - 0x19
      - 256
      - 948
-     - ``0x00019``
+     - ``0x0320019``
      - none
      - 81 occupied cells
    * - 10
@@ -108,7 +108,7 @@
      - 0x1A
      - 256
      - 934
-     - ``0x0011A``
+     - ``0x034011A``
      - none
      - 81 occupied cells
    * - 11
@@ -116,7 +116,7 @@
      - 0x1B
      - 256
      - 1041
-     - ``0x0011B``
+     - ``0x036011B``
      - none
      - 84 occupied cells
 
--- a/tests/cases/workload/expect.hex
+++ b/tests/cases/workload/expect.hex
@@ -1097,7 +1097,7 @@
 010015a004c109d8ea
 02000000000000005a
 0200000000000000f2
-030000000000000110
+030000000000200110
 02000000000000009c
 01001ef0002902d4ce
 01001ef00129ffeafb
@@ -2199,7 +2199,7 @@
 02000000000000005d
 0200000000000000bd
 02000000000000004e
-030000000000000111
+030000000000220111
 020000000000000070
 02000000000000001d
 0200000000000000fe
@@ -3288,7 +3288,7 @@
 01001580073f0308ce
 010015800805ba4cc7
 020000000000000058
-030000000000000112
+030000000000240112
 020000000000000032
 010012e0010404b61e
 02000000000000002e
@@ -4439,7 +4439,7 @@
 010013c005c32f2248
 010013c006bf3d1648
 02000000000000003c
-030000000000000113
+030000000000260113
 0200000000000000c7
 01001d5002cb99ec1e
 01001d5009e8c629c1
@@ -5602,7 +5602,7 @@
 02000000000000004e
 0200000000000000fa
 020000000000000077
-030000000000000014
+030000000000280014
 01001c8006f207e3f4
 01001c8007fa13e1eb
 01001c8008ff1cdee1
@@ -6640,7 +6640,7 @@
 01001d2003063f04e0
 01001d2004de3b1ec9
 0200000000000000d2
-030000000000000015
+0300000000002a0015
 0100125003c9e2f5ef
 0100125004ddb6fdf4
 0100125005ec871fea
@@ -7742,7 +7742,7 @@
 01001db004fffb1e08
 01001db00520331327
 0200000000000000db
-030000000000000116
+0300000000002c0116
 020000000000000076
 0200000000000000c5
 020000000000000074
@@ -8787,7 +8787,7 @@
 01001ba01a3fd81af4
 01001ba01b10f826fd
 0200000000000000ba
-030000000000000017
+0300000000002e0017
 020000000000000019
 0200000000000000e3
 01001400001742a703
@@ -9902,7 +9902,7 @@
 0200000000000000b4
 010010a000bceae4f4
 02000000000000000a
-030000000000000118
+030000000000300118
 02000000000000004f
 0100144000f716bd12
 01001440012159b7d5
@@ -11107,7 +11107,7 @@
 02000000000000003c
 020000000000000027
 020000000000000072
-030000000000000019
+030000000000320019
 01001cb000e824bb12
 01001cb001f412ac37
 01001cb0020ef8d12b
@@ -12298,7 +12298,7 @@
 01001600013a4d0f28
 020000000000000060
 02000000000000001f
-03000000000000011a
+03000000000034011a
 0200000000000000f6
 01001f7000c8e63d06
 01001f7001c013f418
@@ -13596,4 +13596,4 @@
 01001fb00635b8b71b
 0200000000000000fb
 020000000000000071
-03000000000000011b
+03000000000036011b
