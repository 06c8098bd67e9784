diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 17:55:21.456585128 +0000
+++ b/tb/README.rst	2026-12-22 17:55:28.782835382 +0000
@@ -27,8 +27,8 @@
 ``BENCH ERROR``. A watchdog ends a run after 250 us of simulated time, or as soon as it has
 counted more than 50 errors.
 
-The bench is written for release 1.1. It expects ``ID`` to read revision 1 and the clip
-flags to be there, so on the 1.0 RTL every run fails at its first ``ID`` read.
+The bench is written for release 1.2. It expects ``ID`` to read revision 2, the clip flags
+and ``CAPTURE.clipped``, so on the 1.0 and 1.1 RTL every run fails at its first ``ID`` read.
 
 Runs
 ----
@@ -80,7 +80,14 @@
                                              with nothing else running and clk_obs stopped, whose fit
                                              done must raise ``irq`` 30,154 clk_dsp cycles (within 12)
                                              after the psel of the FIT write, with the same ``LAG``
-``+test=fit +case=fit3``                     the same without the gap case
+``+test=fit +case=fit3``                     the ``fit3`` row is at full scale, so the capture reads
+``+next_case=fit4``                          complete, invalid and clipped (0x7), DAC and loop rows 0 and
+                                             127 still hold the rows, and a FIT of the start set is
+                                             refused with ``fit_err``, shows no fit done 4,000 cycles
+                                             later and leaves the 48 words unchanged; then the ``fit``
+                                             checks without the gap case on ``fit4``, one code inside
+                                             full scale, whose fit saturates every error and 24
+                                             coefficients
 ``+test=loopback``                           ten captures with ``LB_DELAY`` 0, 1, 3, 7, 40 and 255 and the
                                              obs phase moved between them; the loop rows hold consecutive
                                              obs cycles starting at least 4 + ``LB_DELAY`` cycles after
@@ -97,7 +104,15 @@
                                              both captures return their own rows; three
                                              ``rst_obs_n`` pulses (1, 5, 50 ns) during a capture never give
                                              a valid complete and the FIT is refused, and the next capture
-                                             with ``LB_DELAY`` 0 completes
+                                             with ``LB_DELAY`` 0 completes. Every capture that must be valid
+                                             reads ``CAPTURE`` bit 2 clear. One full-scale rail on one lane
+                                             of one vector, on the vector before row 0, row 0, row 127 and
+                                             the vector after row 127, gives invalid and clipped on rows 0
+                                             and 127 only, with the FIT refused; on row 40 with an
+                                             ``lb_valid`` gap on row 90 it gives both; restarts with the
+                                             vector in the write cycle or one of the two cycles after it,
+                                             which go into rows of the first capture, leave the restarted
+                                             capture unclipped, and on the new row 0 clip it
 ``+test=loopback +obs_ps=937``               the same with clk_obs 0.4% fast, another phase and 40 ps of
 ``+obs_phase_ps=517 +obs_jitter_ps=40``      edge jitter
 ``+test=loopback +obs_ps=945``               the same with clk_obs 0.4% slow and another phase
@@ -132,7 +147,9 @@
                                              50 ns) ending 0.7, 3.8 and 6.9 ns before the pclk edge on
                                              which the next access starts, which must be accepted and
                                              performed
-``+test=resets_domains``                     during traffic checked bit-exact: ``rst_obs_n`` during a
+``+test=resets_domains``                     random samples of at most 600 codes, below which set 6 never
+                                             reaches full scale, so every capture can be valid; during
+                                             traffic checked bit-exact: ``rst_obs_n`` during a
                                              capture (samples flow, no valid complete, FIT refused, APB
                                              and DC registers untouched, next capture valid); ``presetn``
                                              of 1, 5 and 50 ns at 15, 30 and 45 ns into a DAC capture
@@ -140,8 +157,9 @@
                                              which is performed or refused and never answered with A's
                                              data, with ``pready``, ``pslverr`` and ``irq`` low late in
                                              the 50 ns pulse and ``irq`` back after it; ``presetn`` alone
-                                             leaves the clk_dsp registers; ``rst_dsp_n`` alone zeroes the
-                                             output, resets the registers, keeps the tap banks and lets
+                                             leaves the clk_dsp registers; ``rst_dsp_n`` alone, 40 cycles
+                                             into a capture, zeroes the output, resets the registers,
+                                             reads ``CAPTURE`` as zero, keeps the tap banks and lets
                                              captures go on; ``rst_dsp_n`` right after a ``LOAD`` abandons
                                              it, so strobes change nothing; the banks' set reloads; with
                                              clk_dsp and clk_obs stopped and ``test_mode`` high, registers
@@ -159,7 +177,14 @@
                                              ``rst_dsp_n`` and a read in the first pclk cycle that the
                                              bridge must accept, which gives zero; a 5 ns ``rst_dsp_n``
                                              amid random clips, reads and clears; the flags again after
-                                             a reload
+                                             a reload. Then each lane in turn held at one of the four
+                                             full-scale codes makes a capture read 0x7, and the FIT is
+                                             refused; a two-cycle ``rst_dsp_n`` 30 cycles into a capture
+                                             with lane 2 held at full scale, and a ``CAPTURE`` read in
+                                             the first pclk cycle that the bridge must accept, which
+                                             gives zero; 8 starts and 16 reads of ``CAPTURE`` amid random
+                                             clips with a 5 ns ``rst_dsp_n`` at a random point, judged
+                                             as below; a capture after it reads 0x2
 ============================================ ============================================================
 
 The lane is signed off with ``+test=workload`` alone, so that run also carries the lane's
