diff -ru a/rtl/iqc_regs.sv b/rtl/iqc_regs.sv
--- a/rtl/iqc_regs.sv	2026-12-21 22:49:28.197289409 +0000
+++ b/rtl/iqc_regs.sv	2026-12-21 22:49:39.149664126 +0000
@@ -37,6 +37,7 @@
   input  logic           fit_done,
   input  logic           fit_err,
   input  logic [5:0]     lag,
+  input  logic [7:0]     clip_event,
 
   output logic           ap_req,
   output logic           ap_we,
@@ -64,7 +65,8 @@
 );
 
   localparam int SETS = 1280 / (8 * TAPS);
-  localparam logic [31:0] ID_VALUE = {16'd0, 8'(SETS), 8'(TAPS)};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {12'd0, REVISION, 8'(SETS), 8'(TAPS)};
 
   // REGISTER INDEX, ADDRESS BITS 6 TO 2
   localparam logic [4:0] REG_ID       = 5'd0;
@@ -76,6 +78,7 @@
   localparam logic [4:0] REG_LAG      = 5'd6;
   localparam logic [4:0] REG_STATUS   = 5'd7;
   localparam logic [4:0] REG_IRQ_EN   = 5'd8;
+  localparam logic [4:0] REG_CLIP     = 5'd9;
 
   // SYNCHRONIZERS
   logic        req_s;
@@ -155,7 +158,7 @@
   target_t    target_d;
 
   assign register_index = addr_s[6:2];
-  assign register_known = (register_index <= REG_IRQ_EN) | (register_index[4:3] == 2'b10);
+  assign register_known = (register_index <= REG_CLIP) | (register_index[4:3] == 2'b10);
   assign register_read_only = (register_index == REG_ID) | (register_index == REG_LAG);
   assign in_registers = (addr_s[15:7] == 9'd0) & register_known;
   assign in_taps = (addr_s >= 16'h4000) & (addr_s < 16'h6800);
@@ -286,7 +289,8 @@
   logic [3:0]  mu_shift_q;
   logic [31:0] lb_gain_q;
   logic [5:0]  status_q;
-  logic [5:0]  irq_en_q;
+  logic [6:0]  irq_en_q;
+  logic [7:0]  clip_q;
   logic [23:0] dc_q [8];
   logic [31:0] register_rdata;
 
@@ -317,7 +321,7 @@
           lb_gain_q <= wdata_s;
         end
         REG_IRQ_EN: begin
-          irq_en_q <= wdata_s[5:0];
+          irq_en_q <= wdata_s[6:0];
         end
         default: begin
         end
@@ -344,8 +348,9 @@
       REG_FIT:      register_rdata = {1'b0, fit_busy, 9'd0, fit_set_q, 12'd0, mu_shift_q};
       REG_LB_GAIN:  register_rdata = lb_gain_q;
       REG_LAG:      register_rdata = {26'd0, lag};
-      REG_STATUS:   register_rdata = {26'd0, status_q};
-      REG_IRQ_EN:   register_rdata = {26'd0, irq_en_q};
+      REG_STATUS:   register_rdata = {25'd0, |clip_q, status_q};
+      REG_IRQ_EN:   register_rdata = {25'd0, irq_en_q};
+      REG_CLIP:     register_rdata = {24'd0, clip_q};
       default:      register_rdata = {8'd0, dc_q[register_index[2:0]]};
     endcase
   end
@@ -398,7 +403,21 @@
       irq_q <= 1'b0;
     end else begin
       status_q <= (status_q & ~status_clear) | status_set;
-      irq_q <= |(status_q & irq_en_q);
+      irq_q <= |(status_q & irq_en_q[5:0]) | (|clip_q & irq_en_q[6]);
+    end
+  end
+
+  // CLIP FLAGS
+  // An event wins over a clear of the same bit in the same cycle, so no clip is lost.
+  logic [7:0] clip_clear;
+
+  assign clip_clear = (register_write && register_index == REG_CLIP) ? wdata_s[7:0] : 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_q <= '0;
+    end else begin
+      clip_q <= (clip_q & ~clip_clear) | clip_event;
     end
   end
 
diff -ru a/rtl/iqc_top.sv b/rtl/iqc_top.sv
--- a/rtl/iqc_top.sv	2026-12-21 22:49:28.197675446 +0000
+++ b/rtl/iqc_top.sv	2026-12-21 22:49:39.149263569 +0000
@@ -253,6 +253,28 @@
 
   assign dac_data = dac_q;
 
+  // CLIP EVENTS
+  // Taken from the lane outputs under the DAC register's own load condition, because the
+  // lanes still drain samples from before a reset while the register is held at zero.
+  logic       dac_load;
+  logic [7:0] clip_event_q;
+
+  function automatic logic full_scale(input logic [11:0] value);
+    return (value == 12'h800) | (value == 12'h7FF);
+  endfunction
+
+  assign dac_load = dsp_rst_n & (flush_q == 3'd0);
+
+  always_ff @(posedge dsp_clk) begin
+    for (int k = 0; k < 8; k++) begin
+      if (!dsp_rst_n) begin
+        clip_event_q[k] <= 1'b0;
+      end else begin
+        clip_event_q[k] <= dac_load & (full_scale(lane_out[k*24+12 +: 12]) | full_scale(lane_out[k*24 +: 12]));
+      end
+    end
+  end
+
   // APB BRIDGE
   logic        bridge_req;
   logic        bridge_flush_req;
@@ -388,6 +410,7 @@
     .lc_ap_gnt    (lc_ap_gnt),
     .lc_ap_rdata  (lc_ap_rdata),
     .lc_ap_rvalid (lc_ap_rvalid),
+    .clip_event   (clip_event_q),
     .irq_dsp      (irq_dsp)
   );
 
