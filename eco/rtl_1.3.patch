diff -ru a/rtl/iqc_regs.sv b/rtl/iqc_regs.sv
--- a/rtl/iqc_regs.sv
+++ b/rtl/iqc_regs.sv
@@ -66,7 +66,7 @@
 );
 
   localparam int SETS = 1280 / (8 * TAPS);
-  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [3:0] REVISION = 4'd3;
   localparam logic [31:0] ID_VALUE = {12'd0, REVISION, 8'(SETS), 8'(TAPS)};
 
   // REGISTER INDEX, ADDRESS BITS 6 TO 2
@@ -208,6 +208,7 @@
   logic    req_seen_q;
   logic    ack_q;
   logic    flush_ack_q;
+  logic    flushed_q;
   logic    window_start;
   logic    window_granted;
   logic    window_rvalid;
@@ -215,19 +216,26 @@
 
   assign window_start = (state_q == EXECUTE) & ((target_q == TARGET_TAPS) | (target_q == TARGET_DAC) | (target_q == TARGET_LOOP));
 
-  // The edge detector starts high, so a request must be seen low after a reset.
+  // The edge detector starts high, so a request must be seen low after a reset. No
+  // request is taken after a reset until the flush that the pclk half runs after it has
+  // ended: a short reset can end before the pclk half sees it, and that half then refuses
+  // the request that it raises meanwhile.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state_q <= IDLE;
       req_seen_q <= 1'b1;
       ack_q <= 1'b0;
       flush_ack_q <= 1'b0;
+      flushed_q <= 1'b0;
     end else begin
       req_seen_q <= req_s;
       flush_ack_q <= flush_req_s & (state_q == IDLE) & !req_s;
+      if (flush_ack_q && !flush_req_s) begin
+        flushed_q <= 1'b1;
+      end
       case (state_q)
         IDLE: begin
-          if (req_s && !req_seen_q) begin
+          if (req_s && !req_seen_q && flushed_q) begin
             state_q <= DECODE;
           end
         end
@@ -295,9 +303,24 @@
   logic [23:0] dc_q [8];
   logic [31:0] register_rdata;
 
+  logic        start_write;
+  logic        load_set_valid;
+  logic        fit_set_valid;
+  logic [4:0]  load_set_before_q;
+  logic [4:0]  fit_set_before_q;
+  logic [3:0]  mu_shift_before_q;
+
   assign register_write = (state_q == EXECUTE) & (target_q == TARGET_REGISTER) & write_s;
   assign register_read = (state_q == EXECUTE) & (target_q == TARGET_REGISTER) & !write_s;
+  assign start_write = register_write & wdata_s[31];
+  assign load_set_valid = wdata_s[4:0] < 5'(SETS);
+  assign fit_set_valid = wdata_s[20:16] < 5'(SETS);
 
+  // A refused start writes none of its register's fields. A start with a set past the
+  // last is refused here and writes nothing. The loader and the engine refuse a start
+  // while busy, or a fit without a good capture, in the cycle after the write; their
+  // error pulse comes a cycle later and puts the fields back. No access can read them in
+  // between, since the bridge is still finishing the write.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       load_set_q <= '0;
@@ -309,14 +332,18 @@
     end else if (register_write) begin
       case (register_index)
         REG_LOAD: begin
-          load_set_q <= wdata_s[4:0];
+          if (!start_write || load_set_valid) begin
+            load_set_q <= wdata_s[4:0];
+          end
         end
         REG_LB_DELAY: begin
           lb_delay_q <= wdata_s[7:0];
         end
         REG_FIT: begin
-          fit_set_q <= wdata_s[20:16];
-          mu_shift_q <= wdata_s[3:0];
+          if (!start_write || fit_set_valid) begin
+            fit_set_q <= wdata_s[20:16];
+            mu_shift_q <= wdata_s[3:0];
+          end
         end
         REG_LB_GAIN: begin
           lb_gain_q <= wdata_s;
@@ -327,6 +354,24 @@
         default: begin
         end
       endcase
+    end else begin
+      if (load_err) begin
+        load_set_q <= load_set_before_q;
+      end
+      if (fit_err) begin
+        fit_set_q <= fit_set_before_q;
+        mu_shift_q <= mu_shift_before_q;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (register_write && register_index == REG_LOAD) begin
+      load_set_before_q <= load_set_q;
+    end
+    if (register_write && register_index == REG_FIT) begin
+      fit_set_before_q <= fit_set_q;
+      mu_shift_before_q <= mu_shift_q;
     end
   end
 
@@ -364,15 +409,9 @@
   logic fit_start_q;
   logic load_refused_q;
   logic fit_refused_q;
-  logic start_write;
   logic capture_refused;
-  logic load_set_valid;
-  logic fit_set_valid;
 
-  assign start_write = register_write & wdata_s[31];
   assign capture_refused = start_write & (register_index == REG_CAPTURE) & fit_busy;
-  assign load_set_valid = wdata_s[4:0] < 5'(SETS);
-  assign fit_set_valid = wdata_s[20:16] < 5'(SETS);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/iqc_top.sv b/rtl/iqc_top.sv
--- a/rtl/iqc_top.sv
+++ b/rtl/iqc_top.sv
@@ -566,6 +566,7 @@
 
   // CAPTURE STATUS
   logic cap_complete_q;
+  logic cap_busy_q;
 
   assign cap_busy = dac_cap_busy | lb_cap_busy;
   assign cap_complete = dac_cap_done & lb_cap_complete;
@@ -576,12 +577,15 @@
   always_ff @(posedge dsp_clk) begin
     if (!dsp_rst_n) begin
       cap_complete_q <= 1'b0;
+      cap_busy_q <= 1'b0;
     end else begin
       cap_complete_q <= cap_complete;
+      cap_busy_q <= cap_busy;
     end
   end
 
-  assign cap_done = cap_complete & !cap_complete_q;
+  // A capture that rst_obs_n cuts ends without completing, and is done all the same.
+  assign cap_done = (cap_complete & !cap_complete_q) | (cap_busy_q & !cap_busy & !cap_complete);
 
   // ENGINE
   logic cap_ok;
