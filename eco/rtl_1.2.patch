diff -ru a/rtl/iqc_dac_capture.sv b/rtl/iqc_dac_capture.sv
--- a/rtl/iqc_dac_capture.sv	2026-12-22 04:41:39.657188056 +0000
+++ b/rtl/iqc_dac_capture.sv	2026-12-22 04:41:45.768318730 +0000
@@ -4,6 +4,7 @@
   input  logic         rst_n,
   input  logic         cap_start,
   input  logic [191:0] dac_vec,
+  input  logic         dac_clip,
 
   input  logic         en_req,
   input  logic [6:0]   en_row,
@@ -19,7 +20,8 @@
   output logic         ap_rvalid,
 
   output logic         busy,
-  output logic         done
+  output logic         done,
+  output logic         clipped
 );
 
   // CAPTURE SEQUENCER
@@ -73,6 +75,24 @@
     end
   end
 
+  // CLIPPED FLAG
+  // dac_clip marks a full-scale code in the vector at dac_vec. A vector counts only when
+  // it is written next cycle as a row of the current capture: row 0 in the cycle of
+  // start_q[1], the next row while writing and not at the last row. The flag clears in
+  // the cycle that loads row 0, where a full-scale row 0 sets it again, so vectors that
+  // a restart's first two cycles still write into the old rows never count.
+  logic clipped_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clipped_q <= 1'b0;
+    end else if (start_q[1]) begin
+      clipped_q <= dac_clip;
+    end else if (writing_q && !last_row && dac_clip) begin
+      clipped_q <= 1'b1;
+    end
+  end
+
   // BANK ACCESS
   // Capture writes first, then the engine, and APB reads wait for the capture to end.
   logic       en_grant;
@@ -154,5 +174,6 @@
   assign ap_rvalid = ap_rvalid_q;
   assign busy = start_q[0] | start_q[1] | writing_q;
   assign done = done_q;
+  assign clipped = clipped_q;
 
 endmodule
diff -ru a/rtl/iqc_regs.sv b/rtl/iqc_regs.sv
--- a/rtl/iqc_regs.sv	2026-12-22 04:41:39.659090783 +0000
+++ b/rtl/iqc_regs.sv	2026-12-22 04:41:45.770923374 +0000
@@ -32,6 +32,7 @@
   input  logic           cap_busy,
   input  logic           cap_complete,
   input  logic           cap_invalid,
+  input  logic           cap_clipped,
   input  logic           cap_done,
   input  logic           fit_busy,
   input  logic           fit_done,
@@ -65,7 +66,7 @@
 );
 
   localparam int SETS = 1280 / (8 * TAPS);
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
   localparam logic [31:0] ID_VALUE = {12'd0, REVISION, 8'(SETS), 8'(TAPS)};
 
   // REGISTER INDEX, ADDRESS BITS 6 TO 2
@@ -343,7 +344,7 @@
     case (register_index)
       REG_ID:       register_rdata = ID_VALUE;
       REG_LOAD:     register_rdata = {1'b0, load_busy, swap_pending, 24'd0, load_set_q};
-      REG_CAPTURE:  register_rdata = {1'b0, cap_busy, 28'd0, cap_complete, cap_invalid};
+      REG_CAPTURE:  register_rdata = {1'b0, cap_busy, 27'd0, cap_clipped, cap_complete, cap_invalid};
       REG_LB_DELAY: register_rdata = {24'd0, lb_delay_q};
       REG_FIT:      register_rdata = {1'b0, fit_busy, 9'd0, fit_set_q, 12'd0, mu_shift_q};
       REG_LB_GAIN:  register_rdata = lb_gain_q;
diff -ru a/rtl/iqc_top.sv b/rtl/iqc_top.sv
--- a/rtl/iqc_top.sv	2026-12-22 04:41:39.658104524 +0000
+++ b/rtl/iqc_top.sv	2026-12-22 04:41:45.770134815 +0000
@@ -327,6 +327,7 @@
   logic                cap_busy;
   logic                cap_complete;
   logic                cap_invalid;
+  logic                cap_clipped;
   logic                cap_done;
   logic                fit_busy;
   logic                fit_done;
@@ -386,6 +387,7 @@
     .cap_busy     (cap_busy),
     .cap_complete (cap_complete),
     .cap_invalid  (cap_invalid),
+    .cap_clipped  (cap_clipped),
     .cap_done     (cap_done),
     .fit_busy     (fit_busy),
     .fit_done     (fit_done),
@@ -519,6 +521,7 @@
     .rst_n     (dsp_rst_n),
     .cap_start (cap_start),
     .dac_vec   (dac_q),
+    .dac_clip  (|clip_event_q),
     .en_req    (dc_en_req),
     .en_row    (dc_en_row),
     .en_gnt    (dc_en_gnt),
@@ -531,7 +534,8 @@
     .ap_rdata  (dc_ap_rdata),
     .ap_rvalid (dc_ap_rvalid),
     .busy      (dac_cap_busy),
-    .done      (dac_cap_done)
+    .done      (dac_cap_done),
+    .clipped   (cap_clipped)
   );
 
   iqc_lb_capture u_lb_capture (
@@ -565,7 +569,9 @@
 
   assign cap_busy = dac_cap_busy | lb_cap_busy;
   assign cap_complete = dac_cap_done & lb_cap_complete;
-  assign cap_invalid = lb_cap_invalid;
+  // A capture is invalid when the loopback capture is, or when a stored DAC row holds a
+  // full-scale code.
+  assign cap_invalid = lb_cap_invalid | cap_clipped;
 
   always_ff @(posedge dsp_clk) begin
     if (!dsp_rst_n) begin
