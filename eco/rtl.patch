--- a/rtl/vrs_batch_ctrl.sv
+++ b/rtl/vrs_batch_ctrl.sv
@@ -16,7 +16,7 @@
   input  logic        march_idle,
   input  logic        path_idle,
   output logic        bend_req,
-  output logic [16:0] bend_word,
+  output logic [24:0] bend_word,
   input  logic        bend_done,
 
   // BRICK RECEIVER
@@ -174,7 +174,7 @@
   end
 
   assign bend_req = (state == CLOSING);
-  assign bend_word = {1'b0, word_flags, 1'b0, word_ray_tag};
+  assign bend_word = {word_brick_tag, 1'b0, word_flags, 1'b0, word_ray_tag};
 
   // CLOSE
   logic close;
--- a/rtl/vrs_sample_path.sv
+++ b/rtl/vrs_sample_path.sv
@@ -22,7 +22,7 @@
 
   // BATCH END
   input  logic         bend_req,
-  input  logic [16:0]  bend_word,
+  input  logic [24:0]  bend_word,
   output logic         bend_done,
   output logic         path_idle,
 
--- a/rtl/vrs_sample_tx.sv
+++ b/rtl/vrs_sample_tx.sv
@@ -14,7 +14,7 @@
 
   // BATCH END
   input  logic        bend_req,
-  input  logic [16:0] bend_word,
+  input  logic [24:0] bend_word,
   output logic        bend_done,
 
   // SAMPLE LINK
@@ -153,7 +153,7 @@
     end else if (send) begin
       data_q <= out_word[61:0];
     end else begin
-      data_q <= {45'd0, bend_word[16:9], parity_q, bend_word[7:0]};
+      data_q <= {37'd0, bend_word[24:9], parity_q, bend_word[7:0]};
     end
   end
 
--- a/rtl/vrs_sampler.sv
+++ b/rtl/vrs_sampler.sv
@@ -148,7 +148,7 @@
   logic        march_idle;
   logic        path_idle;
   logic        bend_req;
-  logic [16:0] bend_word;
+  logic [24:0] bend_word;
   logic        bend_done;
   logic        brick_resident;
   logic        brick_loading;