@@ -174,6 +199,27 @@
 cycle, so a code that falls between the two may or may not be seen by a read or removed by a clear,
 and the record accepts both. A directed read must find the record closed on the value it expects.
 
+Every capture that the bench reads back is judged on ``CAPTURE`` bits 0 and 2, and a capture
+that must be valid is driven without full-scale outputs. The COUNT stream's Q passes 0x7FF
+and 0x800 once every 4,096 vectors, so the loopback run starts a capture only where the next
+200 vectors (450 ahead of a restart) stay clear of them. The bench adds its own full-scale
+vector as an overlay of one rail of one lane on one input vector. It places the vector from
+the clk_dsp cycle of the rising pclk edge after the psel of a CAPTURE write that starts from
+an idle bus, since a write that follows another access at once can be held a pclk cycle by
+the bridge's handshake. Each such capture gives the offset to DAC row 0 for the next. A
+capture is judged by the row on which its vector fell, found from DAC row 0, and an attempt
+that misses its row is placed again, up to eight times.
+
+In the capture traffic of the apb run, no ``lb_valid`` gap or ``rst_obs_n`` comes near, so
+every ``CAPTURE`` read must show invalid equal to clipped. The ``rst_dsp_n`` pulse falls in the
+first pclk cycle of one of the traffic's accesses 6 to 17, at a random point of it, so the
+bridge must refuse that access. A pulse at a random time, as the bench first placed it, fell
+at some seeds where every access completes or waits for the flush, and its check that some
+access was refused then failed although each access was judged correct (run 16d). The clip pulses are at most 35
+cycles apart, so a capture that completes before the ``rst_dsp_n`` pulse must read clipped.
+After the pulse, a capture started before it must read zero, and one started after it must
+read clipped clear, because the pulse leaves the zero set in the lanes.
+
 The ``resets_apb`` run was revised twice while the *IQC specification* settled this window. It
 first required ``pslverr`` for every access that a pulse overlapped, then for every access that
 started in the window. It now requires ``pslverr`` only where the reset is seen at an edge from
@@ -208,12 +254,18 @@
 - Metastability. Crossings are exercised by moving clock phases and by edge jitter on
   clk_obs, so a synchronizer that settles the wrong way is not modelled.
 - The exact cycle of the DAC capture's row 0 and of the loopback start: the bench knows the
-  register write only to within the APB access, so it checks a window.
+  register write only to within the APB access, so it checks a window. The full-scale vectors
+  are placed on exact rows, but of the row 0 that the capture shows afterwards.
+- ``CAPTURE.clipped`` while a capture is busy, which may read set. Only the capture traffic of
+  the apb run reads it then, and only checks it against bit 0.
+- A clip that only the lane filter's saturation produces reaches a capture in the ``fit3`` case
+  alone. Every other clipped capture takes its full-scale code from the input through an
+  identity set.
 - Bank arbitration between the loader, the engine and APB is only met by chance, during the
   fits, where loads and APB accesses run alongside the engine.
 - The reset of the lanes' shadow sets. Every load rewrites all shadow words before a swap can
   follow it, so a shadow word left over from before a clk_dsp reset never reaches the output.
-- Fit results are checked on the three constant-vector cases only, which do not depend on how
+- Fit results are checked on the constant-vector cases only, which do not depend on how
   the two captures line up. The fit on the loopback run's count captures is not checked.
 - The cycle in which a ``CLIP`` bit sets or a clear acts. The rule that a clip wins over a clear
   of its bit in the same cycle is checked with a lane held at full scale, so that every clear meets
@@ -223,13 +275,31 @@
 Mutants
 -------
 
