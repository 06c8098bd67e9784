diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,8 +27,9 @@
 ``BENCH ERROR``. A watchdog ends a run after 250 us of simulated time, or as soon as it has
 counted more than 50 errors.
 
-The bench is written for release 1.2. It expects ``ID`` to read revision 2, the clip flags
-and ``CAPTURE.clipped``, so on the 1.0 and 1.1 RTL every run fails at its first ``ID`` read.
+The bench is written for release 1.3 and its 1.2 GHz grade. It expects ``ID`` to read revision
+3, the clip flags and ``CAPTURE.clipped``, so on the RTL of an earlier release every run fails at
+its first ``ID`` read.
 
 Runs
 ----
@@ -185,8 +186,42 @@
                                              gives zero; 8 starts and 16 reads of ``CAPTURE`` amid random
                                              clips with a 5 ns ``rst_dsp_n`` at a random point, judged
                                              as below; a capture after it reads 0x2
+``+test=reset_refusal``                      an ``ID`` read, then at once or after one or two idle pclk
+                                             cycles a ``DC3`` write or a ``LOAD`` start, with a
+                                             ``rst_dsp_n`` pulse of 0.1 to 25 ns falling 30 to 85 ns
+                                             after the read's ``pready``, in 120 writes and 60 starts.
+                                             A write that ends with ``pslverr`` must leave ``DC3`` at
+                                             zero, and a start that ends with it must leave ``LOAD``
+                                             neither busy nor pending, with no ``load_err`` from the
+                                             next start. The run fails if no write or no start ends
+                                             with ``pslverr``
+``+test=capture_cut``                        ``rst_obs_n`` pulses of 0.2 to 5 ns, 10, 50 and 90 clk_dsp
+                                             cycles after the ``pready`` of a ``CAPTURE`` start, while
+                                             rows are written at ``LB_DELAY`` 0 and in the hold at 200,
+                                             and ``rst_obs_n`` low at the start and released 20, 60 or
+                                             400 cycles after it: each capture ends reading 0x1, with
+                                             ``STATUS`` 0x2 and ``irq`` high under ``IRQ_EN`` bit 1,
+                                             and the FIT is refused. A capture started in ``rst_obs_n``
+                                             and a whole one at ``LB_DELAY`` 200 are polled at once
+                                             after the start, and ``irq`` must be low at the ``psel``
+                                             of every ``CAPTURE`` read that finds the capture busy. The
+                                             first read must find it busy. A restart shows no capture
+                                             done until the restarted capture completes, and a whole
+                                             capture still completes
+``+test=refused_starts``                     ``LOAD`` and ``FIT`` starts refused for a set of 26 or
+                                             more, with no capture since the reset, with set 7's swap
+                                             pending, during a capture, while a fit runs and on a
+                                             capture with an ``lb_valid`` gap: each sets its error bit
+                                             and leaves the register reading as before (``LOAD`` 0x7
+                                             or 0x2000_0007, ``FIT`` 0x000C_0006, 0x4007_0009 or
+                                             0x0007_0009). The swap that follows is set 7's, checked
+                                             at the output, and the fit ends with its own set and step
 ============================================ ============================================================
 
+The reset_refusal, capture_cut and refused_starts checks also run at the end of the
+resets_apb, resets_domains and apb runs, after a power-on reset, since the sign-off takes at
+most 12 runs; their own names run them alone.
+
 The lane is signed off with ``+test=workload`` alone, so that run also carries the lane's
 Booth digit and set reset checks.
 
@@ -226,6 +261,29 @@
 the end of the access's third cycle until it completes, so an access whose ``psel`` rises in the
 cycle opened by the second edge after the release or later must be performed.
 
