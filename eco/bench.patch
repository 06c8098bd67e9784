diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 23:32:06.126037227 +0000
+++ b/tb/README.rst	2026-12-21 23:32:18.456039375 +0000
@@ -27,6 +27,9 @@
 ``BENCH ERROR``. A watchdog ends a run after 250 us of simulated time, or as soon as it has
 counted more than 50 errors.
 
+The bench is written for release 1.1. It expects ``ID`` to read revision 1 and the clip
+flags to be there, so on the 1.0 RTL every run fails at its first ``ID`` read.
+
 Runs
 ----
 
@@ -102,12 +105,14 @@
 ``+test=apb``                                reset values, field widths, ``pslverr`` and zero data for 8
                                              undefined addresses, every undefined word below 0x100 and
                                              writes to read-only places, ``ID`` read with address bits 1
-                                             and 0 set,
+                                             and 0 set, ones written to ``CLIP`` and ``STATUS`` while no
+                                             output is at full scale,
                                              ``STATUS`` write-one-to-clear and ``irq``; then 240 accesses
                                              (180 reads of all-zero and all-one tap words and DC
                                              registers, 30 writes and 30 reads of ``LB_GAIN`` alternating
                                              0 and all ones) with the pclk phase moved by 173 ps and now and
-                                             then 3 ns before each, every ``prdata`` checked
+                                             then 3 ns before each, every ``prdata`` checked; then, after
+                                             a power-on reset, the checks of ``+test=clip``
 ``+test=resets_apb``                         ``rst_dsp_n`` pulses of 1, 5 and 50 ns at 15 points 0.4 to
                                              88 ns into a tap-word write and a read, two of them 50 ps
                                              either side of a pclk edge. This access, the read-back of
@@ -141,6 +146,20 @@
                                              it, so strobes change nothing; the banks' set reloads; with
                                              clk_dsp and clk_obs stopped and ``test_mode`` high, registers
                                              are written and read on scan_clk
+``+test=clip``                               under the identity set, with every lane one step inside full
+                                             scale (0x7FE and 0x801 on both rails), one vector with each
+                                             of the four full-scale codes on each lane sets that lane's
+                                             ``CLIP`` bit alone, while ``irq`` stays low under ``IRQ_EN``
+                                             0x3f; a write of zero, and ones on clear bits, change
+                                             nothing; a lane held at full scale keeps its bit through
+                                             three clears; a handler clears bit 2, lane 5 clips, and the
+                                             handler's ``STATUS`` write leaves the clip flag and ``irq``
+                                             high until bit 5 is cleared; ``IRQ_EN`` bit 6 gates the
+                                             flag; with a lane held at full scale, a two-cycle
+                                             ``rst_dsp_n`` and a read in the first pclk cycle that the
+                                             bridge must accept, which gives zero; a 5 ns ``rst_dsp_n``
+                                             amid random clips, reads and clears; the flags again after
+                                             a reload
 ============================================ ============================================================
 
 The lane is signed off with ``+test=workload`` alone, so that run also carries the lane's
@@ -150,6 +169,11 @@
 changes on a rising pclk edge, the synchronizer may take it on that edge or the next, so both
 readings of that one window edge are accepted.
 
+The clip run keeps a record of the full-scale codes seen on ``dac_data``. The bench knows the
+clk_dsp cycle of an access only to within its psel and the rising pclk edge that opens its last
+cycle, so a code that falls between the two may or may not be seen by a read or removed by a clear,
+and the record accepts both. A directed read must find the record closed on the value it expects.
+
 The ``resets_apb`` run was revised twice while the *IQC specification* settled this window. It
 first required ``pslverr`` for every access that a pulse overlapped, then for every access that
 started in the window. It now requires ``pslverr`` only where the reset is seen at an edge from
@@ -191,6 +215,10 @@
   follow it, so a shadow word left over from before a clk_dsp reset never reaches the output.
 - Fit results are checked on the three constant-vector cases only, which do not depend on how
   the two captures line up. The fit on the loopback run's count captures is not checked.
+- The cycle in which a ``CLIP`` bit sets or a clear acts. The rule that a clip wins over a clear
+  of its bit in the same cycle is checked with a lane held at full scale, so that every clear meets
+  a clip. A design in which the clear wins, and the next cycle's clip sets the bit again, differs
+  from a correct one only by the cycle of the clear, which the ports do not show, so it passes.
 
 Mutants
 -------