-The sign-off's mutant check left five survivors on this bench. In one of them the coefficient
+On the 1.2 RTL the sign-off's mutant check draws the same mutants as on 1.1 but one, a control
+mutant that now falls on the reset of the clipped flag and is caught by the resets_domains run.
+The first 1.2 run left one survivor that the 1.1 bench had caught: bit 8 of
+``ir_low_q`` inverted in the multiply of the gain scaling (``u_engine.u_window.u_gain``). It
+moves the product by 256/16384 of an LSB before the rounding, so it changes a scaled loopback
+sample only where the sample lies that close to a rounding edge. Of the constant-row cases only
+``fit3`` has such a sample, and release 1.2 refuses its fit. The loopback gain of ``fit4`` is
+chosen to put one of its samples there, and the fit3 run, which goes on to ``fit4``, catches
+the mutant again.
+
+A second draw (``--seed 2``) took three mutants from the clipped flag and its use
+(``!last_row`` inverted and stuck at 0, ``!cap_invalid`` stuck at 0 in the fit's ``cap_ok``),
+and the bench caught all three. Its five survivors lie in release 1.1 logic and are not
+analysed here. One of them, the ``pointer_q == 128`` match stuck at 1 for ``invalid_q`` of the
+loopback capture, loads the synchronized mark on every cycle of a capture instead of at its
+end. It changes only what bit 0 reads while the capture is busy, which the specification
+leaves open.
+
+The sign-off's mutant check left five survivors on the 1.1 bench. In one of them the coefficient
 update sets ``update_done_q`` on the first of a lane's twelve steps instead of the last. Every
 lane's write-back then starts five cycles early, but each word is still written after both of its
 coefficients have stepped, so the words are unchanged and only the fit is shorter (43 cycles in
 the fit2 run). The fit2 run's fit time check catches it.
 
-No port can show the other four, and they stay listed as survivors:
+No port can show the other four, and they stay listed as survivors on the 1.2 bench as well:
 
 - ``sum_ready`` inverted where the sequencer sets ``term_q`` in ``ERROR_WAIT``. ``sum_ready``
   follows the last ``SUM`` term through four register stages, so it is low in the first cycle of
diff -ruN a/tb/iqc_tb.sv b/tb/iqc_tb.sv
--- a/tb/iqc_tb.sv	2026-12-22 17:55:21.457005334 +0000
+++ b/tb/iqc_tb.sv	2026-12-22 17:55:24.801218002 +0000
@@ -23,7 +23,7 @@
   localparam int SETS = 26;
   localparam int SET_WORDS = 8 * TAPS;
   localparam int WORDS = 1280;                  // the tap window, of which SETS x SET_WORDS hold sets
-  localparam logic [31:0] ID_VALUE = 32'h0001_1a06;     // revision 1, SETS 26, TAPS 6
+  localparam logic [31:0] ID_VALUE = 32'h0002_1a06;     // revision 2, SETS 26, TAPS 6
   localparam int START = 31;
   localparam int BUSY = 30;
   localparam int PENDING = 29;
@@ -37,6 +37,11 @@
   localparam int FIT_ERR = 5;
   localparam int CLIP_FLAG = 6;                // read only, the OR of CLIP
 
+  // CAPTURE BITS
+  localparam int INVALID = 0;
+  localparam int COMPLETE = 1;
+  localparam int CLIPPED = 2;
+
   // PORTS
   logic         clk_dsp;
   logic         clk_obs;
@@ -68,6 +73,7 @@
   // RUN SETTINGS
   string test = "workload";
   string case_name = "fit";
+  string next_case = "";                   // a second fit case in the same run
   real period_ns = 0.94118;
   int obs_period_ps = 941;
   int obs_phase_ps = 0;
@@ -407,6 +413,23 @@
   int gap_offset_request = 0;
   int gap_delay_request = 0;
 
+  // DAC row 0 of a CAPTURE write is placed from the clk_dsp cycle of the rising pclk edge after
+  // its psel. row0_after is the input vector of row 0 less that cycle, measured again on every
+  // capture that plan_clip starts. An access that follows another at once can be held a pclk
+  // cycle by the bridge's handshake, so those captures start from an idle bus.
+  longint capture_request_cycle = 0;
+  int row0_after = 9;
+  int row0_after_min = 1 << 30;
+  int row0_after_max = -(1 << 30);
+
+  // A full-scale rail on one lane of one COUNT vector, clip_target rows after the predicted row 0
+  bit clip_request = 1'b0;
+  int clip_target = 0;
+  int clip_lane = 0;
+  int clip_code = 0;
+  int clips_placed = 0;
+  longint clip_row = -1000;
+
   task automatic start_capture();
     longint accesses_before;
     accesses_before = apb.accesses;
@@ -418,6 +441,8 @@
         capture_cycle_start = stream.cycle;
         if (gap_request) loopback.gap_at = capture_count_start + lead + gap_delay_request + gap_offset_request;
         gap_request = 1'b0;
+        @(posedge pclk);
+        capture_request_cycle = stream.cycle;
       end
     join
     capture_count_end = loopback.count;
@@ -545,18 +570,23 @@
   task automatic capture_case(int delay, bit gap, int gap_offset, bit dac_check, string what, output longint gap_row);
     bit ended;
     bit invalid_expected;
+    bit clipped_expected;
     longint gap_count;
     gap_row = -1000;
+    clip_row = -1000;
     loopback.mode = loopback.COUNT;
     write_register(LB_DELAY, 32'(delay));
     gap_request = gap;
     gap_offset_request = gap_offset;
     gap_delay_request = delay;
+    if (stream.mode == stream.COUNT) clear_of_rails(200);
+    if (clip_request) plan_clip();
     start_capture();
     gap_count = gap ? loopback.gap_at : -1;
     wait_capture(12 + delay / 50, ended);
     if (!ended) fail($sformatf("%s: capture still busy, CAPTURE %h", what, capture_status));
     check_loop_rows(delay, what);
+    if (stream.mode == stream.COUNT) find_row0(what, clip_request);
     if (dac_check) begin
       check_dac_rows(what);
       note_capture_lead(delay, what);
@@ -567,11 +597,20 @@
       gap_row = gap_count - row0_count;
       invalid_expected = (gap_row >= 0 && gap_row <= 127);
     end
-    if (ended && (capture_status[1] !== 1'b1 || capture_status[0] !== invalid_expected)) begin
-      fail($sformatf("%s: CAPTURE reads %h, expected complete with invalid %0d (gap at row %0d)", what, capture_status,
-                     invalid_expected, gap_row));
+    clipped_expected = 1'b0;
+    if (clip_request) begin
+      clip_row = stream.overlay_at - dac_row0_vector;
+      clipped_expected = (clip_row >= 0 && clip_row <= 127);
+      check_clip_row(what);
+      stream.overlay_at = -1;
+      clip_request = 1'b0;
+    end
+    if (ended && (capture_status[COMPLETE] !== 1'b1 || capture_status[INVALID] !== (invalid_expected | clipped_expected) ||
+                  capture_status[CLIPPED] !== clipped_expected)) begin
+      fail($sformatf("%s: CAPTURE reads %h, expected complete with invalid %0d and clipped %0d (gap at row %0d, full scale on row %0d)",
+                     what, capture_status, invalid_expected | clipped_expected, clipped_expected, gap_row, clip_row));
     end
-    if (invalid_expected) expect_fit_refused(1, what);
+    if (invalid_expected | clipped_expected) expect_fit_refused(1, what);
   endtask
 
   // Places the gap at a given row of the capture, retrying while the prediction is off. Each capture
@@ -591,6 +630,161 @@
     else $display("gap on row %0d after %0d attempts: CAPTURE %h", target, tries, capture_status);
   endtask
 
+  // FULL-SCALE VECTORS IN COUNT CAPTURES
+  // The COUNT stream's Q passes 0x7FF and 0x800 once every 4096 vectors, so a capture that must be
+  // valid is started only where the next span vectors stay clear of full scale. The bench adds its
+  // own full-scale code through the stream's overlay.
+  function automatic bit count_rails(longint first, longint last);
+    logic [191:0] vector;
+    for (longint index = first; index <= last; index++) begin
+      vector = stream.count_vector(index);
+      for (int l = 0; l < 8; l++) if (full_scale(vector[24 * l +: 24])) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic clear_of_rails(int span);
+    while (count_rails(stream.cycle - 12, stream.cycle + span)) @(negedge clk_dsp);
+  endtask
+
+  // Value of stream.cycle just after time t, which may be still to come.
+  function automatic longint cycle_at(realtime t);
+    realtime period;
+    realtime fall;
+    period = dsp_clock.period_ps / 1000.0;
+    fall = dsp_clock.last_rise + (dsp_clock.period_ps / 2) / 1000.0;
+    if (fall <= $realtime) fall = fall + period;
+    if (t < fall) return stream.cycle;
+    return stream.cycle + longint'($floor((t - fall) / period + 0.001)) + 1;
+  endfunction
+
+  // The CAPTURE write that follows at once has its psel at the next falling pclk edge and its
+  // request edge 10 ns from now.
+  task automatic plan_clip();
+    logic [23:0] sample;
+    wait_pclk(3);
+    @(posedge pclk);
+    sample = '0;
+    case (clip_code)
+      0: sample[23:12] = 12'h7ff;
+      1: sample[23:12] = 12'h800;
+      2: sample[11:0] = 12'h7ff;
+      default: sample[11:0] = 12'h800;
+    endcase
+    stream.overlay_vector = '0;
+    stream.overlay_mask = '0;
+    stream.overlay_vector[24 * clip_lane +: 24] = sample;
+    stream.overlay_mask[24 * clip_lane +: 24] = (clip_code < 2) ? 24'hfff000 : 24'h000fff;
+    stream.overlay_at = cycle_at($realtime + 10.0) + row0_after + clip_target;
+    clips_placed = clips_placed + 1;
+  endtask
+
+  // Vector written into DAC row 0, from lane 0, or from lane 4 when lane 0 carries the overlay.
+  task automatic find_row0(string what, bit planned);
+    logic [31:0] data;
+    longint first;
+    bit use_lane4;
+    use_lane4 = (stream.overlay_at >= 0 && clip_lane == 0);
+    read_half(row_address(DAC_WINDOW, 0, use_lane4 ? 1 : 0, use_lane4 ? 1 : 0), data);
+    first = capture_cycle_start - 8;
+    first = first + longint'((32'(data[23:0] ^ (use_lane4 ? 24'h40_0000 : 24'h0)) - 32'(first)) & 32'hff_ffff);
+    if (first > capture_cycle_end - 7) begin
+      fail($sformatf("%s: DAC row 0 holds vector %h, write seen between vectors %0d and %0d", what, data[23:0],
+                     capture_cycle_start - 7, capture_cycle_end - 7));
+    end
+    dac_row0_vector = first;
+    if (planned) begin
+      row0_after = int'(first - capture_request_cycle);
+      if (row0_after < row0_after_min) row0_after_min = row0_after;
+      if (row0_after > row0_after_max) row0_after_max = row0_after;
+    end
+  endtask
+
+  // The half of the stored row that holds the overlaid rail, when the row was written.
+  task automatic check_clip_row(string what);
+    logic [31:0] data;
+    logic [191:0] vector;
+    int top;
+    if (clip_row < 0 || clip_row > 127) return;
+    vector = stream.count_vector(stream.overlay_at);
+    vector = (vector & ~stream.overlay_mask) | (stream.overlay_vector & stream.overlay_mask);
+    top = 24 * clip_lane + ((clip_code < 2) ? 23 : 11);
+    read_half(row_address(DAC_WINDOW, int'(clip_row), top / 64, (top % 64) / 32), data);
+    if (data !== vector[32 * (top / 32) +: 32]) begin
+      fail($sformatf("%s: DAC row %0d reads %h where the full-scale vector %h was expected", what, clip_row, data,
+                     vector[32 * (top / 32) +: 32]));
+    end
+  endtask
+
+  // A COUNT capture with one full-scale rail on one lane of one vector, aimed at target rows after row
+  // 0 and placed again while the aim is off. Every attempt is judged where its vector fell.
+  task automatic clip_case(int target, bit gap, int gap_offset);
+    longint gap_row;
+    bit hit;
+    int tries;
+    hit = 1'b0;
+    tries = 0;
+    for (int attempt = 0; attempt < 8 && !hit; attempt++) begin
+      clip_request = 1'b1;
+      clip_target = target;
+      clip_lane = clips_placed % 8;
+      clip_code = (clips_placed / 8) % 4;
+      capture_case(0, gap, gap_offset, 1'b0, $sformatf("full scale on lane %0d aimed at row %0d", clip_lane, target), gap_row);
+      hit = (clip_row == target) && (!gap || (gap_row >= 0 && gap_row <= 127));
+      tries = attempt + 1;
+    end
+    if (!hit) fail($sformatf("the bench could not place a full-scale vector on row %0d", target));
+    else $display("full scale on row %0d after %0d attempts: CAPTURE %h", target, tries, capture_status);
+  endtask
+
+  // A restart with one full-scale vector aimed at target rows after the new row 0. Both starts come
+  // from an idle bus, so the old row that the vector went into is known as well.
+  task automatic restart_clip_case(int target);
+    bit ended;
+    bit hit;
+    bit clipped_expected;
+    longint old_row0;
+    longint old_row;
+    string what;
+    hit = 1'b0;
+    for (int attempt = 0; attempt < 8 && !hit; attempt++) begin
+      clip_lane = clips_placed % 8;
+      clip_code = (clips_placed / 8) % 4;
+      what = $sformatf("restart with full scale on lane %0d aimed at row %0d", clip_lane, target);
+      loopback.mode = loopback.COUNT;
+      write_register(LB_DELAY, 32'd0);
+      clear_of_rails(400);
+      wait_pclk(3);
+      @(posedge pclk);
+      start_capture();
+      old_row0 = capture_request_cycle + row0_after;
+      clip_target = target;
+      plan_clip();
+      start_capture();
+      wait_capture(12, ended);
+      if (!ended) fail($sformatf("%s: capture still busy, CAPTURE %h", what, capture_status));
+      check_loop_rows(0, what);
+      find_row0(what, 1'b1);
+      clip_row = stream.overlay_at - dac_row0_vector;
+      old_row = stream.overlay_at - old_row0;
+      if (clip_row < 0 && (old_row < 0 || old_row > 127)) fail($sformatf("%s: the vector fell on row %0d of the first capture", what, old_row));
+      check_clip_row(what);
+      stream.overlay_at = -1;
+      clipped_expected = (clip_row >= 0 && clip_row <= 127);
+      if (ended && (capture_status[COMPLETE] !== 1'b1 || capture_status[INVALID] !== clipped_expected ||
+                    capture_status[CLIPPED] !== clipped_expected)) begin
+        fail($sformatf("%s: CAPTURE reads %h, expected complete with invalid and clipped %0d (full scale on row %0d)", what,
+                       capture_status, clipped_expected, clip_row));
+      end
+      hit = (clip_row == target);
+      if (hit) begin
+        $display("restart with full scale on row %0d (row %0d of the first capture) after %0d attempts: CAPTURE %h", target,
+                 old_row, attempt + 1, capture_status);
+      end
+    end
+    if (!hit) fail($sformatf("the bench could not place a full-scale vector on row %0d of a restart", target));
+  endtask
+
   // PULSES
   task automatic pulse_dsp(real width);
     rst_dsp_n = 1'b0;
@@ -905,7 +1099,7 @@
   localparam int FIT_ALONE_CYCLES = 30154;
   localparam int FIT_ALONE_SLACK = 12;
 
-  task automatic run_fit();
+  task automatic run_fit(string case_name);
     logic [191:0] smp_row [1];
     logic [191:0] d_row [1];
     logic [191:0] u_row [1];
@@ -914,6 +1108,9 @@
     logic [31:0] gain [1];
     logic [3:0] mu_shift [1];
     logic [7:0] expected_lag [1];
+    logic [23:0] case_dc [8];
+    bit clipped_case;
+    int file;
     logic [31:0] data;
     logic [191:0] computed;
     string folder;
@@ -940,12 +1137,20 @@
     $readmemh({folder, "gain.hex"}, gain);
     $readmemh({folder, "mu_shift.hex"}, mu_shift);
     $readmemh({folder, "expected_lag.hex"}, expected_lag);
+    for (int l = 0; l < 8; l++) case_dc[l] = 24'h0;
+    file = $fopen({folder, "dc.hex"}, "r");
+    if (file != 0) begin
+      $fclose(file);
+      $readmemh({folder, "dc.hex"}, case_dc);
+    end
+    clipped_case = 1'b0;
+    for (int l = 0; l < 8; l++) if (full_scale(d_row[0][24 * l +: 24])) clipped_case = 1'b1;
     fit_set = 21;
 
-    // START SET, DC ZERO, SWAPPED IN
+    // START SET AND THE CASE'S DC, SWAPPED IN
     for (int w = 0; w < SET_WORDS; w++) set_words[w] = start_words[w];
     write_set(fit_set);
-    for (int l = 0; l < 8; l++) write_dc(l, 24'h0);
+    for (int l = 0; l < 8; l++) write_dc(l, case_dc[l]);
     stream.mode = stream.CONSTANT;
     stream.constant_vector = smp_row[0];
     loopback.mode = loopback.CONSTANT;
@@ -964,7 +1169,10 @@
     if (data[FIT_ERR] !== 1'b1) fail($sformatf("STATUS reads %h after a fit start during the capture", data));
     clear_status();
     wait_capture(12, ended);
-    if (!ended || capture_status[1] !== 1'b1 || capture_status[0] !== 1'b0) fail($sformatf("CAPTURE reads %h", capture_status));
+    if (!ended || capture_status[COMPLETE] !== 1'b1 || capture_status[INVALID] !== clipped_case ||
+        capture_status[CLIPPED] !== clipped_case) begin
+      fail($sformatf("CAPTURE reads %h, expected complete with invalid and clipped %0d", capture_status, clipped_case));
+    end
     for (int r = 0; r < 128; r += 127) begin
       for (int b = 0; b < 3; b++) begin
         for (int h = 0; h < 2; h++) begin
@@ -983,6 +1191,28 @@
     read_register(FIT, data);
     if (data[BUSY] !== 1'b0) fail($sformatf("FIT reads %h after a fit of set %0d", data, SETS));
 
+    // A CLIPPED CAPTURE: THE FIT IS REFUSED AND NO TAP CHANGES
+    // A fit that had started anyway would still be busy 4,000 cycles later, in or just after its
+    // lag search.
+    if (clipped_case) begin
+      clear_status();
+      write_register(FIT, (32'h1 << START) | (32'(fit_set) << 16) | 32'(mu_shift[0]));
+      read_register(STATUS, data);
+      if (data[FIT_ERR] !== 1'b1 || data[FIT_DONE] !== 1'b0) fail($sformatf("STATUS reads %h after a fit on a clipped capture", data));
+      read_register(FIT, data);
+      if (data[BUSY] !== 1'b0) fail($sformatf("FIT reads %h after a fit on a clipped capture", data));
+      wait_dsp(4000);
+      read_register(FIT, data);
+      if (data[BUSY] !== 1'b0) fail($sformatf("FIT reads %h 4000 cycles after a fit on a clipped capture", data));
+      read_register(STATUS, data);
+      if (data[FIT_DONE] !== 1'b0) fail($sformatf("STATUS reads %h 4000 cycles after a fit on a clipped capture", data));
+      check_set(fit_set, "after the fit on a clipped capture");
+      read_register(CAPTURE, data);
+      if (data !== 32'h7) fail($sformatf("CAPTURE reads %h after the refused fit, expected 7", data));
+      clear_status();
+      return;
+    end
+
     // FIT, STARTED WHILE ANOTHER SET LOADS; A CAPTURE START AND A SECOND FIT START ARE REFUSED
     other_set = 22;
     make_set(16384 / 2, 3000);
@@ -1147,6 +1377,7 @@
     // rows of the old capture are not read before the new pointer reads zero
     old_row0 = row0_count;
     clear_status();
+    clear_of_rails(200);
     start_capture();
     read_register(STATUS, data);
     if (data[CAPTURE_DONE] !== 1'b0) fail($sformatf("STATUS reads %h just after a capture start", data));
@@ -1207,6 +1438,7 @@
     // RESTARTS WHILE ROWS 64 TO 127 ARE WRITTEN
     for (int i = 0; i < 3; i++) begin
       capture_case(40, 1'b0, 0, 1'b0, "before a restart", gap_row);
+      clear_of_rails(450);
       start_capture();
       predicted = capture_count_start + lead + 40;
       // psel comes at the next falling pclk edge, about ten obs cycles on
@@ -1223,6 +1455,21 @@
       if (row0_count - 44 - predicted < 56 || row0_count - 44 - predicted > 135) fail("the bench missed rows 64 to 127 with the restart");
     end
 
+    // FULL-SCALE VECTORS JUST BEFORE, ON AND JUST AFTER THE STORED ROWS
+    clip_case(-1, 1'b0, 0);
+    clip_case(0, 1'b0, 0);
+    clip_case(127, 1'b0, 0);
+    clip_case(128, 1'b0, 0);
+
+    // A FULL-SCALE ROW AND AN lb_valid GAP IN ONE CAPTURE
+    clip_case(40, 1'b1, 90);
+
+    // RESTARTS WITH A FULL-SCALE VECTOR IN THE WRITE CYCLE, THE TWO AFTER IT AND ON THE NEW ROW 0
+    // The restart's first two vectors still go into the old rows and must not mark the new capture.
+    for (int target = -3; target <= 0; target++) restart_clip_case(target);
+    $display("DAC row 0 came %0d to %0d vectors after the pclk edge that follows the psel of a CAPTURE write from an idle bus",
+             row0_after_min, row0_after_max);
+
     // rst_obs_n DURING A CAPTURE: NEVER A VALID COMPLETE, NO FIT; THEN LB_DELAY 0 STILL COMPLETES
     for (int i = 0; i < 3; i++) begin
       capture_case(0, 1'b0, 0, 1'b0, "before rst_obs_n", gap_row);
@@ -1698,9 +1945,12 @@
     widths = '{1.0, 5.0, 50.0};
     offsets = '{15.0, 30.0, 45.0};
 
+    // No output of set 6 reaches full scale below 600 codes of input, so every capture can be valid.
     make_set(16384 * 3 / 4, 1500);
     write_set(6);
     write_all_dc(300);
+    stream.rails = 1'b0;
+    stream.amplitude = 600;
     stream.mode = stream.RANDOM;
     loopback.mode = loopback.COUNT;
     load_and_swap(6);
@@ -1735,10 +1985,14 @@
     expect_register(IRQ_EN, 32'h1 << LOAD_DONE, "IRQ_EN after presetn");
     wait_dsp(100);
 
-    // rst_dsp_n ALONE, DURING TRAFFIC: output zero, registers reset, banks kept, other domains go on
+    // rst_dsp_n ALONE, DURING TRAFFIC AND A CAPTURE: output zero, registers reset, capture abandoned,
+    // banks kept, other domains go on
     write_register(LB_DELAY, 32'd9);
+    start_capture();
+    wait_dsp(40);
     pulse_dsp(5.0);
     wait_dsp(200);
+    expect_register(CAPTURE, 32'h0, "CAPTURE after rst_dsp_n during a capture");
     expect_register(ID, ID_VALUE, "ID after rst_dsp_n");
     expect_register(LB_GAIN, 32'h4000_0000, "LB_GAIN after rst_dsp_n");
     expect_register(LB_DELAY, 32'h0, "LB_DELAY after rst_dsp_n");
@@ -2198,6 +2452,150 @@
   endtask
 
   //==========================================================================================
+  // CLIPPED CAPTURES AND rst_dsp_n
+  //==========================================================================================
+  // A CAPTURE start or read during clip pulses and a rst_dsp_n pulse. No lb_valid gap and no
+  // rst_obs_n come near this traffic, so a read must show invalid equal to clipped. A capture that
+  // completes under the pulses holds several of them, since they come at most 35 cycles apart.
+  bit capture_known = 1'b0;                // the last CAPTURE start is known to have been performed
+  realtime capture_start_time = 0.0;
+  realtime capture_end_time = 0.0;
+  realtime traffic_reset = -1.0;           // fall of the rst_dsp_n pulse in the traffic
+  int capture_reads_judged = 0;
+
+  task automatic traffic_capture(bit write, string what);
+    logic [31:0] data;
+    logic error;
+    bit aborted;
+    int effect;
+    apb.access(write, CAPTURE, write ? 32'h1 << START : 32'h0, data, error, aborted);
+    if (aborted) begin
+      fail($sformatf("%s: access to CAPTURE did not end", what));
+      return;
+    end
+    judge_access($sformatf("%s, %s of CAPTURE from %0.1f ns", what, write ? "start" : "read", apb.start_time), write, error, data,
+                 32'h0, 1'b0, effect);
+    traffic_accesses = traffic_accesses + 1;
+    if (error !== 1'b0) begin
+      traffic_refused = traffic_refused + 1;
+      if (write) capture_known = 1'b0;
+      return;
+    end
+    if (write) begin
+      capture_known = 1'b1;
+      capture_start_time = apb.start_time;
+      capture_end_time = apb.end_time;
+      return;
+    end
+    if (data[INVALID] !== data[CLIPPED]) fail($sformatf("%s: CAPTURE reads %h with no lb_valid gap", what, data));
+    if (!capture_known) return;
+
+    // Before the pulse every capture holds clips. The pulse abandons a capture started before it, and
+    // the zero set that it leaves gives no full-scale output to a capture started after it.
+    if (traffic_reset < 0.0) begin
+      capture_reads_judged = capture_reads_judged + 1;
+      if (data[COMPLETE] === 1'b1 && data[CLIPPED] !== 1'b1) fail($sformatf("%s: CAPTURE reads %h for a capture taken under clip pulses", what, data));
+    end else if (capture_end_time < traffic_reset) begin
+      if (apb.start_time > dsp_rise) begin
+        capture_reads_judged = capture_reads_judged + 1;
+        if (data !== 32'h0) fail($sformatf("%s: CAPTURE reads %h after rst_dsp_n abandoned the capture", what, data));
+      end
+    end else if (capture_start_time > traffic_reset) begin
+      capture_reads_judged = capture_reads_judged + 1;
+      if (data[CLIPPED] !== 1'b0) fail($sformatf("%s: CAPTURE reads %h for a capture started after rst_dsp_n", what, data));
+    end
+  endtask
+
+  task automatic run_clipped_capture();
+    logic [31:0] data;
+    logic error;
+    bit aborted;
+    bit ended;
+    bit traffic_on;
+
+    stream.constant_vector = clip_base;
+    stream.mode = stream.CONSTANT;
+    loopback.mode = loopback.COUNT;
+    load_and_swap(CLIP_SET);
+    clear_status();
+
+    // EACH LANE HELD AT FULL SCALE CLIPS A CAPTURE
+    for (int l = 0; l < 8; l++) begin
+      hold_lane(l, l % 4);
+      start_capture();
+      wait_capture(12, ended);
+      if (!ended || capture_status !== 32'h7) fail($sformatf("capture with lane %0d held at %s: CAPTURE reads %h", l, code_names[l % 4], capture_status));
+      hold_lane(l, -1);
+    end
+    expect_fit_refused(CLIP_SET, "capture with lane 7 held at full scale");
+    hold_lane(2, 0);
+
+    // TWO-CYCLE rst_dsp_n DURING THE NEXT ONE
+    // The read goes out in the first pclk cycle in which the bridge must accept it, the one opened by
+    // the second rising edge after the release.
+    start_capture();
+    wait_dsp(30);
+    @(negedge pclk);
+    #2.0;
+    pulse_dsp(2.0 * period_ns);
+    repeat (2) @(posedge pclk);
+    apb.access(1'b0, CAPTURE, 32'h0, data, error, aborted);
+    if (aborted || error !== 1'b0) fail("first CAPTURE read after rst_dsp_n during a clipped capture was refused");
+    else if (data[CLIPPED] !== 1'b0 || data[INVALID] !== 1'b0) fail($sformatf("first CAPTURE read after rst_dsp_n during a clipped capture gives %h", data));
+    else if (data !== 32'h0) fail($sformatf("first CAPTURE read after rst_dsp_n during a capture gives %h, expected the reset value", data));
+    for (int l = 0; l < 8; l++) dc_model[l] = '0;
+    hold_lane(2, -1);
+
+    // rst_dsp_n DURING CAPTURE TRAFFIC WITH CLIP PULSES
+    load_and_swap(CLIP_SET);
+    clear_status();
+    traffic_accesses = 0;
+    traffic_refused = 0;
+    capture_known = 1'b0;
+    traffic_reset = -1.0;
+    traffic_on = 1'b1;
+    fork
+      begin
+        while (traffic_on) begin
+          pulse_lane(random_between(0, 7), random_between(0, 3), 1'b0);
+          wait_dsp(random_between(0, 20));
+        end
+      end
+      begin
+        for (int i = 0; i < 24; i++) traffic_capture(i % 3 == 0, "capture traffic");
+        traffic_on = 1'b0;
+      end
+      // The pulse falls in the first cycle of one of the traffic's accesses 6 to 17, which the bridge
+      // must then refuse: that fall is seen from the edge that ends the access's third cycle, and no
+      // access completes in fewer than four. A pulse at a random time can instead fall where every
+      // access completes or waits for the flush (the APB side sees the reset at two or three edges),
+      // and the per-access judgement then expects no refusal at all.
+      begin
+        longint reset_access;
+        reset_access = apb.accesses + longint'(random_between(6, 17));
+        wait (apb.accesses == reset_access);
+        #(real'(random_between(0, 4000)) / 1000.0);
+        traffic_reset = $realtime;
+        pulse_dsp(5.0);
+      end
+    join
+    $display("capture traffic: %0d accesses, %0d refused at rst_dsp_n, %0d CAPTURE reads judged", traffic_accesses,
+             traffic_refused, capture_reads_judged);
+    if (traffic_refused == 0) fail("rst_dsp_n during the capture traffic refused no access");
+    for (int l = 0; l < 8; l++) dc_model[l] = '0;
+
+    // A CLEAN CAPTURE AFTER IT
+    load_and_swap(CLIP_SET);
+    wait_dsp(20);
+    start_capture();
+    wait_capture(12, ended);
+    if (!ended || capture_status !== 32'h2) fail($sformatf("capture after the capture traffic: CAPTURE reads %h", capture_status));
+    expect_register(ID, ID_VALUE, "ID");
+    stream.mode = stream.ZERO;
+    wait_dsp(20);
+  endtask
+
+  //==========================================================================================
   // MAIN
   //==========================================================================================
   bit reset_done = 1'b0;
@@ -2213,6 +2611,7 @@
     for (int w = 0; w < SET_WORDS; w++) set_words[w] = '0;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("next_case=%s", next_case));
     void'($value$plusargs("obs_ps=%d", obs_period_ps));
     void'($value$plusargs("obs_phase_ps=%d", obs_phase_ps));
     void'($value$plusargs("obs_jitter_ps=%d", obs_jitter_ps));
@@ -2256,7 +2655,8 @@
   initial begin
     wait (reset_done);
     if (test == "fit") begin
-      run_fit();
+      run_fit(case_name);
+      if (next_case != "") run_fit(next_case);
       finish_run();
     end
   end
@@ -2277,6 +2677,7 @@
       // takes at most 12 runs.
       power_on_reset();
       run_clip();
+      run_clipped_capture();
       finish_run();
     end
   end
@@ -2301,6 +2702,7 @@
     wait (reset_done);
     if (test == "clip") begin
       run_clip();
+      run_clipped_capture();
       finish_run();
     end
   end
diff -ruN a/tb/iqc_tb_stream.sv b/tb/iqc_tb_stream.sv
--- a/tb/iqc_tb_stream.sv	2026-12-22 17:55:21.454188143 +0000
+++ b/tb/iqc_tb_stream.sv	2026-12-22 17:55:21.467000676 +0000
@@ -37,6 +37,9 @@
   bit check_on = 1'b0;
   bit count_on = 1'b0;
   longint skip_until = 0;
+  longint overlay_at = -1;              // input vector that takes overlay_vector where overlay_mask is set
+  logic [191:0] overlay_vector = '0;
+  logic [191:0] overlay_mask = '0;
 
   // STATE AND RESULTS
   longint cycle = 0;
@@ -392,6 +395,7 @@
       end
       default: data = '0;
     endcase
+    if (cycle == overlay_at) data = (data & ~overlay_mask) | (overlay_vector & overlay_mask);
     // A requested strobe goes on a valid vector.
     if (frame_request) begin
       frame = 1'b1;