+The reset_refusal run aims its pulse at the edge on which the pclk side raises the write's
+request. After a read, that edge comes about 60 ns after the read's ``pready``, once the bridge
+has seen the read's acknowledge fall, so a write that follows at once or one or two cycles later
+is raised on the same edge. A pulse that falls 40 to 58 ns after the ``pready`` is seen by the
+APB side only after that edge, and the write then ends with ``pslverr``. A short pulse has by
+then released the clk_dsp logic, which must still not take the request. A pulse that falls
+earlier refuses the write before its request rises, and one that falls later either holds the
+clk_dsp logic in reset when the request arrives or clears the write that it has performed. An
+access that completes is not judged here, since the resets_apb run judges the window. On release
+1.2's RTL, with its ``ID`` revision set to 3 and the limit of 50 errors lifted, 28 of the 104
+writes and 13 of the 52 starts that ended with ``pslverr`` were performed after the reset, at
+941 ps and at 833 ps. All of them came from pulses of 15 ns or less that fell 41.7 to 57.3 ns
+after the ``pready``.
+
+The capture_cut run judges ``capture_done`` during a capture through ``irq``, which rises only
+after the status bit has set, so a level seen at a read's ``psel`` was set before the read is
+performed. A ``STATUS`` read cannot be judged this way, because only a ``CAPTURE`` read after it
+could show that the capture was still busy. A capture started in ``rst_obs_n`` ends 160 to 175 ns
+after the ``psel`` of its start (130 clk_dsp cycles after the edge that performs the write), and
+an access takes 100 ns, so only the first read after the start is performed inside it. On
+release 1.3 that read is performed 22 ns before the capture ends at 941 ps, and 9 ns before it on
+the grade at 833 ps.
+
 The specification gives no fit time, so the fit2 run holds the engine to its own. On the RTL of
 commit 0984822 that run saw ``irq`` 30,149 or 30,159 clk_dsp cycles after the psel of the FIT
 write, for pclk phases from 0.5 to 8.1 ns. The check takes 30,154 and allows 12 cycles either way,
@@ -258,6 +316,18 @@
   are placed on exact rows, but of the row 0 that the capture shows afterwards.
 - ``CAPTURE.clipped`` while a capture is busy, which may read set. Only the capture traffic of
   the apb run reads it then, and only checks it against bit 0.
+- A ``LOAD`` start while a load runs. A load ends about 72 clk_dsp cycles after its start,
+  before the bridge can carry another access, so the refused_starts run meets only the
+  refusal with a swap pending.
+- Tap-word writes and ``STATUS`` or ``CLIP`` clears refused at a short ``rst_dsp_n``. The reset
+  keeps the banks and clears both registers, so the ports do not show whether clk_dsp took
+  such an access before or after the reset. The reset_refusal run judges ``DC3`` writes and
+  ``LOAD`` starts only.
+- A ``capture_done`` set late in a busy capture. ``irq`` follows ``STATUS`` three or four pclk
+  edges late, so the first read after a start shows a status bit set up to about 20 clk_dsp cycles
+  after the edge that performs the write (25 at 833 ps). That covers the two start cycles, but a
+  capture started in ``rst_obs_n`` lasts 130. The whole capture at ``LB_DELAY`` 200 lasts about
+  350 cycles and is judged for its first 130 or so at 833 ps and 200 at 941 ps.
 - A clip that only the lane filter's saturation produces reaches a capture in the ``fit3`` case
   alone. Every other clipped capture takes its full-scale code from the input through an
   identity set.
@@ -320,4 +390,5 @@
   cycle only, the third after the edge that performs the CAPTURE write. Only a CAPTURE read shows
   ``cap_busy``, and the bridge executes the next access no earlier than the fifth cycle after
   that edge. The fit start that ``cap_busy`` also blocks is refused in that cycle in any case, because the capture