diff -ruN a/tb/iqc_tb.sv b/tb/iqc_tb.sv
--- a/tb/iqc_tb.sv	2026-12-21 23:32:06.126551443 +0000
+++ b/tb/iqc_tb.sv	2026-12-21 23:32:06.269694393 +0000
@@ -12,6 +12,7 @@
   localparam logic [15:0] LAG = 16'h0018;
   localparam logic [15:0] STATUS = 16'h001C;
   localparam logic [15:0] IRQ_EN = 16'h0020;
+  localparam logic [15:0] CLIP = 16'h0024;
   localparam logic [15:0] DC = 16'h0040;
   localparam logic [15:0] TAP_WINDOW = 16'h4000;
   localparam logic [15:0] DAC_WINDOW = 16'h8000;
@@ -22,7 +23,7 @@
   localparam int SETS = 26;
   localparam int SET_WORDS = 8 * TAPS;
   localparam int WORDS = 1280;                  // the tap window, of which SETS x SET_WORDS hold sets
-  localparam logic [31:0] ID_VALUE = 32'h0000_1a06;
+  localparam logic [31:0] ID_VALUE = 32'h0001_1a06;     // revision 1, SETS 26, TAPS 6
   localparam int START = 31;
   localparam int BUSY = 30;
   localparam int PENDING = 29;
@@ -34,6 +35,7 @@
   localparam int LOAD_ERR = 3;
   localparam int CAPTURE_ERR = 4;
   localparam int FIT_ERR = 5;
+  localparam int CLIP_FLAG = 6;                // read only, the OR of CLIP
 
   // PORTS
   logic         clk_dsp;
@@ -1159,7 +1161,9 @@
     check_loop_rows(255, "capture after a complete one");
     check_dac_rows("capture after a complete one");
     note_capture_lead(255, "capture after a complete one");
