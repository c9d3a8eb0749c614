diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -664,3 +664,15 @@
 chain. ASAP7 scan flops have only an inverted output, so the value shifted
 out may be the complement of the value shifted in, depending on each chain's
 length; the chain list in the build gives the polarity of each chain.
+
+Power
+-----
+
+On the sustained workload (10,515 samples in 17,411 ``clk`` cycles at
+1.0 GHz) the block takes 51.2 mW at TT and 49.5 mW at SS. Of this, 40.0 mW
+is in the ten macros, including the 2 mW for each macro that the
+specification adds. Each macro clock is gated inside the block by the
+enable that the macro samples (specification, Macro clock gates), so an
+idle bank or register file draws only its leakage and that fixed share. The
+macro figures rest on the kit's typical-only macro views and are estimates.
+Nothing at the ports changes with the gates.
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -316,7 +316,41 @@
 Each macro sits behind an RTL wrapper (``vrs_regfile``, ``vrs_ram_bank``)
 with our own simulation model of the macro, because the kit's models have
 the wrong ports or an OR-ing write. The register files' write mask is tied
-high. The macro clocks are gated inside the macro by its enables.
+high. Each macro clock pin has a clock gate of its own (Macro clock gates).
+
+Macro clock gates
+-----------------
+
+The kit's macro views charge their clock-pin energy on every edge, whatever
+the enable, so an idle macro costs as much clock power as a busy one. We
+therefore gate each of the twelve macro clock pins. Each gate takes the
+registered enable that its macro samples on the same edge, so an edge
+reaches the macro exactly when the macro acts on it, and every access
+happens on the same cycle as before. Scan shift opens every gate through
+``scan_en``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Macro pin
+     - Gate
+     - Enable
+   * - bank ``clk``
+     - ``u_mem_gate``
+     - ``access_q`` (the bank's ``ce_in``)
+   * - register file ``rclk``
+     - ``u_read_gate``
+     - ``read_en_q`` (``ren_in``)
+   * - register file ``wclk``
+     - ``u_write_gate``
+     - ``write_en_q`` (``wen_in``)
+
+The gates sit behind the ``vrs_macro_clock_gate`` wrapper, which holds an
+``ICGx5_ASAP7_75t_L``. The ``ICGx1`` of ``vrs_clock_gate`` would give an
+edge of about 290 ps at SS into the 25 fF macro clock pin, beyond the 227 ps
+that the macro's tables cover; the ``ICGx5`` gives about 65 ps. The layout
+places each gate beside its pin. Each wrapper asserts that its macro clock
+passes every edge on which the macro samples its enable high.
 
 Clocks, resets and test
 -----------------------
@@ -344,9 +378,9 @@
   pipeline carries 2,510 and the lanes 2,336. Fifteen chains of 600 hold
   only 9,000, and the port count is fixed, so the chain limit is 700 (7 us
   of shift per pattern at 100 MHz).
-- Clock gates are ``ICGx*_ASAP7_75t_L`` behind the ``vrs_clock_gate``
-  wrapper, with the test enable on ``scan_en``. Register groups of 16 or
-  more flops with a shared load enable are gated.
+- Clock gates are ``ICGx*_ASAP7_75t_L`` behind the ``vrs_clock_gate`` and
+  ``vrs_macro_clock_gate`` wrappers, with the test enable on ``scan_en``.
+  Register groups of 16 or more flops with a shared load enable are gated.
 
 Unit interfaces
 ---------------
diff -ruN a/rtl/vrs_macro_clock_gate.sv b/rtl/vrs_macro_clock_gate.sv
--- a/rtl/vrs_macro_clock_gate.sv
+++ b/rtl/vrs_macro_clock_gate.sv
@@ -0,0 +1,18 @@
+// Clock gate of one macro clock pin. The design's own wrapper takes ICGx1, whose edge into the 25 fF
+// macro clock pin is about 290 ps at SS, beyond the 227 ps that the macro's Liberty tables cover; ICGx5
+// gives about 65 ps into the same load. The layout places it beside the macro's clock pin.
+module vrs_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gclk
+);
+
+  ICGx5_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gclk)
+  );
+
+endmodule
diff -ruN a/rtl/vrs_ram_bank.sv b/rtl/vrs_ram_bank.sv
--- a/rtl/vrs_ram_bank.sv
+++ b/rtl/vrs_ram_bank.sv
@@ -54,11 +54,23 @@
     write_data_q <= write_data;
   end
 
+  // MACRO CLOCK
+  // The macro acts on an edge only where it samples ce_in high, so its clock passes exactly those edges:
+  // the gate takes the same registered enable that the macro samples. Scan shift opens the gate.
+  logic mem_clk;
+
+  vrs_macro_clock_gate u_mem_gate (
+    .clk     (clk),
+    .enable  (access_q),
+    .scan_en (scan_en),
+    .gclk    (mem_clk)
+  );
+
   // MACRO
   logic [31:0] macro_data;
 
   fakeram7_256x32 u_mem (
-    .clk     (clk),
+    .clk     (mem_clk),
     .ce_in   (access_q),
     .we_in   (write_q),
     .addr_in (addr_q),
@@ -97,4 +109,12 @@
     end
   end
 
+  // The macro clock is never stopped on an edge where the macro samples its enable high. The enable
+  // changes only on rising edges, so at a falling edge its value at the falling edge before is the one
+  // that the macro sampled on the rising edge between, and the gated clock is still high if that edge passed.
+  mem_clock_open: assert property (
+    @(negedge clk) disable iff (!rst_n)
+    $past(access_q) |-> mem_clk
+  );
+
 endmodule
diff -ruN a/rtl/vrs_regfile.sv b/rtl/vrs_regfile.sv
--- a/rtl/vrs_regfile.sv
+++ b/rtl/vrs_regfile.sv
@@ -51,17 +51,51 @@
     write_data_q <= write_data;
   end
 
+  // MACRO CLOCKS
+  // Each macro clock passes exactly the edges on which the macro samples its enable high: the read clock
+  // takes the registered read enable and the write clock the registered write enable. Scan shift opens both.
+  logic read_clk;
+  logic write_clk;
+
+  vrs_macro_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (read_en_q),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  vrs_macro_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (write_en_q),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
   // MACRO
   fakeregfile_128x64 u_mem (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_en_q),
     .raddr_in  (read_addr_q),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_en_q),
     .waddr_in  (write_addr_q),
     .wdata_in  (write_data_q),
     .wmask_in  ({64{1'b1}})
   );
 
+  // CHECKS
+  // Neither macro clock is stopped on an edge where the macro samples its enable high. The enables change
+  // only on rising edges, so at a falling edge their values at the falling edge before are the ones that the
+  // macro sampled on the rising edge between, and a gated clock is still high if that edge passed.
+  read_clock_open: assert property (
+    @(negedge clk) disable iff (!rst_n)
+    $past(read_en_q) |-> read_clk
+  );
+
+  write_clock_open: assert property (
+    @(negedge clk) disable iff (!rst_n)
+    $past(write_en_q) |-> write_clk
+  );
+
 endmodule