-  start has cleared ``complete``.
+  start has cleared ``complete``. In release 1.3 the drop ends a capture started in ``rst_obs_n``
+  and sets ``capture_done`` early, which the capture_cut run catches.
diff -ru a/tb/iqc_tb.sv b/tb/iqc_tb.sv
--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -23,7 +23,7 @@
   localparam int SETS = 26;
   localparam int SET_WORDS = 8 * TAPS;
   localparam int WORDS = 1280;                  // the tap window, of which SETS x SET_WORDS hold sets
-  localparam logic [31:0] ID_VALUE = 32'h0002_1a06;     // revision 2, SETS 26, TAPS 6
+  localparam logic [31:0] ID_VALUE = 32'h0003_1a06;     // revision 3, SETS 26, TAPS 6
   localparam int START = 31;
   localparam int BUSY = 30;
   localparam int PENDING = 29;
@@ -2596,6 +2596,324 @@
   endtask
 
   //==========================================================================================
+  // ACCESSES REFUSED AT A SHORT rst_dsp_n
+  //==========================================================================================
+  localparam int REFUSAL_SET = 5;
+
+  int refusal_trials [2] = '{0, 0};
+  int refusal_refused [2] = '{0, 0};
+
+  // An ID read, then after gap idle pclk cycles a DC3 write or a LOAD start. The rst_dsp_n pulse
+  // falls delay ns after the rising pclk edge that completes the read. From about 40 to 58 ns it
+  // falls within the two pclk cycles before the edge at which the pclk side raises the second
+  // access's request, so the APB side sees it only after that edge, while a short pulse has
+  // released the clk_dsp side before the request arrives.
+  task automatic refusal_trial(bit load, int gap, real delay, real width);
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] unused;
+    logic read_error;
+    logic error;
+    bit read_aborted;
+    bit aborted;
+    longint accesses_before;
+    string kind;
+    string what;
+
+    if (load) kind = "LOAD start";
+    else kind = "DC3 write";
+    what = $sformatf("%s %0d pclk cycles after an ID read, %0.1f ns rst_dsp_n falling %0.1f ns after the read's pready", kind, gap,
+                     width, delay);
+    value = load ? (32'h1 << START) | 32'(REFUSAL_SET) : {12'h008, 20'(random_between(0, 20'hfffff))};
+    accesses_before = apb.accesses;
+    fork
+      begin
+        apb.access(1'b0, ID, 32'h0, unused, read_error, read_aborted);
+        if (gap > 0) #(10.0 * gap - 1.0);
+        apb.access(1'b1, load ? LOAD : DC + 16'd12, value, unused, error, aborted);
+      end
+      begin
+        wait (apb.accesses != accesses_before);
+        @(posedge pready);
+        #(delay);
+        pulse_dsp(width);
+      end
+    join
+    if (read_aborted || read_error !== 1'b0) fail($sformatf("%s: the ID read did not complete", what));
+    if (aborted) begin
+      fail($sformatf("%s: the access did not end", what));
+      return;
+    end
+    wait_pclk(6);
+    refusal_trials[load] = refusal_trials[load] + 1;
+    if (error === 1'b1) refusal_refused[load] = refusal_refused[load] + 1;
+
+    // The reset clears DC3 and abandons a load, so after a refusal only an access that clk_dsp
+    // took after the reset leaves a trace. An access that completed is not judged here.
+    if (!load) begin
+      read_register(DC + 16'd12, data);
+      if (error === 1'b1 && data !== 32'h0) fail($sformatf("%s: ended with pslverr, and DC3 then reads %h", what, data));
+    end else begin
+      read_register(LOAD, data);
+      if (error === 1'b1 && (data[BUSY] !== 1'b0 || data[PENDING] !== 1'b0)) begin
+        fail($sformatf("%s: ended with pslverr, and LOAD then reads %h", what, data));
+      end
+      write_register(LOAD, value);
+      read_register(STATUS, data);
+      if (error === 1'b1 && data[LOAD_ERR] !== 1'b0) begin
+        fail($sformatf("%s: ended with pslverr, and the next start sets load_err (STATUS %h)", what, data));
+      end
+    end
+  endtask
+
+  task automatic run_reset_refusal();
+    real widths [8];
+    int trial;
+
+    widths = '{0.1, 0.4, 1.0, 2.0, 3.0, 5.0, 15.0, 25.0};
+    make_identity();
+    write_set(REFUSAL_SET);
+
+    // 120 DC3 WRITES AND 60 LOAD STARTS, THE PULSE FALLING 30 TO 85 NS AFTER THE READ'S pready
+    // Each placement takes every width for the write and every other width for the start.
+    trial = 0;
+    for (int d = 0; d < 15; d++) begin
+      for (int w = 0; w < 8; w++) begin
+        refusal_trial(1'b0, trial % 3, 30.0 + 3.9 * d, widths[w]);
+        trial = trial + 1;
+      end
+      for (int w = d % 2; w < 8; w += 2) begin
+        refusal_trial(1'b1, trial % 3, 30.0 + 3.9 * d, widths[w]);
+        trial = trial + 1;
+      end
+    end
+    $display("reset refusal: %0d of %0d DC3 writes and %0d of %0d LOAD starts ended with pslverr", refusal_refused[0],
+             refusal_trials[0], refusal_refused[1], refusal_trials[1]);
+    if (refusal_refused[0] == 0) fail("no DC3 write of the sweep ended with pslverr");
+    if (refusal_refused[1] == 0) fail("no LOAD start of the sweep ended with pslverr");
+    for (int l = 0; l < 8; l++) dc_model[l] = '0;
+    expect_register(ID, ID_VALUE, "ID");
+    wait_dsp(20);
+  endtask
+
+  //==========================================================================================
+  // CAPTURES CUT BY rst_obs_n
+  //==========================================================================================
+  // Polls CAPTURE after a start until it reads idle, sampling irq at the psel of each read, with
+  // IRQ_EN holding capture_done alone. A level seen at the psel was set before the read, so irq
+  // must be low at every read that finds the capture busy. An access takes 100 ns and a capture
+  // started in rst_obs_n ends 160 to 175 ns after the start's psel, so there only the first read
+  // falls inside it. That read must find the capture busy, or nothing has been judged.
+  task automatic expect_no_early_done(string what);
+    logic [31:0] data;
+    logic irq_at_read;
+    longint accesses_before;
+
+    for (int p = 0; p < 12; p++) begin
+      accesses_before = apb.accesses;
+      fork
+        read_register(CAPTURE, data);
+        begin
+          wait (apb.accesses != accesses_before);
+          irq_at_read = irq;
+        end
+      join
+      if (data[BUSY] !== 1'b1) begin
+        if (p == 0) fail($sformatf("%s: CAPTURE reads %h at the first read after the start, so capture_done is not judged", what, data));
+        return;
+      end
+      if (irq_at_read !== 1'b0) begin
+        fail($sformatf("%s: irq high with capture_done enabled before a CAPTURE read that reads busy", what));
+        return;
+      end
+    end
+  endtask
+
+  // A CAPTURE start from LB_DELAY delay with rst_obs_n low for width ns from cycles clk_dsp cycles
+  // after its pready, or, when held is set, low from before the write until cycles after its
+  // pready. The capture must end invalid and not complete, with capture_done and its irq, and the
+  // next FIT must be refused. A capture started in rst_obs_n must show no capture_done while busy.
+  task automatic cut_capture(int delay, int cycles, real width, bit held);
+    logic [31:0] data;
+    longint accesses_before;
+    bit ended;
+    string what;
+
+    what = held ? $sformatf("capture with LB_DELAY %0d started in rst_obs_n, released %0d cycles after pready", delay, cycles)
+                : $sformatf("capture with LB_DELAY %0d, %0.1f ns rst_obs_n %0d cycles after pready", delay, width, cycles);
+    write_register(LB_DELAY, 32'(delay));
+    clear_status();
+    if (held) rst_obs_n = 1'b0;
+    accesses_before = apb.accesses;
+    fork
+      begin
+        write_register(CAPTURE, 32'h1 << START);
+        if (held) expect_no_early_done(what);
+      end
+      begin
+        wait (apb.accesses != accesses_before);
+        @(posedge pready);
+        wait_dsp(cycles);
+        if (held) rst_obs_n = 1'b1;
+        else pulse_obs(width);
+      end
+    join
+    wait_capture(12 + delay / 50, ended);
+    if (!ended) fail($sformatf("%s: capture still busy, CAPTURE %h", what, capture_status));
+    else if (capture_status !== (32'h1 << INVALID)) fail($sformatf("%s: CAPTURE reads %h, expected invalid alone", what, capture_status));
+    read_register(STATUS, data);
+    if (data !== (32'h1 << CAPTURE_DONE)) fail($sformatf("%s: STATUS reads %h once the capture has ended, expected capture_done", what, data));
+    wait_pclk(6);
+    if (irq !== 1'b1) fail($sformatf("%s: irq low with capture_done enabled", what));
+    expect_fit_refused(REFUSAL_SET, what);
+    clear_status();
+  endtask
+
+  task automatic run_capture_cut();
+    logic [31:0] data;
+    longint gap_row;
+    bit ended;
+    int cycles [3];
+    real widths [3];
+
+    cycles = '{10, 50, 90};
+    widths = '{0.2, 1.0, 5.0};
+    stream.mode = stream.ZERO;
+    loopback.mode = loopback.COUNT;
+    write_register(IRQ_EN, 32'h1 << CAPTURE_DONE);
+
+    // PULSES WHILE THE ROWS ARE WRITTEN, AND IN THE HOLD OF LB_DELAY 200
+    for (int c = 0; c < 3; c++) begin
+      foreach (widths[w]) cut_capture(0, cycles[c], widths[w], 1'b0);
+    end
+    for (int c = 0; c < 3; c++) cut_capture(200, cycles[c], widths[c], 1'b0);
+
+    // rst_obs_n LOW AT THE START, RELEASED DURING THE CAPTURE OR AFTER IT
+    cut_capture(0, 20, 0.0, 1'b1);
+    cut_capture(0, 400, 0.0, 1'b1);
+    cut_capture(200, 60, 0.0, 1'b1);
+
+    // A WHOLE CAPTURE SETS NO capture_done WHILE BUSY
+    // LB_DELAY 200 keeps it busy for three or four reads.
+    write_register(LB_DELAY, 32'd200);
+    write_register(CAPTURE, 32'h1 << START);
+    expect_no_early_done("whole capture with LB_DELAY 200");
+    wait_capture(12, ended);
+    if (!ended || capture_status !== (32'h1 << COMPLETE)) fail($sformatf("whole capture with LB_DELAY 200: CAPTURE reads %h", capture_status));
+    expect_register(STATUS, 32'h1 << CAPTURE_DONE, "STATUS after a whole capture with LB_DELAY 200");
+    clear_status();
+
+    // A RESTART KEEPS BUSY HIGH: one capture_done, for the restarted capture
+    write_register(LB_DELAY, 32'd40);
+    start_capture();
+    start_capture();
+    read_register(STATUS, data);
+    if (data[CAPTURE_DONE] !== 1'b0) fail($sformatf("STATUS reads %h just after a restart", data));
+    wait_capture(12, ended);
+    if (!ended || capture_status !== (32'h1 << COMPLETE)) fail($sformatf("restarted capture: CAPTURE reads %h", capture_status));
+    expect_register(STATUS, 32'h1 << CAPTURE_DONE, "STATUS after the restarted capture");
+    clear_status();
+
+    // AND A WHOLE CAPTURE STILL COMPLETES
+    capture_case(0, 1'b0, 0, 1'b0, "after the cut captures", gap_row);
+    expect_register(STATUS, 32'h1 << CAPTURE_DONE, "STATUS after a whole capture");
+    expect_register(ID, ID_VALUE, "ID");
+    wait_dsp(20);
+  endtask
+
+  //==========================================================================================
+  // REFUSED LOAD AND FIT STARTS
+  //==========================================================================================
+  localparam int FIELDS_SET = 7;
+
+  // The unit's error bit must set and the register must still read kept.
+  task automatic expect_start_refused(logic [15:0] address, logic [31:0] value, logic [31:0] kept, string what);
+    logic [31:0] data;
+    int error_bit;
+    error_bit = (address == LOAD) ? LOAD_ERR : FIT_ERR;
+    write_register(address, value);
+    read_register(STATUS, data);
+    if (data[error_bit] !== 1'b1) fail($sformatf("%s: STATUS reads %h after a write of %h", what, data, value));
+    read_register(address, data);
+    if (data !== kept) fail($sformatf("%s: %h reads %h after the refused write of %h, expected %h", what, address, data, value, kept));
+    write_register(STATUS, 32'h1 << error_bit);
+  endtask
+
+  task automatic run_refused_starts();
+    logic [31:0] data;
+    bit ended;
+
+    // Samples stay below full scale, so that every capture without a gap is valid.
+    stream.rails = 1'b0;
+    stream.amplitude = 1000;
+    stream.mode = stream.RANDOM;
+    loopback.mode = loopback.COUNT;
+    make_identity();
+    write_set(FIELDS_SET);
+
+    // SETS PAST THE LAST
+    write_register(LOAD, 32'd7);
+    expect_register(LOAD, 32'd7, "LOAD set 7");
+    expect_start_refused(LOAD, (32'h1 << START) | 32'd27, 32'd7, "LOAD start of set 27");
+    expect_start_refused(LOAD, (32'h1 << START) | 32'(SETS), 32'd7, "LOAD start of set 26");
+    write_register(FIT, 32'h000c_0006);
+    expect_register(FIT, 32'h000c_0006, "FIT set 12, mu_shift 6");
+    expect_start_refused(FIT, 32'h801f_0002, 32'h000c_0006, "FIT start of set 31");
+    expect_start_refused(FIT, (32'h1 << START) | (32'(SETS) << 16) | 32'd15, 32'h000c_0006, "FIT start of set 26");
+
+    // NO CAPTURE SINCE THE RESET
+    expect_start_refused(FIT, 32'h8004_0003, 32'h000c_0006, "FIT start with no capture");
+
+    // A LOAD START WHILE THE SWAP IS PENDING: the swap is still set 7's
+    load_set(FIELDS_SET);
+    expect_register(LOAD, 32'h2000_0007, "LOAD with set 7's swap pending");
+    expect_start_refused(LOAD, 32'h8000_0008, 32'h2000_0007, "LOAD start of set 8 with set 7's swap pending");
+    expect_start_refused(LOAD, 32'h8000_001f, 32'h2000_0007, "LOAD start of set 31 with set 7's swap pending");
+    swap();
+    expect_register(LOAD, 32'd7, "LOAD after the swap");
+
+    // A FIT START DURING A CAPTURE
+    write_register(LB_DELAY, 32'd255);
+    start_capture();
+    expect_start_refused(FIT, 32'h8007_0009, 32'h000c_0006, "FIT start during a capture");
+    wait_capture(12, ended);
+    if (!ended || capture_status !== (32'h1 << COMPLETE)) fail($sformatf("capture for the fit: CAPTURE reads %h", capture_status));
+
+    // A FIT START WHILE A FIT RUNS: the engine keeps its own set and step
+    write_register(FIT, 32'h8007_0009);
+    expect_register(FIT, 32'h4007_0009, "FIT while its fit runs");
+    expect_start_refused(FIT, 32'h8002_0003, 32'h4007_0009, "FIT start of set 2 while a fit runs");
+    expect_start_refused(FIT, 32'h801b_0001, 32'h4007_0009, "FIT start of set 27 while a fit runs");
+    for (int p = 0; p < 40; p++) begin
+      wait_dsp(2000);
+      read_register(FIT, data);
+      if (data[BUSY] !== 1'b1) break;
+    end
+    if (data !== 32'h0007_0009) fail($sformatf("FIT reads %h after the fit, expected 00070009", data));
+    read_register(STATUS, data);
+    if (data[FIT_DONE] !== 1'b1) fail($sformatf("STATUS reads %h after the fit", data));
+    clear_status();
+
+    // AN INVALID CAPTURE
+    // Row 0 comes 40 to 90 obs cycles after the psel, so a gap 150 cycles after it falls on a row.
+    write_register(LB_DELAY, 32'd0);
+    gap_request = 1'b1;
+    gap_offset_request = 150 - lead;
+    gap_delay_request = 0;
+    start_capture();
+    wait_capture(12, ended);
+    loopback.gap_at = -1;
+    if (!ended || capture_status !== ((32'h1 << COMPLETE) | (32'h1 << INVALID))) begin
+      fail($sformatf("capture with an lb_valid gap: CAPTURE reads %h", capture_status));
+    end
+    expect_start_refused(FIT, 32'h8003_000b, 32'h0007_0009, "FIT start on an invalid capture");
+    expect_register(LOAD, 32'd7, "LOAD at the end");
+    expect_register(ID, ID_VALUE, "ID");
+    stream.mode = stream.ZERO;
+    wait_dsp(20);
+  endtask
+
+  //==========================================================================================
   // MAIN
   //==========================================================================================
   bit reset_done = 1'b0;
@@ -2619,7 +2937,8 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     $display("test %s, clk_dsp %0.5f ns, clk_obs %0d ps (phase %0d, jitter %0d)", test, period_ns, obs_period_ps,
              obs_phase_ps, obs_jitter_ps);
-    if (!(test inside {"workload", "filter", "taps_map", "fit", "loopback", "apb", "resets_apb", "resets_domains", "clip"})) begin
+    if (!(test inside {"workload", "filter", "taps_map", "fit", "loopback", "apb", "resets_apb", "resets_domains", "clip",
+                      "reset_refusal", "capture_cut", "refused_starts"})) begin
       fail($sformatf("no test named %s", test));
       finish_run();
     end
@@ -2678,6 +2997,9 @@
       power_on_reset();
       run_clip();
       run_clipped_capture();
+      // Release 1.3's refused starts follow too.
+      power_on_reset();
+      run_refused_starts();
       finish_run();
     end
   end
@@ -2686,6 +3008,8 @@
     wait (reset_done);
     if (test == "resets_apb") begin
       run_resets_apb();
+      power_on_reset();
+      run_reset_refusal();
       finish_run();
     end
   end
@@ -2694,6 +3018,8 @@
     wait (reset_done);
     if (test == "resets_domains") begin
       run_resets_domains();
+      power_on_reset();
+      run_capture_cut();
       finish_run();
     end
   end
@@ -2707,8 +3033,32 @@
     end
   end
 
+  initial begin
+    wait (reset_done);
+    if (test == "reset_refusal") begin
+      run_reset_refusal();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (reset_done);
+    if (test == "capture_cut") begin
+      run_capture_cut();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (reset_done);
+    if (test == "refused_starts") begin
+      run_refused_starts();
+      finish_run();
+    end
+  end
+
   // WATCHDOG
-  // The longest run takes about 105 us of simulated time. A run that goes wrong stops early, once it
+  // The longest run takes about 135 us of simulated time. A run that goes wrong stops early, once it
   // has 50 errors, to save the time of the runs that repeat it.
   initial begin
     repeat (25) begin