-    expect_register(STATUS, 32'h1 << CAPTURE_DONE, "STATUS after the capture");
+    // The identity set passes the COUNT samples through, and their Q has long since reached both
+    // full-scale codes, so the clip flag is set by now.
+    expect_register(STATUS, (32'h1 << CAPTURE_DONE) | (32'h1 << CLIP_FLAG), "STATUS after the capture");
 
     // A FIT OF A SCRATCH SET ON THE COUNT CAPTURES: reads of either capture wait for the engine and
     // return their own rows, and the fit ends
@@ -1190,7 +1194,7 @@
         break;
       end
     end
-    expect_register(STATUS, 32'h1 << FIT_DONE, "STATUS after the fit on the COUNT captures");
+    expect_register(STATUS, (32'h1 << FIT_DONE) | (32'h1 << CLIP_FLAG), "STATUS after the fit on the COUNT captures");
     clear_status();
 
     // GAPS JUST BEFORE, ON THE FIRST, A MIDDLE AND THE LAST ROW, AND JUST AFTER
@@ -1257,6 +1261,7 @@
     expect_register(LAG, 32'h0, "LAG reset");
     expect_register(STATUS, 32'h0, "STATUS reset");
     expect_register(IRQ_EN, 32'h0, "IRQ_EN reset");
+    expect_register(CLIP, 32'h0, "CLIP reset");
     for (int l = 0; l < 8; l++) expect_register(DC + 16'(4 * l), 32'h0, "DC reset");
 
     // FIELDS
@@ -1267,22 +1272,28 @@
     write_register(FIT, 32'h7fff_ffff);
     expect_register(FIT, 32'h001f_000f, "FIT fields");
     write_register(IRQ_EN, 32'hffff_ffff);
-    expect_register(IRQ_EN, 32'h0000_003f, "IRQ_EN field");
+    expect_register(IRQ_EN, 32'h0000_007f, "IRQ_EN field");
     write_register(IRQ_EN, 32'h0);
+
+    // No sample reaches full scale in this run, so writes of ones set neither CLIP nor the clip flag.
+    write_register(CLIP, 32'hffff_ffff);
+    expect_register(CLIP, 32'h0, "CLIP after a write of ones");
+    write_register(STATUS, 32'hffff_ffff);
+    expect_register(STATUS, 32'h0, "STATUS after a write of ones");
     for (int l = 0; l < 8; l++) begin
       write_register(DC + 16'(4 * l), 32'hff00_0000 | 32'(l * 24'h111111));
       expect_register(DC + 16'(4 * l), 32'(l * 24'h111111), "DC field");
     end
 
     // REFUSED ACCESSES
-    undefined = '{16'h0024, 16'h003c, 16'h0060, 16'h1000, 16'h6800, 16'h8c00, 16'hac00, 16'hfffc};
+    undefined = '{16'h0028, 16'h003c, 16'h0060, 16'h1000, 16'h6800, 16'h8c00, 16'hac00, 16'hfffc};
     for (int i = 0; i < 8; i++) begin
       expect_refused(1'b0, 16'(undefined[i]), "undefined address");
       expect_refused(1'b1, 16'(undefined[i]), "undefined address");
     end
     // every word of the first 256 bytes, and ID with address bits 1 and 0 set
     for (int address = 0; address < 16'h100; address += 4) begin
-      if (address <= IRQ_EN || (address >= DC && address < DC + 16'h20)) begin
+      if (address <= CLIP || (address >= DC && address < DC + 16'h20)) begin
         read_register(16'(address), data);
       end else begin
         expect_refused(1'b0, 16'(address), "register page");
@@ -1783,6 +1794,410 @@
   endtask
 
   //==========================================================================================
+  // CLIP FLAGS: FULL-SCALE CODES, CLEARS, THE INTERRUPT AND rst_dsp_n
+  //==========================================================================================
+  // CLIP RECORD
+  // Kept from the codes seen on dac_data. clip_sure holds the bits that a read must show and
+  // clip_maybe the bits that it may show. The bench knows the clk_dsp cycle of an access only to
+  // within its psel and the rising pclk edge that opens its last cycle, so the events between the two
+  // are open: a read may or may not see them and a clear may or may not remove them.
+  logic [7:0] clip_sure = '0;
+  logic [7:0] clip_maybe = '0;
+  logic [7:0] clip_window = '0;             // lanes with an event since the last psel
+  realtime clip_window_first [8];          // first such event
+  realtime clip_last [8];                  // last event that no reset has cleared
+  realtime clip_reset_end = 0.0;
+  int clip_events [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+
+  function automatic bit full_scale(logic [23:0] sample);
+    return sample[23:12] === 12'h7ff || sample[23:12] === 12'h800 || sample[11:0] === 12'h7ff || sample[11:0] === 12'h800;
+  endfunction
+
+  // Codes seen from the fall of rst_dsp_n until its release, and at least six cycles after the fall,
+  // go to the open access only. The logic sees the reset a few cycles after the port, and the codes
+  // that reach dac_data before then are cleared with the rest.
+  always @(negedge clk_dsp) begin
+    if (started) begin
+      for (int l = 0; l < 8; l++) begin
+        if (full_scale(dac_data[24 * l +: 24])) begin
+          clip_events[l] = clip_events[l] + 1;
+          if (!clip_window[l]) clip_window_first[l] = $realtime;
+          clip_window[l] = 1'b1;
+          if (rst_dsp_n === 1'b1 && $realtime >= clip_reset_end) begin
+            clip_sure[l] = 1'b1;
+            clip_maybe[l] = 1'b1;
+            clip_last[l] = $realtime;
+          end
+        end
+      end
+    end
+  end
+
+  always @(negedge rst_dsp_n) begin
+    clip_sure = '0;
+    clip_maybe = '0;
+    clip_reset_end = $realtime + 6.0 * period_ns;
+  end
+
+  // One access with the record's bounds over it. A clear that ended with pslverr may or may not
+  // have been performed.
+  task automatic clip_access(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] data,
+                             output logic error, output logic [7:0] sure, output logic [7:0] maybe);
+    bit aborted;
+    logic [7:0] maybe_before;
+    longint accesses_before;
+    accesses_before = apb.accesses;
+    fork
+      apb.access(write, address, value, data, error, aborted);
+      begin
+        wait (apb.accesses != accesses_before);
+        sure = clip_sure;
+        maybe_before = clip_maybe;
+        clip_window = '0;
+      end
+    join
+    if (aborted) fail($sformatf("access to %h did not end", address));
+    maybe = maybe_before;
+    for (int l = 0; l < 8; l++) begin
+      if (clip_window[l] && clip_window_first[l] < apb.last_cycle_time) maybe[l] = 1'b1;
+    end
+    if (write && address == CLIP) begin
+      for (int l = 0; l < 8; l++) begin
+        if (value[l]) begin
+          clip_sure[l] = clip_window[l] && clip_last[l] > apb.last_cycle_time && clip_last[l] > dsp_fall;
+          if (error === 1'b0) clip_maybe[l] = clip_window[l];
+        end
+      end
+    end
+  endtask
+
+  task automatic clear_clip(logic [7:0] mask, string what);
+    logic [31:0] data;
+    logic error;
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    clip_access(1'b1, CLIP, {24'h0, mask}, data, error, sure, maybe);
+    if (error !== 1'b0) fail($sformatf("%s: write of %h to CLIP ended with pslverr", what, mask));
+  endtask
+
+  // A read whose value the stimulus fixes; the record must give the same, or the stimulus left a
+  // bit open.
+  task automatic expect_clip(logic [7:0] expected, string what);
+    logic [31:0] data;
+    logic error;
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    clip_access(1'b0, CLIP, 32'h0, data, error, sure, maybe);
+    if (error !== 1'b0) fail($sformatf("%s: read of CLIP ended with pslverr", what));
+    else if (data !== {24'h0, expected}) fail($sformatf("%s: CLIP reads %h, expected %h", what, data, expected));
+    else if (sure !== expected || maybe !== expected) fail($sformatf("%s: the stimulus leaves CLIP open between %h and %h", what, sure, maybe));
+  endtask
+
+  // STATUS with bits 5 to 0 as given and the clip flag the OR of the record.
+  task automatic expect_status(logic [5:0] expected, bit clip_flag, string what);
+    logic [31:0] data;
+    logic error;
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    clip_access(1'b0, STATUS, 32'h0, data, error, sure, maybe);
+    if (error !== 1'b0) fail($sformatf("%s: read of STATUS ended with pslverr", what));
+    else if (data !== {25'h0, clip_flag, expected}) begin
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, data, {25'h0, clip_flag, expected}));
+    end else if ((sure != 0) !== clip_flag || (maybe != 0) !== clip_flag) begin
+      fail($sformatf("%s: the stimulus leaves CLIP open between %h and %h", what, sure, maybe));
+    end
+  endtask
+
+  // irq must keep irq_level at every falling pclk edge while irq_watch is set.
+  bit irq_watch = 1'b0;
+  logic irq_level = 1'b0;
+  string irq_reason = "";
+
+  always @(negedge pclk) begin
+    if (irq_watch && irq !== irq_level) begin
+      fail($sformatf("irq is %b %s", irq, irq_reason));
+      irq_watch = 1'b0;
+    end
+  end
+
+  task automatic watch_irq(logic level, string reason);
+    irq_level = level;
+    irq_reason = reason;
+    irq_watch = 1'b1;
+  endtask
+
+  // FULL-SCALE STIMULUS
+  // Under the identity set every lane passes its own sample through, so one vector puts a code on one
+  // lane. Between pulses each lane sits one step inside full scale on both rails.
+  localparam int CLIP_SET = 11;
+  logic [191:0] clip_base = '0;
+  string code_names [4] = '{"I 0x7FF", "I 0x800", "Q 0x7FF", "Q 0x800"};
+
+  function automatic logic [23:0] inside_sample(int lane);
+    return (lane % 2 == 0) ? {12'h7fe, 12'h801} : {12'h801, 12'h7fe};
+  endfunction
+
+  function automatic logic [23:0] full_scale_sample(int lane, int code);
+    logic [23:0] sample;
+    sample = inside_sample(lane);
+    case (code)
+      0: sample[23:12] = 12'h7ff;
+      1: sample[23:12] = 12'h800;
+      2: sample[11:0] = 12'h7ff;
+      default: sample[11:0] = 12'h800;
+    endcase
+    return sample;
+  endfunction
+
+  // The stream takes the vector at the next falling edge.
+  task automatic drive_base();
+    @(posedge clk_dsp);
+    stream.constant_vector = clip_base;
+  endtask
+
+  task automatic hold_lane(int lane, int code);
+    clip_base[24 * lane +: 24] = (code < 0) ? inside_sample(lane) : full_scale_sample(lane, code);
+    drive_base();
+    wait_dsp(12);
+  endtask
+
+  // One vector with a full-scale code on one lane, waited for until it has left dac_data.
+  task automatic pulse_lane(int lane, int code, bit seen);
+    int events_before;
+    events_before = clip_events[lane];
+    @(posedge clk_dsp);
+    stream.constant_vector = clip_base;
+    stream.constant_vector[24 * lane +: 24] = full_scale_sample(lane, code);
+    drive_base();
+    wait_dsp(12);
+    if (seen && clip_events[lane] != events_before + 1) begin
+      fail($sformatf("lane %0d: %0d full-scale outputs from one vector of %s", lane, clip_events[lane] - events_before, code_names[code]));
+    end
+  endtask
+
+  int traffic_accesses = 0;
+  int traffic_refused = 0;
+
+  // A read during traffic, judged against the reset window and the record's bounds.
+  task automatic traffic_read(logic [15:0] address, string what);
+    logic [31:0] data;
+    logic error;
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    logic [7:0] bits;
+    int effect;
+    clip_access(1'b0, address, 32'h0, data, error, sure, maybe);
+    judge_access($sformatf("%s, read of %h from %0.1f ns", what, address, apb.start_time), 1'b0, error, data, 32'h0, 1'b0, effect);
+    traffic_accesses = traffic_accesses + 1;
+    if (error !== 1'b0) begin
+      traffic_refused = traffic_refused + 1;
+      return;
+    end
+    if (address == CLIP) begin
+      bits = data[7:0];
+      if (data[31:8] !== 24'h0 || (bits & sure) !== sure || (bits & ~maybe) !== 8'h0) begin
+        fail($sformatf("%s: CLIP reads %h, the record gives %h to %h", what, data, sure, maybe));
+      end
+    end else if (data[31:7] !== 25'h0 || data[5:0] !== 6'h0 || (sure != 0 && data[CLIP_FLAG] !== 1'b1) ||
+                 (maybe == 0 && data[CLIP_FLAG] !== 1'b0)) begin
+      fail($sformatf("%s: STATUS reads %h, the record gives CLIP %h to %h", what, data, sure, maybe));
+    end
+  endtask
+
+  task automatic traffic_clear(logic [7:0] mask, string what);
+    logic [31:0] data;
+    logic error;
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    int effect;
+    clip_access(1'b1, CLIP, {24'h0, mask}, data, error, sure, maybe);
+    judge_access($sformatf("%s, clear of %h from %0.1f ns", what, mask, apb.start_time), 1'b1, error, data, 32'h0, 1'b0, effect);
+    traffic_accesses = traffic_accesses + 1;
+    if (error !== 1'b0) traffic_refused = traffic_refused + 1;
+  endtask
+
+  task automatic run_clip();
+    logic [31:0] data;
+    logic error;
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    logic [7:0] handler_clip;
+    logic [31:0] handler_status;
+    bit traffic_on;
+    int base;
+    int events_before;
+
+    // IDENTITY SET, EVERY LANE ONE STEP INSIDE FULL SCALE
+    // Every word of this set has a zero low half, so one low-half write serves all 48 high halves.
+    make_identity();
+    base = word_index(CLIP_SET, 0, 0);
+    write_register(TAP_WINDOW + 16'(8 * base), 32'h0);
+    for (int w = 0; w < SET_WORDS; w++) begin
+      write_register(TAP_WINDOW + 16'(8 * (base + w) + 4), set_words[w][63:32]);
+      bank_model[base + w] = set_words[w];
+    end
+    for (int l = 0; l < 8; l++) clip_base[24 * l +: 24] = inside_sample(l);
+    stream.constant_vector = clip_base;
+    stream.mode = stream.CONSTANT;
+    load_and_swap(CLIP_SET);
+    wait_dsp(20);
+    expect_clip(8'h0, "every lane one step inside full scale");
+    clear_status();
+
+    // EACH CODE ON EACH LANE SETS ITS OWN BIT, AND irq STAYS LOW WITHOUT IRQ_EN BIT 6
+    write_register(IRQ_EN, 32'h3f);
+    wait_pclk(6);
+    watch_irq(1'b0, "with only the clip flag set and IRQ_EN 0x3f");
+    for (int c = 0; c < 4; c++) begin
+      for (int l = 0; l < 8; l++) begin
+        pulse_lane(l, c, 1'b1);
+        expect_clip(8'h1 << l, $sformatf("lane %0d at %s", l, code_names[c]));
+        clear_clip(8'h1 << l, $sformatf("lane %0d at %s", l, code_names[c]));
+      end
+    end
+    expect_clip(8'h0, "after the last single-lane clear");
+
+    // WRITE ONE TO CLEAR: zeros leave bits, and ones on clear bits set nothing
+    pulse_lane(1, 0, 1'b1);
+    pulse_lane(4, 3, 1'b1);
+    pulse_lane(6, 1, 1'b1);
+    expect_clip(8'h52, "lanes 1, 4 and 6");
+    clear_clip(8'h00, "write of zero");
+    expect_clip(8'h52, "after a write of zero");
+    clear_clip(8'hbd, "write of ones on bit 4 and the clear bits");
+    expect_clip(8'h42, "after ones on bit 4 and the clear bits");
+    expect_status(6'h0, 1'b1, "lanes 1 and 6");
+    clear_clip(8'hff, "write of ones");
+    expect_clip(8'h0, "after a write of ones");
+    expect_status(6'h0, 1'b0, "after CLIP is cleared");
+    irq_watch = 1'b0;
+
+    // A LANE HELD AT FULL SCALE: every cycle brings an event, so every clear meets one
+    write_register(IRQ_EN, 32'h1 << CLIP_FLAG);
+    hold_lane(3, 1);
+    pulse_lane(0, 2, 1'b1);
+    wait_pclk(6);
+    watch_irq(1'b1, "while lane 3 is held at full scale");
+    expect_clip(8'h09, "lane 3 held, lane 0 pulsed");
+    for (int i = 0; i < 3; i++) begin
+      clear_clip(8'hff, "clear with lane 3 held");
+      expect_clip(8'h08, "after a clear with lane 3 held");
+    end
+    expect_status(6'h0, 1'b1, "lane 3 held");
+    irq_watch = 1'b0;
+    hold_lane(3, -1);
+    clear_clip(8'h08, "lane 3 released");
+    expect_clip(8'h0, "lane 3 released");
+    wait_pclk(6);
+    if (irq !== 1'b0) fail("irq high after CLIP was cleared");
+
+    // INTERRUPT HANDLER WITH A CLIP BETWEEN ITS WRITES
+    // The handler clears the CLIP bits that it read, lane 5 clips, and the handler then writes back
+    // the STATUS it read. STATUS ignores the write to its clip flag, so irq must hold while bit 5 is set.
+    pulse_lane(2, 0, 1'b1);
+    wait_pclk(6);
+    if (irq !== 1'b1) fail("irq low with CLIP bit 2 set and IRQ_EN bit 6 set");
+    read_register(STATUS, handler_status);
+    read_register(CLIP, data);
+    handler_clip = data[7:0];
+    if (handler_status !== 32'h1 << CLIP_FLAG || handler_clip !== 8'h04) begin
+      fail($sformatf("the handler reads STATUS %h and CLIP %h, expected %h and 04", handler_status, data, 32'h1 << CLIP_FLAG));
+    end
+    clear_clip(handler_clip, "the handler's clear");
+    pulse_lane(5, 3, 1'b1);
+    fork
+      write_register(STATUS, handler_status);
+      begin
+        wait_pclk(6);
+        watch_irq(1'b1, "while CLIP bit 5 is set, after the handler's STATUS write");
+      end
+    join
+    expect_status(6'h0, 1'b1, "after the handler's STATUS write");
+    expect_clip(8'h20, "after the handler's STATUS write");
+
+    // IRQ_EN BIT 6 ALONE GATES THE CLIP FLAG
+    irq_watch = 1'b0;
+    write_register(IRQ_EN, 32'h3f);
+    wait_pclk(6);
+    if (irq !== 1'b0) fail("irq high with CLIP bit 5 set and IRQ_EN 0x3f");
+    write_register(IRQ_EN, 32'h1 << CLIP_FLAG);
+    wait_pclk(6);
+    if (irq !== 1'b1) fail("irq low with CLIP bit 5 set and IRQ_EN bit 6 set again");
+    clear_clip(8'h20, "the handler's second clear");
+    wait_pclk(6);
+    if (irq !== 1'b0) fail("irq high after the handler cleared CLIP bit 5");
+    expect_status(6'h0, 1'b0, "after the handler's second clear");
+
+    // TWO-CYCLE rst_dsp_n WITH LANE 6 HELD AT FULL SCALE
+    // The read goes out in the first pclk cycle in which the bridge must accept it, the one opened by
+    // the second rising edge after the release.
+    hold_lane(6, 2);
+    wait_pclk(6);
+    expect_clip(8'h40, "lane 6 held before rst_dsp_n");
+    if (irq !== 1'b1) fail("irq low with lane 6 held and IRQ_EN bit 6 set");
+    @(negedge pclk);
+    #2.0;
+    pulse_dsp(2.0 * period_ns);
+    repeat (2) @(posedge pclk);
+    clip_access(1'b0, CLIP, 32'h0, data, error, sure, maybe);
+    if (error !== 1'b0) fail("first CLIP read after a two-cycle rst_dsp_n ended with pslverr");
+    else if (data !== 32'h0) fail($sformatf("first CLIP read after a two-cycle rst_dsp_n gives %h", data));
+    for (int l = 0; l < 8; l++) dc_model[l] = '0;
+    expect_status(6'h0, 1'b0, "after the two-cycle rst_dsp_n");
+    expect_register(IRQ_EN, 32'h0, "IRQ_EN after the two-cycle rst_dsp_n");
+    wait_dsp(100);
+    expect_clip(8'h0, "lane 6 held at the input, 100 cycles after rst_dsp_n");
+    if (irq !== 1'b0) fail("irq high after the two-cycle rst_dsp_n");
+
+    // rst_dsp_n DURING CLIPS AND APB TRAFFIC
+    hold_lane(6, -1);
+    load_and_swap(CLIP_SET);
+    clear_status();
+    events_before = clip_events.sum();
+    traffic_on = 1'b1;
+    fork
+      begin
+        while (traffic_on) begin
+          pulse_lane(random_between(0, 7), random_between(0, 3), 1'b0);
+          wait_dsp(random_between(0, 20));
+        end
+      end
+      begin
+        for (int i = 0; i < 18; i++) begin
+          case (i % 3)
+            0: traffic_read(CLIP, "clip traffic");
+            1: traffic_clear(8'(random_between(0, 255)), "clip traffic");
+            default: traffic_read(STATUS, "clip traffic");
+          endcase
+        end
+        traffic_on = 1'b0;
+      end
+      begin
+        wait_pclk(110);
+        #(real'(random_between(0, 9000)) / 1000.0);
+        pulse_dsp(5.0);
+      end
+    join
+    $display("clip traffic: %0d accesses, %0d refused at rst_dsp_n, %0d full-scale outputs", traffic_accesses, traffic_refused,
+             clip_events.sum() - events_before);
+    if (traffic_refused == 0) fail("rst_dsp_n during the clip traffic refused no access");
+    for (int l = 0; l < 8; l++) dc_model[l] = '0;
+    wait_dsp(20);
+    expect_clip(8'h0, "after rst_dsp_n during traffic");
+
+    // AND AGAIN AFTER A RELOAD
+    load_and_swap(CLIP_SET);
+    pulse_lane(7, 1, 1'b1);
+    expect_clip(8'h80, "lane 7 after the reload");
+    expect_status(6'h1 << LOAD_DONE, 1'b1, "lane 7 after the reload");
+    clear_clip(8'hff, "after the reload");
+    expect_clip(8'h0, "cleared after the reload");
+    expect_register(ID, ID_VALUE, "ID");
+    stream.mode = stream.ZERO;
+    wait_dsp(20);
+  endtask
+
+  //==========================================================================================
   // MAIN
   //==========================================================================================
   bit reset_done = 1'b0;
@@ -1805,7 +2220,7 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     $display("test %s, clk_dsp %0.5f ns, clk_obs %0d ps (phase %0d, jitter %0d)", test, period_ns, obs_period_ps,
              obs_phase_ps, obs_jitter_ps);
-    if (!(test inside {"workload", "filter", "taps_map", "fit", "loopback", "apb", "resets_apb", "resets_domains"})) begin
+    if (!(test inside {"workload", "filter", "taps_map", "fit", "loopback", "apb", "resets_apb", "resets_domains", "clip"})) begin
       fail($sformatf("no test named %s", test));
       finish_run();
     end
@@ -1858,6 +2273,10 @@
     wait (reset_done);
     if (test == "apb") begin
       run_apb();
+      // The clip checks follow in the same run, after a power-on reset, since the sign-off
+      // takes at most 12 runs.
+      power_on_reset();
+      run_clip();
       finish_run();
     end
   end
@@ -1877,6 +2296,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (reset_done);
+    if (test == "clip") begin
+      run_clip();
+      finish_run();
+    end
+  end
 
   // WATCHDOG
   // The longest run takes about 105 us of simulated time. A run that goes wrong stops early, once it
