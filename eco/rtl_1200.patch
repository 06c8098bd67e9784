--- a/rtl/iqc_window.sv
+++ b/rtl/iqc_window.sv
@@ -16,19 +16,30 @@
   localparam int SPAN = HIST + 8 + AHEAD;
 
   // INPUT REGISTER
-  logic [191:0] in_q;
+  // The samples and their valid are registered apart, and an invalid vector is zeroed
+  // behind the register, so smp_valid drives one flop instead of 192 at 1.2 GHz. in_q
+  // holds the same values in the same cycles as a register of the zeroed samples.
+  logic [191:0] raw_q;
+  logic         valid_q;
   logic         frame_q;
+  logic [191:0] in_q;
+
+  always_ff @(posedge clk) begin
+    raw_q <= smp_data;
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      in_q <= '0;
+      valid_q <= 1'b0;
       frame_q <= 1'b0;
     end else begin
-      in_q <= smp_valid ? smp_data : '0;
+      valid_q <= smp_valid;
       frame_q <= smp_frame;
     end
   end
 
+  assign in_q = valid_q ? raw_q : '0;
+
   assign frame_in = frame_q;
 
   // VECTOR AND HISTORY REGISTERS
