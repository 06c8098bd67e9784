`timescale 1ns/1ps

module iqc_tb;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] LOAD = 16'h0004;
  localparam logic [15:0] CAPTURE = 16'h0008;
  localparam logic [15:0] LB_DELAY = 16'h000C;
  localparam logic [15:0] FIT = 16'h0010;
  localparam logic [15:0] LB_GAIN = 16'h0014;
  localparam logic [15:0] LAG = 16'h0018;
  localparam logic [15:0] STATUS = 16'h001C;
  localparam logic [15:0] IRQ_EN = 16'h0020;
  localparam logic [15:0] DC = 16'h0040;
  localparam logic [15:0] TAP_WINDOW = 16'h4000;
  localparam logic [15:0] DAC_WINDOW = 16'h8000;
  localparam logic [15:0] LOOP_WINDOW = 16'hA000;

  localparam int TAPS = 6;
  localparam int HIST = 3;
  localparam int SETS = 26;
  localparam int SET_WORDS = 8 * TAPS;
  localparam int WORDS = 1280;                  // the tap window, of which SETS x SET_WORDS hold sets
  localparam logic [31:0] ID_VALUE = 32'h0000_1a06;
  localparam int START = 31;
  localparam int BUSY = 30;
  localparam int PENDING = 29;

  // STATUS BITS
  localparam int LOAD_DONE = 0;
  localparam int CAPTURE_DONE = 1;
  localparam int FIT_DONE = 2;
  localparam int LOAD_ERR = 3;
  localparam int CAPTURE_ERR = 4;
  localparam int FIT_ERR = 5;

  // PORTS
  logic         clk_dsp;
  logic         clk_obs;
  logic         pclk;
  logic         scan_clk;
  logic         rst_dsp_n;
  logic         rst_obs_n;
  logic         presetn;
  logic [191:0] smp_data;
  logic         smp_valid;
  logic         smp_frame;
  logic [191:0] dac_data;
  logic [191:0] lb_data;
  logic         lb_valid;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [15:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  // RUN SETTINGS
  string test = "workload";
  string case_name = "fit";
  real period_ns = 0.94118;
  int obs_period_ps = 941;
  int obs_phase_ps = 0;
  int obs_jitter_ps = 0;
  int pclk_phase_ps = 3000;
  int errors = 0;
  bit started = 1'b0;
  realtime dsp_fall = -1.0;                // last rst_dsp_n pulse
  realtime dsp_rise = -1.0;

  // CLOCKS
  iqc_tb_clock dsp_clock (.clk(clk_dsp));
  iqc_tb_clock obs_clock (.clk(clk_obs));
  iqc_tb_clock apb_clock (.clk(pclk));
  iqc_tb_clock shift_clock (.clk(scan_clk));

  // SAMPLE SOURCE AND DAC SCOREBOARD
  iqc_tb_stream stream (
    .clk_dsp   (clk_dsp),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .dac_data  (dac_data)
  );

  // LOOPBACK SOURCE
  iqc_tb_loopback loopback (
    .clk_obs  (clk_obs),
    .lb_data  (lb_data),
    .lb_valid (lb_valid)
  );

  // APB MASTER
  iqc_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // DESIGN
  iqc_top dut (
    .clk_dsp   (clk_dsp),
    .clk_obs   (clk_obs),
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .rst_dsp_n (rst_dsp_n),
    .rst_obs_n (rst_obs_n),
    .presetn   (presetn),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .dac_data  (dac_data),
    .lb_data   (lb_data),
    .lb_valid  (lb_valid),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // MODELS OF THE TAP BANKS AND DC REGISTERS
  logic [63:0] bank_model [WORDS];
  logic [23:0] dc_model [8];
  logic [63:0] set_words [SET_WORDS];

  // A clk_dsp reset clears the lane sets: from here on the scoreboard expects zero.
  always @(negedge rst_dsp_n) begin
    if (started) stream.dsp_reset();
  end

  // scan_out is zero while scan_en is low
  always @(negedge clk_dsp) begin
    if (started && scan_out !== '0) begin
      errors = errors + 1;
      if (errors < 20) $display("BENCH ERROR: scan_out is %h with scan_en low", scan_out);
    end
  end

  // GENERAL HELPERS
  task automatic fail(string message);
    errors = errors + 1;
    $display("BENCH ERROR: %s (at %0.1f ns)", message, $realtime);
  endtask

  task automatic finish_run();
    int total;
    $display("FIGURE cycles %0d", stream.cycle);
    $display("checked %0d output vectors (%0d against files), %0d APB accesses, longest %0d pclk cycles",
             stream.checked, stream.file_checked, apb.accesses, apb.longest);
    total = errors + stream.errors + apb.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, dac_data %0d, APB %0d)", total, errors, stream.errors, apb.errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  function automatic logic [23:0] pack_sample(int i, int q);
    return {12'(i), 12'(q)};
  endfunction

  function automatic logic [63:0] pack_word(int h_re, int h_im, int g_re, int g_im);
    return {16'(h_re), 16'(h_im), 16'(g_re), 16'(g_im)};
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // REGISTER ACCESS
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bit aborted;
    apb.access(1'b1, address, data, unused, error, aborted);
    if (aborted) fail($sformatf("write of %h to %h did not end", data, address));
    else if (error !== 1'b0) fail($sformatf("write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic error;
    bit aborted;
    apb.access(1'b0, address, 32'h0, data, error, aborted);
    if (aborted) fail($sformatf("read of %h did not end", address));
    else if (error !== 1'b0) fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_refused(bit write, logic [15:0] address, string what);
    logic [31:0] data;
    logic error;
    bit aborted;
    apb.access(write, address, 32'hffff_ffff, data, error, aborted);
    if (aborted) fail($sformatf("%s: access to %h did not end", what, address));
    else if (error !== 1'b1) fail($sformatf("%s: access to %h ended without pslverr", what, address));
    else if (!write && data !== 32'h0) fail($sformatf("%s: refused read of %h returned %h", what, address, data));
  endtask

  task automatic write_word(int word, logic [63:0] value);
    write_register(TAP_WINDOW + 16'(8 * word), value[31:0]);
    write_register(TAP_WINDOW + 16'(8 * word + 4), value[63:32]);
    bank_model[word] = value;
  endtask

  task automatic read_word(int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(TAP_WINDOW + 16'(8 * word), low);
    read_register(TAP_WINDOW + 16'(8 * word + 4), high);
    value = {high, low};
  endtask

  task automatic write_dc(int lane, logic [23:0] value);
    write_register(DC + 16'(4 * lane), {8'h0, value});
    dc_model[lane] = value;
  endtask

  function automatic int word_index(int set, int lane, int tap);
    return (set * 8 + lane) * TAPS + tap;
  endfunction

  task automatic write_set(int set);
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < TAPS; t++) write_word(word_index(set, l, t), set_words[l * TAPS + t]);
    end
  endtask

  task automatic check_set(int set, string what);
    logic [63:0] value;
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < TAPS; t++) begin
        read_word(word_index(set, l, t), value);
        if (value !== set_words[l * TAPS + t]) begin
          fail($sformatf("%s: set %0d lane %0d tap %0d reads %h, expected %h", what, set, l, t, value, set_words[l * TAPS + t]));
        end
      end
    end
  endtask

  // TAP SETS
  // A set near a gain of gain_q14 (Q2.14) at the centre tap, with small outer taps and image terms.
  task automatic make_set(int gain_q14, int spread);
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (t == HIST) begin
          set_words[l * TAPS + t] = pack_word(gain_q14 + random_between(-spread, spread), random_between(-spread, spread),
                                              random_between(-spread, spread), random_between(-spread, spread));
        end else begin
          set_words[l * TAPS + t] = pack_word(random_between(-spread, spread), random_between(-spread, spread),
                                              random_between(-spread / 2, spread / 2), random_between(-spread / 2, spread / 2));
        end
      end
    end
  endtask

  task automatic make_identity();
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = (w % TAPS == HIST) ? pack_word(16384, 0, 0, 0) : 64'h0;
  endtask

  // Copies the modelled set into the scoreboard's shadow, writes LOAD and waits for the swap to be pending.
  task automatic load_set(int set);
    logic [31:0] data;
    int polls;
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < TAPS; t++) stream.stage_word(l, t, bank_model[word_index(set, l, t)]);
      stream.stage_dc(l, dc_model[l]);
    end
    write_register(LOAD, (32'h1 << START) | 32'(set));
    wait_for_pending();
  endtask

  task automatic wait_for_pending();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_register(LOAD, data);
      polls = polls + 1;
      if (data[PENDING] === 1'b1 && data[BUSY] === 1'b0) break;
      if (polls > 20) begin
        fail($sformatf("LOAD reads %h: the load never finished", data));
        break;
      end
    end
  endtask

  // The next vector carries smp_frame, and the scoreboard switches to the new set on exactly that vector.
  task automatic swap();
    longint swaps_before;
    swaps_before = stream.swap_cycle;
    stream.armed = 1'b1;
    stream.frame_request = 1'b1;
    wait (stream.swap_cycle != swaps_before);
    wait_dsp(2);
  endtask

  task automatic load_and_swap(int set);
    logic [31:0] data;
    load_set(set);
    swap();
    read_register(LOAD, data);
    if (data[BUSY] !== 1'b0 || data[PENDING] !== 1'b0) fail($sformatf("LOAD reads %h after the swap", data));
  endtask

  task automatic write_all_dc(int spread);
    for (int l = 0; l < 8; l++) write_dc(l, pack_sample(random_between(-spread, spread), random_between(-spread, spread)));
  endtask

  task automatic clear_status();
    write_register(STATUS, 32'h3f);
  endtask

  // POWER-ON RESET
  task automatic start_clocks();
    dsp_clock.period_ps = int'(period_ns * 1000.0 + 0.5);
    obs_clock.period_ps = obs_period_ps;
    obs_clock.phase_ps = obs_phase_ps;
    obs_clock.jitter_ps = obs_jitter_ps;
    apb_clock.period_ps = 10000;
    apb_clock.phase_ps = pclk_phase_ps;
    shift_clock.period_ps = 10000;
    shift_clock.phase_ps = 1700;
    dsp_clock.running = 1'b1;
    obs_clock.running = 1'b1;
    apb_clock.running = 1'b1;
    shift_clock.running = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_dsp_n = 1'b0;
    rst_obs_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    start_clocks();
    #60.3;
    rst_obs_n = 1'b1;
    #3.1;
    rst_dsp_n = 1'b1;
    #4.7;
    presetn = 1'b1;
    wait_dsp(20);
    started = 1'b1;
    stream.check_on = 1'b1;
    apb.monitor_on = 1'b1;
    for (int l = 0; l < 8; l++) dc_model[l] = '0;
    expect_register(ID, ID_VALUE, "ID");
  endtask

  // CAPTURES
  // Obs counts and dsp cycles at the psel of the last CAPTURE write, and at its end
  longint capture_count_start = 0;
  longint capture_count_end = 0;
  longint capture_cycle_start = 0;
  longint capture_cycle_end = 0;
  longint complete_count = 0;              // obs count when complete was first read
  logic [31:0] capture_status = '0;
  longint row0_count = 0;                  // loop capture row 0, from the COUNT pattern
  int lead = 12;                           // obs cycles from the write's psel to row 0, less LB_DELAY
  bit lead_known = 1'b0;

  // A gap asked for in gap_request is placed once the write's psel is known, gap_offset_request
  // obs cycles after the predicted row 0.
  bit gap_request = 1'b0;
  int gap_offset_request = 0;
  int gap_delay_request = 0;

  task automatic start_capture();
    longint accesses_before;
    accesses_before = apb.accesses;
    fork
      write_register(CAPTURE, 32'h1 << START);
      begin
        wait (apb.accesses != accesses_before);
        capture_count_start = loopback.count;
        capture_cycle_start = stream.cycle;
        if (gap_request) loopback.gap_at = capture_count_start + lead + gap_delay_request + gap_offset_request;
        gap_request = 1'b0;
      end
    join
    capture_count_end = loopback.count;
    capture_cycle_end = stream.cycle;
  endtask

  // Polls CAPTURE until it is no longer busy; returns 0 if it never ends.
  task automatic wait_capture(int polls_allowed, output bit ended);
    logic [31:0] data;
    complete_count = -1;
    ended = 1'b0;
    for (int p = 0; p < polls_allowed; p++) begin
      read_register(CAPTURE, data);
      if (data[1] === 1'b1 && complete_count < 0) complete_count = loopback.count;
      if (data[BUSY] === 1'b0) begin
        ended = 1'b1;
        break;
      end
    end
    capture_status = data;
  endtask

  task automatic read_half(logic [15:0] address, output logic [31:0] data);
    read_register(address, data);
  endtask

  function automatic logic [15:0] row_address(logic [15:0] window, int row, int bank, int half);
    return window + 16'(24 * row + 8 * bank + 4 * half);
  endfunction

  // Loop capture rows 0, 1, 64 and 127 must be consecutive cycles of the COUNT pattern, starting
  // no earlier than four plus LB_DELAY cycles after the write, and complete must not have been read
  // before row 127 could have been written.
  task automatic check_loop_rows(int delay, string what);
    logic [31:0] data;
    logic [31:0] row0;
    int rows [4];
    rows[0] = 0;
    rows[1] = 1;
    rows[2] = 64;
    rows[3] = 127;
    read_half(row_address(LOOP_WINDOW, 0, 0, 0), row0);
    row0_count = longint'(row0);
    for (int r = 1; r < 4; r++) begin
      read_half(row_address(LOOP_WINDOW, rows[r], 0, 0), data);
      if (data !== row0 + 32'(rows[r])) fail($sformatf("%s: loop row %0d reads %h, row 0 %h", what, rows[r], data, row0));
    end
    read_half(row_address(LOOP_WINDOW, 127, 2, 1), data);
    if (data !== ~(row0 + 32'd127)) fail($sformatf("%s: loop row 127 bank 2 high reads %h, row 0 %h", what, data, row0));
    if (row0_count < capture_count_start + 4 + delay || row0_count > capture_count_end + 4 + delay + 10) begin
      fail($sformatf("%s: loop row 0 holds obs cycle %0d, write seen between cycles %0d and %0d, LB_DELAY %0d",
                     what, row0_count, capture_count_start, capture_count_end, delay));
    end
    if (complete_count >= 0 && complete_count < row0_count + 127) begin
      fail($sformatf("%s: complete read at obs cycle %0d, before row 127 (cycle %0d) was written", what, complete_count,
                     row0_count + 127));
    end
    lead = int'(row0_count - capture_count_start) - delay;
    lead_known = 1'b1;
  endtask

  // With the identity set and the COUNT stimulus, DAC row r holds input vector t0 + r, and row 0 is
  // the output two edges after the register write.
  longint dac_row0_vector = 0;             // input vector held in DAC row 0 of the last capture

  // The obs count at every rising clk_dsp edge, indexed by the stream's cycle count at that edge, so that
  // the edge of a CAPTURE write found from DAC row 0 can be placed in clk_obs cycles.
  localparam int OBS_RING = 16384;
  longint obs_at_dsp [OBS_RING];
  longint lead_min = 1 << 30;
  longint lead_max = -(1 << 30);

  always @(posedge clk_dsp) obs_at_dsp[stream.cycle % OBS_RING] = loopback.count;

  // Loop row 0 must come a fixed number of clk_obs cycles plus LB_DELAY after the write edge, give or
  // take the one cycle that the enable's synchronizer may add; the spread is checked at the end of the run.
  task automatic note_capture_lead(int delay, string what);
    longint write_edge;
    longint lead;
    write_edge = dac_row0_vector + 7;
    if (stream.cycle - write_edge >= OBS_RING) begin
      fail($sformatf("%s: the write edge left the bench's record of obs counts", what));
      return;
    end
    lead = row0_count - obs_at_dsp[write_edge % OBS_RING] - delay;
    if (lead < lead_min) lead_min = lead;
    if (lead > lead_max) lead_max = lead;
  endtask

  task automatic check_dac_rows(string what);
    logic [31:0] data;
    logic [191:0] vector;
    longint first;
    read_half(row_address(DAC_WINDOW, 0, 0, 0), data);
    first = capture_cycle_start - 8;
    first = first + longint'((32'(data[23:0]) - 32'(first)) & 32'hff_ffff);
    if (first > capture_cycle_end - 7) begin
      fail($sformatf("%s: DAC row 0 holds vector %h, write seen between vectors %0d and %0d", what, data[23:0],
                     capture_cycle_start - 7, capture_cycle_end - 7));
    end
    dac_row0_vector = first;
    vector = stream.count_vector(first);
    if (data !== vector[31:0]) fail($sformatf("%s: DAC row 0 bank 0 low reads %h, expected %h", what, data, vector[31:0]));
    read_half(row_address(DAC_WINDOW, 0, 2, 1), data);
    if (data !== vector[191:160]) fail($sformatf("%s: DAC row 0 bank 2 high reads %h, expected %h", what, data, vector[191:160]));
    vector = stream.count_vector(first + 127);
    read_half(row_address(DAC_WINDOW, 127, 1, 0), data);
    if (data !== vector[95:64]) fail($sformatf("%s: DAC row 127 bank 1 low reads %h, expected %h", what, data, vector[95:64]));
  endtask

  // A refused FIT sets fit_err and leaves the engine idle.
  task automatic expect_fit_refused(int set, string what);
    logic [31:0] data;
    write_register(STATUS, (32'h1 << FIT_DONE) | (32'h1 << FIT_ERR));
    write_register(FIT, (32'h1 << START) | (32'(set) << 16) | 32'd4);
    read_register(STATUS, data);
    if (data[FIT_ERR] !== 1'b1 || data[FIT_DONE] !== 1'b0) fail($sformatf("%s: FIT was not refused, STATUS %h", what, data));
    read_register(FIT, data);
    if (data[BUSY] !== 1'b0) fail($sformatf("%s: FIT reads %h after a refused start", what, data));
    write_register(STATUS, 32'h1 << FIT_ERR);
  endtask

  // One capture with the COUNT patterns; gap_offset places the lb_valid gap relative to the predicted
  // row 0 (none if gap is 0). Returns where the gap fell, relative to the measured row 0.
  task automatic capture_case(int delay, bit gap, int gap_offset, bit dac_check, string what, output longint gap_row);
    bit ended;
    bit invalid_expected;
    longint gap_count;
    gap_row = -1000;
    loopback.mode = loopback.COUNT;
    write_register(LB_DELAY, 32'(delay));
    gap_request = gap;
    gap_offset_request = gap_offset;
    gap_delay_request = delay;
    start_capture();
    gap_count = gap ? loopback.gap_at : -1;
    wait_capture(12 + delay / 50, ended);
    if (!ended) fail($sformatf("%s: capture still busy, CAPTURE %h", what, capture_status));
    check_loop_rows(delay, what);
    if (dac_check) begin
      check_dac_rows(what);
      note_capture_lead(delay, what);
    end
    loopback.gap_at = -1;
    invalid_expected = 1'b0;
    if (gap) begin
      gap_row = gap_count - row0_count;
      invalid_expected = (gap_row >= 0 && gap_row <= 127);
    end
    if (ended && (capture_status[1] !== 1'b1 || capture_status[0] !== invalid_expected)) begin
      fail($sformatf("%s: CAPTURE reads %h, expected complete with invalid %0d (gap at row %0d)", what, capture_status,
                     invalid_expected, gap_row));
    end
    if (invalid_expected) expect_fit_refused(1, what);
  endtask

  // Places the gap at a given row of the capture, retrying while the prediction is off. Each capture
  // updates the lead that the next prediction uses.
  task automatic gap_case(int delay, int target, bit dac_check);
    longint gap_row;
    int tries;
    bit hit;
    tries = 0;
    hit = 1'b0;
    for (int attempt = 0; attempt < 12 && !hit; attempt++) begin
      capture_case(delay, 1'b1, target, dac_check, $sformatf("gap aimed at row %0d", target), gap_row);
      hit = (gap_row == target);
      tries = attempt + 1;
    end
    if (!hit) fail($sformatf("the bench could not place the lb_valid gap on row %0d", target));
    else $display("gap on row %0d after %0d attempts: CAPTURE %h", target, tries, capture_status);
  endtask

  // PULSES
  task automatic pulse_dsp(real width);
    rst_dsp_n = 1'b0;
    dsp_fall = $realtime;
    #(width);
    rst_dsp_n = 1'b1;
    dsp_rise = $realtime;
  endtask

  task automatic pulse_obs(real width);
    rst_obs_n = 1'b0;
    #(width);
    rst_obs_n = 1'b1;
  endtask

  task automatic pulse_apb(real width);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  //==========================================================================================
  // WORKLOAD: SUSTAINED TRAFFIC, THROUGHPUT AND LATENCY
  //==========================================================================================
  // Between them these codes give every Booth triple at every radix-4 digit of a 10-bit coefficient.
  int digit_codes [8] = '{-385, -332, -234, -37, 72, 237, 290, 384};

  task automatic run_workload();
    real samples_per_cycle;
    logic [191:0] expected;
    int zero_errors;

    // Samples flow before the first swap, so the reset value of the active set is judged.
    stream.mode = stream.RANDOM;
    make_set(16384 * 7 / 8, 1200);
    write_set(9);
    write_all_dc(200);
    load_set(9);

    // The file's first vector carries the frame strobe, so the swap lands on it.
    stream.load_file("tests/cases/workload/smp.hex", 2000, "", 0);
    stream.armed = 1'b1;
    stream.mode = stream.FILE;
    wait (stream.file_position >= 120);
    stream.count_on = 1'b1;
    wait (stream.file_position >= 1990);
    stream.count_on = 1'b0;
    wait (stream.file_done);
    if (stream.swap_cycle != stream.cycle - 2000) fail($sformatf("swap at cycle %0d, file started at %0d", stream.swap_cycle, stream.cycle - 2000));
    samples_per_cycle = 8.0 * real'(stream.count_vectors) / real'(stream.count_cycles);
    $display("steady state: %0d of %0d cycles carried a correct vector made from a valid input", stream.count_vectors,
             stream.count_cycles);

    // LATENCY FROM A MARKED VECTOR: samples 2 to 4 only, so its output stays within one vector
    stream.mode = stream.ZERO;
    wait_dsp(24);
    stream.marker_vector = '0;
    for (int k = 2; k < 5; k++) stream.marker_vector[24 * k +: 24] = pack_sample(1000 - 300 * k, 200 * k - 700);
    stream.marker_request = 1'b1;
    wait_dsp(30);
    expected = stream.ring_expect[stream.marker_cycle % 64];
    if (expected === stream.latency_baseline) fail("the latency marker does not change the output");
    if (stream.latency < 0) fail("the latency marker never reached dac_data");
    else if (stream.latency != 9) fail($sformatf("latency is %0d cycles, the specification gives 9", stream.latency));

    // INVALID VECTORS ARE ZERO SAMPLES
    stream.mode = stream.RANDOM_VALID;
    wait_dsp(400);

    // BOOTH DIGITS: over eight sets every coefficient of every lane and tap takes each code once. No
    // output can saturate at 100 codes of sample amplitude, so every partial product reaches dac_data.
    stream.mode = stream.RANDOM;
    stream.rails = 1'b0;
    stream.amplitude = 100;
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 8; l++) begin
        for (int t = 0; t < TAPS; t++) begin
          set_words[l * TAPS + t] = coefficient_word(digit_codes[(s + l + 2 * t) % 8], digit_codes[(s + l + 2 * t + 3) % 8],
                                                     digit_codes[(s + l + 2 * t + 5) % 8], digit_codes[(s + l + 2 * t + 6) % 8]);
        end
      end
      write_set(10);
      load_and_swap(10);
      wait_dsp(64);
    end

    // rst_dsp_n WITH A SET OF ALL ONES ACTIVE: after the drain the output stays zero, and strobes swap
    // nothing in. Full-scale samples make a single coefficient bit left over visible.
    stream.rails = 1'b1;
    stream.amplitude = 2047;
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = coefficient_word(-1, -1, -1, -1);
    write_set(10);
    for (int l = 0; l < 8; l++) write_dc(l, 24'hffffff);
    load_and_swap(10);
    wait_dsp(100);
    stream.frame_every = 8;
    wait_dsp(20);
    pulse_dsp(5.0);
    wait (stream.cycle >= stream.skip_until);
    zero_errors = 0;
    repeat (200) begin
      @(negedge clk_dsp);
      if (dac_data !== '0) zero_errors = zero_errors + 1;
    end
    if (zero_errors != 0) fail($sformatf("dac_data is not zero in %0d of 200 vectors after rst_dsp_n", zero_errors));
    stream.frame_every = 0;
    for (int l = 0; l < 8; l++) dc_model[l] = '0;

    // The banks keep set 9, which loads again with the reset DC registers.
    load_and_swap(9);
    wait_dsp(100);
    stream.mode = stream.ZERO;
    wait_dsp(20);
    $display("FIGURE samples_per_cycle %.3f", samples_per_cycle);
    $display("FIGURE latency_cycles %0d", stream.latency);
  endtask

  //==========================================================================================
  // FILTER AND SWAP
  //==========================================================================================
  task automatic run_filter();
    logic [63:0] filter_words [SET_WORDS];
    logic [23:0] filter_dc [8];
    logic [23:0] dc_a [8];
    logic [23:0] dc_half [8];
    logic [31:0] data;
    longint accesses_before;
    longint first_cycle;
    longint file_start;

    $readmemh("tests/cases/filter/tap_words.hex", filter_words);
    $readmemh("tests/cases/filter/dc.hex", filter_dc);

    // set 4: gain 1 with its own DC; set 7: the filter case; set 20: gain 1/2 and other DC
    make_set(16384, 600);
    write_set(4);
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = filter_words[w];
    write_set(7);
    make_set(8192, 300);
    write_set(20);
    for (int l = 0; l < 8; l++) begin
      dc_a[l] = pack_sample(random_between(-300, 300), random_between(-300, 300));
      dc_half[l] = pack_sample(random_between(-900, 900), random_between(-900, 900));
    end

    write_register(IRQ_EN, 32'h3f);
    for (int l = 0; l < 8; l++) write_dc(l, dc_a[l]);
    stream.mode = stream.RANDOM;
    load_and_swap(4);
    if (irq !== 1'b1) fail("irq is low with load done enabled");
    clear_status();
    wait_pclk(8);
    if (irq !== 1'b0) fail("irq stays high after STATUS was cleared");
    wait_dsp(100);

    // A LOAD OF A SET BEYOND THE LAST ONLY SETS load_err
    write_register(LOAD, (32'h1 << START) | 32'(SETS));
    read_register(STATUS, data);
    if (data[LOAD_ERR] !== 1'b1 || data[LOAD_DONE] !== 1'b0) fail($sformatf("STATUS reads %h after a load of set %0d", data, SETS));
    read_register(LOAD, data);
    if (data[BUSY] !== 1'b0 || data[PENDING] !== 1'b0) fail($sformatf("LOAD reads %h after a load of set %0d", data, SETS));
    stream.frame_request = 1'b1;
    wait_dsp(100);
    clear_status();

    // LOAD OF THE FILTER SET, WITH FRAME STROBES DURING THE LOAD AND A SECOND LOAD THAT MUST BE IGNORED
    for (int l = 0; l < 8; l++) write_dc(l, filter_dc[l]);
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < TAPS; t++) stream.stage_word(l, t, bank_model[word_index(7, l, t)]);
      stream.stage_dc(l, dc_model[l]);
    end
    accesses_before = apb.accesses;
    stream.frame_every = 8;
    fork
      write_register(LOAD, (32'h1 << START) | 32'd7);
      begin
        // A load takes at least 64 cycles after the register write, which is a pclk cycle after psel.
        wait (apb.accesses != accesses_before);
        first_cycle = stream.cycle;
        wait (stream.cycle >= first_cycle + 70);
        stream.frame_every = 0;
      end
    join
    write_register(LOAD, (32'h1 << START) | 32'd4);
    wait_for_pending();
    read_register(STATUS, data);
    if (data[LOAD_ERR] !== 1'b1) fail($sformatf("STATUS reads %h after a LOAD start during a load", data));
    wait_dsp(50);

    // The file's vector 0 carries the strobe; the strobes on vectors 128, 256 and 384 find nothing pending.
    stream.load_file("tests/cases/filter/smp.hex", 400, "tests/cases/filter/dac.hex", 398);
    stream.armed = 1'b1;
    stream.mode = stream.FILE;
    wait (stream.file_done);
    file_start = stream.cycle - 400;
    if (stream.swap_cycle != file_start) fail($sformatf("swap at cycle %0d, the frame was on cycle %0d", stream.swap_cycle, file_start));
    read_register(STATUS, data);
    if (data[LOAD_DONE] !== 1'b1 || data[LOAD_ERR] !== 1'b1) fail($sformatf("STATUS reads %h after the swap, expected load done and load_err", data));
    stream.mode = stream.RANDOM;
    wait_dsp(20);
    if (stream.file_checked != 398) fail($sformatf("%0d outputs checked against dac.hex, expected 398", stream.file_checked));
    clear_status();

    // SWAP TO HALF GAIN AND OTHER DC, STROBE ON A RANDOM VECTOR
    for (int l = 0; l < 8; l++) write_dc(l, dc_half[l]);
    stream.mode = stream.RANDOM;
    load_set(20);
    wait_dsp(random_between(3, 40));
    swap();
    wait_dsp(300);

    // AND BACK, WITH INVALID VECTORS AROUND THE STROBE
    for (int l = 0; l < 8; l++) write_dc(l, dc_a[l]);
    stream.mode = stream.RANDOM_VALID;
    load_set(4);
    swap();
    wait_dsp(300);
    stream.mode = stream.ZERO;
    wait_dsp(20);
  endtask

  //==========================================================================================
  // TAP WORD MAP: THE HIGHEST SET READ THROUGH THE OUTPUT
  //==========================================================================================
  // A tap word whose conversion gives exactly the coefficients a, b, c and d (Q2.8 codes).
  function automatic logic [63:0] coefficient_word(int a, int b, int c, int d);
    return pack_word(32 * (a + d), 32 * (c - b), 32 * (a - d), 32 * (c + b));
  endfunction

  int booth_codes [8] = '{-1, -342, 341, -512, 511, -2, 1, -129};

  task automatic run_taps_map();
    logic [63:0] convert_words [64];
    logic [39:0] convert_coefficients [64];
    logic [63:0] map_words [SET_WORDS];
    logic [15:0] map_address [SET_WORDS];
    logic [3:0] map_bank [SET_WORDS];
    logic [7:0] map_row [SET_WORDS];
    logic [63:0] value;
    int mismatches;
    int top_set;

    // The bench's conversion and word map against the reference vectors
    $readmemh("tests/cases/convert/tap_words.hex", convert_words);
    $readmemh("tests/cases/convert/coef_words.hex", convert_coefficients);
    $readmemh("tests/cases/wordmap/tap_words.hex", map_words);
    $readmemh("tests/cases/wordmap/address.hex", map_address);
    $readmemh("tests/cases/wordmap/bank.hex", map_bank);
    $readmemh("tests/cases/wordmap/row.hex", map_row);
    top_set = SETS - 1;
    mismatches = 0;
    for (int w = 0; w < 64; w++) begin
      if (stream.coefficients(convert_words[w]) !== convert_coefficients[w]) mismatches = mismatches + 1;
    end
    if (mismatches != 0) fail($sformatf("the bench's tap conversion differs from convert/coef_words.hex in %0d words", mismatches));
    mismatches = 0;
    for (int w = 0; w < SET_WORDS; w++) begin
      if (map_address[w] !== TAP_WINDOW + 16'(8 * (top_set * SET_WORDS + w))) mismatches = mismatches + 1;
      if (map_bank[w] !== 4'((top_set * SET_WORDS + w) % 5) || map_row[w] !== 8'((top_set * SET_WORDS + w) / 5)) mismatches = mismatches + 1;
    end
    if (mismatches != 0) fail($sformatf("the bench's word map differs from wordmap/ in %0d words", mismatches));

    // The highest set holds the word map case. Set 12, on rows 115 to 124, overlaps the rows that
    // the highest set would fall on without row bit 7, and holds conversion words 0 to 47.
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = map_words[w];
    write_set(top_set);
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = convert_words[w];
    write_set(12);
    for (int l = 0; l < 8; l++) write_dc(l, pack_sample(8 * l + 3, -5 * l - 2));

    // Impulses of 1024 codes give 4 x coefficient + DC on every output, so every coefficient is read exactly.
    stream.mode = stream.IMPULSE;
    load_and_swap(top_set);
    wait_dsp(600);
    stream.mode = stream.RANDOM;
    stream.amplitude = 300;
    wait_dsp(300);
    read_word(word_index(top_set, 7, TAPS - 1), value);
    if (value !== bank_model[word_index(top_set, 7, TAPS - 1)]) fail($sformatf("last word of set %0d reads %h", top_set, value));
    read_word(word_index(top_set, 0, 0), value);
    if (value !== bank_model[word_index(top_set, 0, 0)]) fail($sformatf("first word of set %0d reads %h", top_set, value));

    stream.mode = stream.IMPULSE;
    load_and_swap(12);
    wait_dsp(300);

    // BOOTH DIGITS: every coefficient -1, whose digits are all ones, then eight bit patterns spread over
    // the coefficients, under full-scale random samples
    stream.mode = stream.RANDOM;
    stream.amplitude = 2047;
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = coefficient_word(-1, -1, -1, -1);
    write_set(3);
    load_and_swap(3);
    wait_dsp(200);
    for (int w = 0; w < SET_WORDS; w++) begin
      set_words[w] = coefficient_word(booth_codes[w % 8], booth_codes[(w + 1) % 8], booth_codes[(w + 2) % 8],
                                      booth_codes[(w + 3) % 8]);
    end
    write_set(5);
    load_and_swap(5);
    wait_dsp(200);
    stream.mode = stream.ZERO;
    wait_dsp(20);
  endtask

  //==========================================================================================
  // FIT FROM THE REFERENCE CASE
  //==========================================================================================
  // Fit done reaches irq this many clk_dsp cycles after the psel of the FIT write when nothing else
  // runs. The specification gives no fit time, so this is the design's own figure, and the slack is
  // the pclk cycle by which the two crossings can move it.
  localparam int FIT_ALONE_CYCLES = 30154;
  localparam int FIT_ALONE_SLACK = 12;

  task automatic run_fit();
    logic [191:0] smp_row [1];
    logic [191:0] d_row [1];
    logic [191:0] u_row [1];
    logic [63:0] start_words [SET_WORDS];
    logic [63:0] expected_words [SET_WORDS];
    logic [31:0] gain [1];
    logic [3:0] mu_shift [1];
    logic [7:0] expected_lag [1];
    logic [31:0] data;
    logic [191:0] computed;
    string folder;
    bit ended;
    longint gap_row;
    int polls;
    int fit_set;
    int other_set;
    int row;
    int bank;
    int half;
    int word;
    logic [63:0] value;
    longint accesses_before;
    longint fit_cycle;
    longint fit_cycles;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "smp_row.hex"}, smp_row);
    $readmemh({folder, "d_row.hex"}, d_row);
    $readmemh({folder, "u_row.hex"}, u_row);
    $readmemh({folder, "start_words.hex"}, start_words);
    $readmemh({folder, "expected_words.hex"}, expected_words);
    $readmemh({folder, "gain.hex"}, gain);
    $readmemh({folder, "mu_shift.hex"}, mu_shift);
    $readmemh({folder, "expected_lag.hex"}, expected_lag);
    fit_set = 21;

    // START SET, DC ZERO, SWAPPED IN
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = start_words[w];
    write_set(fit_set);
    for (int l = 0; l < 8; l++) write_dc(l, 24'h0);
    stream.mode = stream.CONSTANT;
    stream.constant_vector = smp_row[0];
    loopback.mode = loopback.CONSTANT;
    loopback.constant_vector = u_row[0];
    load_and_swap(fit_set);
    computed = stream.vector_output(stream.active, smp_row[0], smp_row[0], smp_row[0]);
    if (computed !== d_row[0]) fail($sformatf("the bench's filter gives %h for the fit stimulus, d_row.hex %h", computed, d_row[0]));
    write_register(LB_GAIN, gain[0]);
    write_register(LB_DELAY, 32'd2);
    wait_dsp(20);

    // CAPTURES; A FIT START WHILE THEY RUN IS REFUSED
    start_capture();
    write_register(FIT, (32'h1 << START) | (32'(fit_set) << 16) | 32'(mu_shift[0]));
    read_register(STATUS, data);
    if (data[FIT_ERR] !== 1'b1) fail($sformatf("STATUS reads %h after a fit start during the capture", data));
    clear_status();
    wait_capture(12, ended);
    if (!ended || capture_status[1] !== 1'b1 || capture_status[0] !== 1'b0) fail($sformatf("CAPTURE reads %h", capture_status));
    for (int r = 0; r < 128; r += 127) begin
      for (int b = 0; b < 3; b++) begin
        for (int h = 0; h < 2; h++) begin
          read_half(row_address(DAC_WINDOW, r, b, h), data);
          if (data !== d_row[0][64 * b + 32 * h +: 32]) fail($sformatf("DAC capture row %0d bank %0d half %0d reads %h", r, b, h, data));
          read_half(row_address(LOOP_WINDOW, r, b, h), data);
          if (data !== u_row[0][64 * b + 32 * h +: 32]) fail($sformatf("loop capture row %0d bank %0d half %0d reads %h", r, b, h, data));
        end
      end
    end

    // A FIT OF A SET BEYOND THE LAST IS REFUSED
    write_register(FIT, (32'h1 << START) | (32'(SETS) << 16) | 32'(mu_shift[0]));
    read_register(STATUS, data);
    if (data[FIT_ERR] !== 1'b1 || data[FIT_DONE] !== 1'b0) fail($sformatf("STATUS reads %h after a fit of set %0d", data, SETS));
    read_register(FIT, data);
    if (data[BUSY] !== 1'b0) fail($sformatf("FIT reads %h after a fit of set %0d", data, SETS));

    // FIT, STARTED WHILE ANOTHER SET LOADS; A CAPTURE START AND A SECOND FIT START ARE REFUSED
    other_set = 22;
    make_set(16384 / 2, 3000);
    write_set(other_set);
    clear_status();
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < TAPS; t++) stream.stage_word(l, t, bank_model[word_index(other_set, l, t)]);
      stream.stage_dc(l, dc_model[l]);
    end
    write_register(LOAD, (32'h1 << START) | 32'(other_set));
    write_register(FIT, (32'h1 << START) | (32'(fit_set) << 16) | 32'(mu_shift[0]));
    write_register(CAPTURE, 32'h1 << START);
    write_register(FIT, (32'h1 << START) | (32'd3 << 16) | 32'd1);
    read_register(STATUS, data);
    if (data[CAPTURE_ERR] !== 1'b1 || data[FIT_ERR] !== 1'b1) fail($sformatf("STATUS reads %h after starts during the fit", data));
    wait_for_pending();
    swap();

    // TRAFFIC UNTIL THE FIT ENDS: both captures, tap words of other sets, and more loads of the other set
    polls = 0;
    forever begin
      row = random_between(0, 127);
      bank = random_between(0, 2);
      half = random_between(0, 1);
      case (polls % 4)
        0: begin
          read_half(row_address(DAC_WINDOW, row, bank, half), data);
          if (data !== d_row[0][64 * bank + 32 * half +: 32]) fail($sformatf("during the fit, DAC capture row %0d bank %0d half %0d reads %h", row, bank, half, data));
        end
        1: begin
          read_half(row_address(LOOP_WINDOW, row, bank, half), data);
          if (data !== u_row[0][64 * bank + 32 * half +: 32]) fail($sformatf("during the fit, loop capture row %0d bank %0d half %0d reads %h", row, bank, half, data));
        end
        2: begin
          word = word_index(other_set, row % 8, bank + 3 * half);
          read_word(word, value);
          if (value !== bank_model[word]) fail($sformatf("during the fit, tap word %0d reads %h, expected %h", word, value, bank_model[word]));
        end
        default: begin
          word = word_index(polls % 3, row % 8, bank + 3 * half);
          write_word(word, {$urandom, $urandom});
          read_word(word, value);
          if (value !== bank_model[word]) fail($sformatf("during the fit, tap word %0d reads %h after a write of %h", word, value, bank_model[word]));
        end
      endcase
      if (polls % 8 == 7) begin
        stream.frame_every = 0;
        load_set(other_set);
        swap();
      end else if (polls > 0) begin
        // The active set loads again while every vector carries a strobe, which keeps the loader busy
        // and swaps in the same words.
        stream.frame_every = 1;
        write_register(LOAD, (32'h1 << START) | 32'(other_set));
      end
      read_register(FIT, data);
      polls = polls + 1;
      if (data[BUSY] === 1'b0) break;
      if (polls > 2000) begin
        fail("the fit did not end");
        break;
      end
    end
    stream.frame_every = 0;
    $display("fit ended after %0d rounds of traffic, at %0.1f us", polls, $realtime / 1000.0);
    read_register(STATUS, data);
    if (data[FIT_DONE] !== 1'b1) fail($sformatf("STATUS reads %h after the fit", data));
    read_register(CAPTURE, data);
    if (data[BUSY] !== 1'b0 || data[1] !== 1'b1 || data[0] !== 1'b0) fail($sformatf("CAPTURE reads %h after the refused start", data));
    read_register(LAG, data);
    if (data !== {26'h0, expected_lag[0][5:0]}) fail($sformatf("LAG reads %h, expected %h", data, expected_lag[0][5:0]));
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = expected_words[w];
    check_set(fit_set, "after the fit");
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < TAPS; t++) bank_model[word_index(fit_set, l, t)] = expected_words[l * TAPS + t];
    end

    // THE FIT AGAIN WITH NOTHING ELSE RUNNING: FIT DONE ON TIME, SAME LAG
    if (case_name == "fit2") begin
      clear_status();
      write_register(IRQ_EN, 32'h1 << FIT_DONE);

      // clk_obs is held low until fit done. The engine reads both captures on clk_dsp, and the run
      // is quicker without the second clock.
      obs_clock.hold = 1'b1;
      accesses_before = apb.accesses;
      fork
        write_register(FIT, (32'h1 << START) | (32'(fit_set) << 16) | 32'(mu_shift[0]));
        begin
          wait (apb.accesses != accesses_before);
          fit_cycle = stream.cycle;
        end
      join
      for (int p = 0; p < 6000 && irq !== 1'b1; p++) wait_pclk(1);
      fit_cycles = stream.cycle - fit_cycle;
      obs_clock.hold = 1'b0;
      $display("fit alone: irq %0d clk_dsp cycles after the FIT write", fit_cycles);
      if (irq !== 1'b1) begin
        fail("fit alone: no irq from fit done");
      end else if (fit_cycles < FIT_ALONE_CYCLES - FIT_ALONE_SLACK || fit_cycles > FIT_ALONE_CYCLES + FIT_ALONE_SLACK) begin
        fail($sformatf("fit alone: irq %0d clk_dsp cycles after the FIT write, expected %0d", fit_cycles, FIT_ALONE_CYCLES));
      end
      write_register(IRQ_EN, 32'h0);
      read_register(STATUS, data);
      if (data[FIT_DONE] !== 1'b1 || data[FIT_ERR] !== 1'b0) fail($sformatf("fit alone: STATUS reads %h", data));
      read_register(LAG, data);
      if (data !== {26'h0, expected_lag[0][5:0]}) fail($sformatf("fit alone: LAG reads %h, expected %h", data, expected_lag[0][5:0]));
      clear_status();
    end

    // A CAPTURE WITH A GAP IN ITS LAST CYCLE: INVALID, FIT REFUSED, TAPS UNCHANGED
    if (case_name != "fit") return;
    clear_status();
    loopback.mode = loopback.COUNT;
    capture_case(0, 1'b0, 0, 1'b0, "calibration", gap_row);
    gap_case(0, 127, 1'b0);
    write_register(FIT, (32'h1 << START) | (32'(fit_set) << 16) | 32'(mu_shift[0]));
    read_register(STATUS, data);
    if (data[FIT_ERR] !== 1'b1 || data[FIT_DONE] !== 1'b0) fail($sformatf("STATUS reads %h after a fit on an invalid capture", data));
    wait_dsp(200);
    check_set(fit_set, "after the refused fit");
  endtask

  //==========================================================================================
  // LOOPBACK CAPTURE: PHASES, DELAYS, GAPS, RESTARTS AND rst_obs_n
  //==========================================================================================
  task automatic run_loopback();
    int delays [10];
    longint gap_row;
    longint predicted;
    longint restart_count;
    int targets [3];
    int width_ps [3];
    bit ended;
    logic [31:0] data;
    logic [31:0] expected;
    logic [191:0] vector;
    int polls;
    int row;
    int bank;
    int half;
    longint old_row0;

    delays = '{0, 0, 7, 0, 40, 1, 255, 0, 3, 0};
    targets = '{76, 96, 116};
    width_ps = '{1000, 5000, 50000};
    make_identity();
    write_set(2);
    stream.mode = stream.COUNT;
    load_and_swap(2);
    loopback.mode = loopback.COUNT;

    // DELAYS, WITH THE OBS PHASE MOVED BETWEEN CAPTURES
    for (int i = 0; i < 10; i++) begin
      obs_clock.stretch_ps = (i * 337) % 941;
      capture_case(delays[i], 1'b0, 0, 1'b1, $sformatf("capture %0d, LB_DELAY %0d", i, delays[i]), gap_row);
    end
    write_register(LB_DELAY, 32'h1ff);
    expect_register(LB_DELAY, 32'hff, "LB_DELAY");

    // A NEW CAPTURE AFTER A COMPLETE ONE: neither STATUS nor CAPTURE shows it complete at once, and
    // rows of the old capture are not read before the new pointer reads zero
    old_row0 = row0_count;
    clear_status();
    start_capture();
    read_register(STATUS, data);
    if (data[CAPTURE_DONE] !== 1'b0) fail($sformatf("STATUS reads %h just after a capture start", data));
    read_register(CAPTURE, data);
    if (data[BUSY] !== 1'b1 || data[1] !== 1'b0) fail($sformatf("CAPTURE reads %h just after a capture start", data));
    read_half(row_address(LOOP_WINDOW, 127, 0, 0), data);
    if (data === 32'(old_row0 + 127)) fail("loop row 127 gave the last capture's word after a new start");
    read_half(row_address(LOOP_WINDOW, 0, 1, 1), data);
    if (data === ~32'(old_row0)) fail("loop row 0 gave the last capture's word after a new start");
    wait_capture(20, ended);
    if (!ended || capture_status[1] !== 1'b1 || capture_status[0] !== 1'b0) fail($sformatf("capture with LB_DELAY 255: CAPTURE %h", capture_status));
    check_loop_rows(255, "capture after a complete one");
    check_dac_rows("capture after a complete one");
    note_capture_lead(255, "capture after a complete one");
    expect_register(STATUS, 32'h1 << CAPTURE_DONE, "STATUS after the capture");

    // A FIT OF A SCRATCH SET ON THE COUNT CAPTURES: reads of either capture wait for the engine and
    // return their own rows, and the fit ends
    clear_status();
    write_register(FIT, (32'h1 << START) | (32'd9 << 16) | 32'd15);
    polls = 0;
    forever begin
      row = random_between(0, 127);
      bank = random_between(0, 2);
      half = random_between(0, 1);
      if (polls % 2 == 0) begin
        read_half(row_address(DAC_WINDOW, row, bank, half), data);
        vector = stream.count_vector(dac_row0_vector + row);
        expected = vector[64 * bank + 32 * half +: 32];
      end else begin
        read_half(row_address(LOOP_WINDOW, row, bank, half), data);
        expected = half ? ~32'(row0_count + row) : 32'(row0_count + row);
      end
      if (data !== expected) begin
        fail($sformatf("during a fit, %s capture row %0d bank %0d half %0d reads %h, expected %h", (polls % 2 == 0) ? "DAC" : "loop",
                       row, bank, half, data, expected));
      end
      read_register(FIT, data);
      polls = polls + 1;
      if (data[BUSY] === 1'b0) break;
      if (polls > 2000) begin
        fail("the fit on the COUNT captures did not end");
        break;
      end
    end
    expect_register(STATUS, 32'h1 << FIT_DONE, "STATUS after the fit on the COUNT captures");
    clear_status();

    // GAPS JUST BEFORE, ON THE FIRST, A MIDDLE AND THE LAST ROW, AND JUST AFTER
    gap_case(0, -1, 1'b0);
    gap_case(0, 0, 1'b0);
    gap_case(3, 64, 1'b0);
    gap_case(0, 127, 1'b0);
    gap_case(0, 128, 1'b1);

    // RESTARTS WHILE ROWS 64 TO 127 ARE WRITTEN
    for (int i = 0; i < 3; i++) begin
      capture_case(40, 1'b0, 0, 1'b0, "before a restart", gap_row);
      start_capture();
      predicted = capture_count_start + lead + 40;
      // psel comes at the next falling pclk edge, about ten obs cycles on
      wait (loopback.count >= predicted + targets[i] - (lead - 4) - 22);
      while (loopback.count + 10 < predicted + targets[i] - (lead - 4)) @(negedge pclk);
      start_capture();
      restart_count = capture_count_start;
      wait_capture(12, ended);
      if (!ended || capture_status[1] !== 1'b1 || capture_status[0] !== 1'b0) fail($sformatf("restart: CAPTURE reads %h", capture_status));
      check_loop_rows(40, "restart");
      check_dac_rows("restart");
      note_capture_lead(40, "restart");
      $display("restart seen near row %0d of the first capture (aimed at %0d)", row0_count - 44 - predicted, targets[i]);
      if (row0_count - 44 - predicted < 56 || row0_count - 44 - predicted > 135) fail("the bench missed rows 64 to 127 with the restart");
    end

    // rst_obs_n DURING A CAPTURE: NEVER A VALID COMPLETE, NO FIT; THEN LB_DELAY 0 STILL COMPLETES
    for (int i = 0; i < 3; i++) begin
      capture_case(0, 1'b0, 0, 1'b0, "before rst_obs_n", gap_row);
      start_capture();
      predicted = capture_count_start + lead;
      wait (loopback.count >= predicted + 30 + 20 * i);
      pulse_obs(width_ps[i] / 1000.0);
      for (int p = 0; p < 4; p++) begin
        read_register(CAPTURE, data);
        if (data[1] === 1'b1 && data[0] !== 1'b1) fail($sformatf("CAPTURE reads %h after rst_obs_n during the capture", data));
      end
      expect_fit_refused(1, "after rst_obs_n");
      capture_case(0, 1'b0, 0, 1'b1, "after rst_obs_n", gap_row);
    end
    $display("loop row 0 came %0d to %0d obs cycles plus LB_DELAY after the write edge", lead_min, lead_max);
    if (lead_max - lead_min > 1) fail($sformatf("loop row 0 came %0d to %0d obs cycles plus LB_DELAY after the write edge", lead_min, lead_max));
  endtask

  //==========================================================================================
  // APB CROSSING: ALTERNATING ALL-ZERO AND ALL-ONE WORDS AT MOVING PCLK PHASES
  //==========================================================================================
  localparam int CROSSING_ACCESSES = 240;

  task automatic run_apb();
    logic [31:0] data;
    logic [15:0] address [6];
    logic [31:0] expected [6];
    int undefined [8];

    // RESET VALUES
    expect_register(LOAD, 32'h0, "LOAD reset");
    expect_register(CAPTURE, 32'h0, "CAPTURE reset");
    expect_register(LB_DELAY, 32'h0, "LB_DELAY reset");
    expect_register(FIT, 32'h0, "FIT reset");
    expect_register(LB_GAIN, 32'h4000_0000, "LB_GAIN reset");
    expect_register(LAG, 32'h0, "LAG reset");
    expect_register(STATUS, 32'h0, "STATUS reset");
    expect_register(IRQ_EN, 32'h0, "IRQ_EN reset");
    for (int l = 0; l < 8; l++) expect_register(DC + 16'(4 * l), 32'h0, "DC reset");

    // FIELDS
    write_register(LOAD, 32'h7fff_ffff);
    expect_register(LOAD, 32'h0000_001f, "LOAD set field");
    write_register(LB_DELAY, 32'hffff_ffff);
    expect_register(LB_DELAY, 32'h0000_00ff, "LB_DELAY field");
    write_register(FIT, 32'h7fff_ffff);
    expect_register(FIT, 32'h001f_000f, "FIT fields");
    write_register(IRQ_EN, 32'hffff_ffff);
    expect_register(IRQ_EN, 32'h0000_003f, "IRQ_EN field");
    write_register(IRQ_EN, 32'h0);
    for (int l = 0; l < 8; l++) begin
      write_register(DC + 16'(4 * l), 32'hff00_0000 | 32'(l * 24'h111111));
      expect_register(DC + 16'(4 * l), 32'(l * 24'h111111), "DC field");
    end

    // REFUSED ACCESSES
    undefined = '{16'h0024, 16'h003c, 16'h0060, 16'h1000, 16'h6800, 16'h8c00, 16'hac00, 16'hfffc};
    for (int i = 0; i < 8; i++) begin
      expect_refused(1'b0, 16'(undefined[i]), "undefined address");
      expect_refused(1'b1, 16'(undefined[i]), "undefined address");
    end
    // every word of the first 256 bytes, and ID with address bits 1 and 0 set
    for (int address = 0; address < 16'h100; address += 4) begin
      if (address <= IRQ_EN || (address >= DC && address < DC + 16'h20)) begin
        read_register(16'(address), data);
      end else begin
        expect_refused(1'b0, 16'(address), "register page");
        expect_refused(1'b1, 16'(address), "register page");
      end
    end
    for (int low = 1; low < 4; low++) expect_register(ID + 16'(low), ID_VALUE, "ID with address bits 1 and 0 set");
    expect_refused(1'b1, ID, "write to ID");
    expect_refused(1'b1, LAG, "write to LAG");
    expect_refused(1'b1, DAC_WINDOW + 16'h10, "write to the DAC capture");
    expect_refused(1'b1, LOOP_WINDOW + 16'h24, "write to the loop capture");
    expect_register(ID, ID_VALUE, "ID after a write");

    // STATUS AND IRQ: a FIT start without a capture is refused
    write_register(IRQ_EN, 32'h1 << FIT_ERR);
    write_register(FIT, 32'h1 << START);
    expect_register(STATUS, 32'h1 << FIT_ERR, "STATUS after a refused fit");
    wait_pclk(6);
    if (irq !== 1'b1) fail("irq low with fit_err set and enabled");
    write_register(STATUS, 32'h0);
    expect_register(STATUS, 32'h1 << FIT_ERR, "STATUS after writing zero");
    write_register(STATUS, 32'h1 << FIT_ERR);
    expect_register(STATUS, 32'h0, "STATUS after clearing");
    wait_pclk(6);
    if (irq !== 1'b0) fail("irq high after STATUS was cleared");
    write_register(IRQ_EN, 32'h0);

    // ALTERNATING WORDS
    write_word(100, 64'h0);
    write_word(101, 64'hffff_ffff_ffff_ffff);
    write_dc(0, 24'h0);
    write_dc(1, 24'hff_ffff);
    address = '{TAP_WINDOW + 16'd800, TAP_WINDOW + 16'd808, TAP_WINDOW + 16'd804, TAP_WINDOW + 16'd812, DC, DC + 16'd4};
    expected = '{32'h0, 32'hffff_ffff, 32'h0, 32'hffff_ffff, 32'h0, 32'h00ff_ffff};
    for (int i = 0; i < CROSSING_ACCESSES; i++) begin
      apb_clock.stretch_ps = (i * 173) % 941 + ((i % 7 == 0) ? 3000 : 0);
      if (i % 8 == 6) begin
        write_register(LB_GAIN, (i % 16 == 6) ? 32'hffff_ffff : 32'h0);
      end else if (i % 8 == 7) begin
        read_register(LB_GAIN, data);
        if (data !== ((i % 16 == 7) ? 32'hffff_ffff : 32'h0)) fail($sformatf("crossing read %0d: LB_GAIN reads %h", i, data));
      end else begin
        read_register(address[i % 6], data);
        if (data !== expected[i % 6]) fail($sformatf("crossing read %0d: %h reads %h, expected %h", i, address[i % 6], data, expected[i % 6]));
      end
    end
    $display("crossing: %0d accesses, %0d of them reads of all-zero or all-one words", CROSSING_ACCESSES,
             CROSSING_ACCESSES - CROSSING_ACCESSES / 8 * 2);
  endtask

  //==========================================================================================
  // RESETS DURING APB ACCESSES
  //==========================================================================================
  // RESET WINDOW SEEN BY THE APB SIDE
  // Accesses near a rst_dsp_n pulse are judged by the indices of the rising pclk edges that open their
  // cycles. The APB side sees the reset at the edges from the third after the fall to the fourth after
  // the release, both included, and refuses an access at the first of them from the edge that ends its
  // third cycle on, in the cycle that this edge opens.
  localparam realtime SAME_TIME = 0.0005;
  localparam int WRITE_LOST = 0;
  localparam int WRITE_DONE = 1;
  localparam int WRITE_EITHER = 2;

  realtime pclk_rises [$];
  // not reached, refused after psel in the window, refused in progress, done first, started in the window and performed
  int window_outcomes [5] = '{0, 0, 0, 0, 0};
  int window_races = 0;

  always @(posedge pclk) pclk_rises.push_back($realtime);

  // Index of the first rising pclk edge after t, which may be one still to come
  function automatic int rise_after(realtime t);
    int i;
    i = pclk_rises.size();
    while (i > 0 && pclk_rises[i - 1] > t + SAME_TIME) i--;
    return i;
  endfunction

  function automatic bit rise_at(realtime t);
    int i;
    i = rise_after(t);
    return i > 0 && pclk_rises[i - 1] > t - SAME_TIME;
  endfunction

  // One reading of the window, the edges seen_from to seen_to; first opens the access's first cycle.
  // Returns the edge at which the access is refused unless it has completed, or -1 if there is none.
  function automatic int refusal_edge(int seen_from, int seen_to, int first);
    int edge_index;
    edge_index = (first + 3 > seen_from) ? first + 3 : seen_from;
    return (edge_index <= seen_to) ? edge_index : -1;
  endfunction

  function automatic bit window_allows(int seen_from, int seen_to, int first, int last, logic error, output int kind,
                                       output int effect);
    int refused_at;
    refused_at = refusal_edge(seen_from, seen_to, first);
    if (refused_at < 0) begin
      kind = (first >= seen_from && first <= seen_to) ? 4 : 0;
      effect = WRITE_DONE;
      return error === 1'b0;
    end
    if (error === 1'b0) begin
      kind = 3;
      effect = WRITE_DONE;
      return last < refused_at;
    end
    kind = (first >= seen_from) ? 1 : 2;
    effect = (first >= seen_from) ? WRITE_LOST : WRITE_EITHER;
    return error === 1'b1 && last == refused_at;
  endfunction

  function automatic string window_rule(int seen_from, int seen_to, int first);
    int refused_at;
    refused_at = refusal_edge(seen_from, seen_to, first);
    if (refused_at < 0) return "must complete without pslverr";
    if (refused_at == first + 3) return "must end with pslverr in cycle 4";
    return $sformatf("must complete by cycle %0d or end with pslverr in cycle %0d", refused_at - first,
                     refused_at - first + 1);
  endfunction

  // Checks the access that has just ended against the last rst_dsp_n pulse, and returns what a write may
  // have done. A read's data is checked when check_data is set.
  task automatic judge_access(string what, bit write, logic error, logic [31:0] data, logic [31:0] expected, bit check_data,
                              output int effect);
    int first;
    int last;
    int fall_edge;
    int rise_edge;
    int seen_from [$];
    int seen_to [$];
    int kind;
    int one_effect;
    bit matched;
    string rules;
    first = rise_after(apb.start_time) - 1;
    last = rise_after(apb.last_cycle_time) - 1;
    if (last < first + 3) fail($sformatf("%s: the access ended in its cycle %0d", what, last - first + 1));

    // rst_dsp_n changing on a rising pclk edge is caught by the synchronizer on that edge or on the next
    // one, so both readings of that one window edge are allowed. Every other edge is counted exactly.
    fall_edge = rise_after(dsp_fall);
    seen_from.push_back(fall_edge + 2);
    if (rise_at(dsp_fall)) seen_from.push_back(fall_edge + 1);
    rise_edge = rise_after(dsp_rise);
    seen_to.push_back(rise_edge + 3);
    if (rise_at(dsp_rise)) seen_to.push_back(rise_edge + 2);
    if (seen_from.size() + seen_to.size() > 2) window_races = window_races + 1;

    matched = 1'b0;
    effect = WRITE_EITHER;
    rules = "";
    foreach (seen_from[f]) begin
      foreach (seen_to[t]) begin
        rules = {rules, (rules == "") ? "" : " or ", window_rule(seen_from[f], seen_to[t], first)};
        if (window_allows(seen_from[f], seen_to[t], first, last, error, kind, one_effect)) begin
          if (!matched) window_outcomes[kind] = window_outcomes[kind] + 1;
          effect = (!matched || one_effect == effect) ? one_effect : WRITE_EITHER;
          matched = 1'b1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("%s: ended in cycle %0d with pslverr %b; the reset is seen at the edges ending its cycles %0d to %0d, so it %s (psel at %0.1f ns, rst_dsp_n low %0.1f to %0.1f ns)",
                     what, last - first + 1, error, seen_from[0] - first, seen_to[0] - first, rules, apb.start_time,
                     dsp_fall, dsp_rise));
    end
    if (!write && error === 1'b1 && data !== 32'h0) fail($sformatf("%s: refused read returned %h", what, data));
    if (!write && error === 1'b0 && check_data && data !== expected) fail($sformatf("%s: read returned %h, expected %h", what, data, expected));
  endtask

  // Reads until a read is accepted; each refusal must be one that the last pulse allows.
  task automatic read_after_reset(string what, logic [15:0] address, output logic [31:0] data);
    logic error;
    bit aborted;
    int effect;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb.access(1'b0, address, 32'h0, data, error, aborted);
      if (aborted) begin
        fail($sformatf("%s: a read of %h did not end", what, address));
        return;
      end
      judge_access($sformatf("%s, read of %h from %0.1f ns", what, address, apb.start_time), 1'b0, error, data, 32'h0, 1'b0,
                   effect);
      if (error === 1'b0) return;
    end
    fail($sformatf("%s: four reads of %h in a row were refused", what, address));
  endtask

  function automatic bit effect_seen(int effect, logic [63:0] after, logic [63:0] old_value, logic [63:0] new_value);
    case (effect)
      WRITE_DONE: return after === new_value;
      WRITE_LOST: return after === old_value;
      default: return after === new_value || after === old_value;
    endcase
  endfunction

  task automatic reset_during_access(bit write, real width, real offset, int word, int trial);
    logic [63:0] old_word;
    logic [63:0] after;
    logic [63:0] target;
    logic [31:0] data;
    logic error;
    bit aborted;
    int effect;
    longint accesses_before;
    string what;

    what = $sformatf("rst_dsp_n of %0.0f ns at %0.2f ns into a %s", width, offset, write ? "write" : "read");
    old_word = bank_model[word];
    target = {32'h5a00_0000 ^ 32'(trial * 32'h0101_0101), 32'ha500_0000 ^ ~32'(trial * 32'h0001_0203)};
    if (write) write_register(TAP_WINDOW + 16'(8 * word), target[31:0]);
    accesses_before = apb.accesses;
    fork
      apb.access(write, TAP_WINDOW + 16'(8 * word + 4), target[63:32], data, error, aborted);
      begin
        wait (apb.accesses != accesses_before);
        #(offset);
        pulse_dsp(width);
      end
    join
    if (aborted) begin
      fail($sformatf("%s: the access did not end", what));
      return;
    end
    judge_access(what, write, error, data, old_word[63:32], 1'b1, effect);

    // The word, read back as soon as the reset has ended
    read_after_reset(what, TAP_WINDOW + 16'(8 * word), after[31:0]);
    read_after_reset(what, TAP_WINDOW + 16'(8 * word + 4), after[63:32]);
    if (!write) effect = WRITE_LOST;
    if (!effect_seen(effect, after, old_word, target)) begin
      fail($sformatf("%s: word reads %h, old %h, new %h, pslverr %b", what, after, old_word, target, error));
    end
    bank_model[word] = after;
  endtask

  // The first access after a rst_dsp_n pulse, with psel rising right after the release, in the cycle that
  // opens on rising pclk edge 1 to 4 after it, or five pclk cycles after it.
  // From edge 2 on the access must be performed.
  task automatic access_after_dsp_reset(real width, real phase, int start);
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    bit aborted;
    int effect;
    string what;
    what = $sformatf("write %s a %0.0f ns rst_dsp_n pulse ending %0.1f ns before a falling pclk edge",
                     (start == 0) ? "right after" : (start == 5) ? "five pclk cycles after" : $sformatf("on edge %0d after", start),
                     width, phase);
    value = 32'(random_between(1, 24'hffffff));
    @(negedge pclk);
    #(10.0 * $ceil((width + phase) / 10.0) - phase - width);
    pulse_dsp(width);
    if (start == 5) #50.0;
    else repeat (start) @(posedge pclk);
    apb.access(1'b1, DC + 16'd12, value, data, error, aborted);
    if (aborted) begin
      fail($sformatf("%s: the access did not end", what));
      return;
    end
    judge_access(what, 1'b1, error, data, 32'h0, 1'b0, effect);
    if (start >= 2 && error !== 1'b0) fail($sformatf("%s: refused", what));
    read_after_reset(what, DC + 16'd12, data);
    if (!effect_seen(effect, 64'(data), 64'h0, 64'(value))) fail($sformatf("%s: DC3 reads %h, written %h, pslverr %b", what, data, value, error));
    dc_model[3] = data[23:0];
  endtask

  // An access whose psel rises in the first pclk cycle after a rst_obs_n or presetn pulse ends is accepted.
  task automatic access_after_reset(int kind, real width, real phase);
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    bit aborted;
    string name;
    realtime released;
    name = (kind == 1) ? "rst_obs_n" : "presetn";
    value = 32'(random_between(0, 24'hffffff));
    // the reset ends phase ns before a falling pclk edge
    @(negedge pclk);
    #(10.0 * $ceil((width + phase) / 10.0) - phase - width);
    if (kind == 1) pulse_obs(width);
    else pulse_apb(width);
    released = $realtime;
    apb.access(1'b1, DC + 16'd12, value, data, error, aborted);
    if (aborted || error !== 1'b0) begin
      fail($sformatf("write right after a %0.0f ns %s pulse was refused (reset ended %0.1f ns, psel %0.1f ns)", width, name,
                     released, apb.start_time));
    end
    apb.access(1'b0, DC + 16'd12, 32'h0, data, error, aborted);
    if (aborted || error !== 1'b0 || data !== value) begin
      fail($sformatf("read right after a %0.0f ns %s pulse: pslverr %b, data %h, expected %h", width, name, error, data, value));
    end
    dc_model[3] = value[23:0];
  endtask

  task automatic run_resets_apb();
    real widths [3];
    real offsets [15];
    int starts [6];
    int trial;
    widths = '{1.0, 5.0, 50.0};
    starts = '{0, 1, 2, 3, 4, 5};
    // every 7.3 ns from 0.4 ns, and 50 ps each side of the edge that opens the access's cycle 8
    for (int k = 0; k < 13; k++) offsets[k] = 0.4 + 7.3 * k;
    offsets[13] = 64.95;
    offsets[14] = 65.05;
    stream.mode = stream.RANDOM;
    write_word(200, 64'h0123_4567_89ab_cdef);
    trial = 0;
    for (int op = 0; op < 2; op++) begin
      for (int w = 0; w < 3; w++) begin
        foreach (offsets[k]) begin
          reset_during_access(op == 0, widths[w], offsets[k], 200, trial);
          trial = trial + 1;
        end
      end
    end
    for (int w = 0; w < 3; w++) begin
      for (int p = 0; p < 3; p++) begin
        foreach (starts[s]) access_after_dsp_reset(widths[w], 0.7 + 3.1 * p, starts[s]);
      end
    end
    for (int kind = 1; kind < 3; kind++) begin
      for (int w = 0; w < 3; w++) begin
        for (int p = 0; p < 3; p++) access_after_reset(kind, widths[w], 0.7 + 3.1 * p);
      end
    end
    $display("reset window: %0d accesses not reached, %0d refused after psel in it, %0d refused in progress, %0d done before it, %0d started in it and performed, %0d on a racing edge",
             window_outcomes[0], window_outcomes[1], window_outcomes[2], window_outcomes[3], window_outcomes[4],
             window_races);
    foreach (window_outcomes[k]) begin
      if (window_outcomes[k] == 0) fail($sformatf("no access met reset window outcome %0d", k));
    end
    wait_dsp(20);
  endtask

  //==========================================================================================
  // EACH RESET ALONE DURING TRAFFIC
  //==========================================================================================
  // presetn while clk_dsp holds a DAC capture read; B must be performed or refused, never answered by A.
  task automatic presetn_during_long_read(bit b_write, real offset, real width);
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    bit aborted;
    longint accesses_before;
    realtime asserted;
    bit low_checked;
    string what;
    what = $sformatf("presetn of %0.0f ns at %0.0f ns into a DAC capture read, then a %s", width, offset, b_write ? "write" : "read");
    start_capture();
    accesses_before = apb.accesses;
    low_checked = 1'b0;
    fork
      apb.access(1'b0, row_address(DAC_WINDOW, 5, 0, 0), 32'h0, data, error, aborted);
      begin
        wait (apb.accesses != accesses_before);
        #(offset);
        presetn = 1'b0;
        if (width > 45.0) begin
          #(width - 1.0);
          if (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0) begin
            fail($sformatf("%s: pready %b, pslverr %b, irq %b during presetn", what, pready, pslverr, irq));
          end
          #1.0;
        end else begin
          #(width);
        end
        presetn = 1'b1;
      end
    join
    if (!aborted) fail($sformatf("%s: the bench master did not abandon A", what));
    if (b_write) begin
      value = 32'(random_between(1, 24'hffffff)) & 32'h00ff_ffff;
      apb.access(1'b1, DC + 16'd8, value, data, error, aborted);
      if (aborted) fail($sformatf("%s: B did not end", what));
      if (error === 1'b0) begin
        expect_register(DC + 16'd8, value, $sformatf("%s: DC2 after B", what));
        dc_model[2] = value[23:0];
      end else begin
        read_register(DC + 16'd8, data);
        if (data !== value && data !== {8'h0, dc_model[2]}) fail($sformatf("%s: DC2 reads %h after a refused B", what, data));
        dc_model[2] = data[23:0];
      end
    end else begin
      apb.access(1'b0, DC + 16'd12, 32'h0, data, error, aborted);
      if (aborted) fail($sformatf("%s: B did not end", what));
      if (error === 1'b0 && data !== {8'h0, dc_model[3]}) fail($sformatf("%s: B read DC3 as %h, expected %h", what, data, dc_model[3]));
      if (error === 1'b1 && data !== 32'h0) fail($sformatf("%s: refused B returned %h", what, data));
    end
    wait_pclk(12);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not return", what));
  endtask

  task automatic run_resets_domains();
    logic [31:0] data;
    logic [63:0] value;
    longint gap_row;
    longint predicted;
    real widths [3];
    real offsets [3];
    widths = '{1.0, 5.0, 50.0};
    offsets = '{15.0, 30.0, 45.0};

    make_set(16384 * 3 / 4, 1500);
    write_set(6);
    write_all_dc(300);
    stream.mode = stream.RANDOM;
    loopback.mode = loopback.COUNT;
    load_and_swap(6);
    write_register(IRQ_EN, 32'h1 << LOAD_DONE);
    wait_pclk(6);
    if (irq !== 1'b1) fail("irq low with load done enabled");

    // rst_obs_n ALONE, DURING A CAPTURE: samples still flow, the capture is not valid, APB carries on
    capture_case(0, 1'b0, 0, 1'b0, "before rst_obs_n", gap_row);
    start_capture();
    predicted = capture_count_start + lead;
    wait (loopback.count >= predicted + 50);
    pulse_obs(5.0);
    wait_dsp(100);
    read_register(CAPTURE, data);
    if (data[1] === 1'b1 && data[0] !== 1'b1) fail($sformatf("CAPTURE reads %h after rst_obs_n", data));
    expect_fit_refused(2, "after rst_obs_n");
    for (int l = 0; l < 8; l++) expect_register(DC + 16'(4 * l), {8'h0, dc_model[l]}, "DC after rst_obs_n");
    capture_case(0, 1'b0, 0, 1'b0, "after rst_obs_n", gap_row);

    // presetn ALONE, DURING A LONG ACCESS
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 3; w++) begin
        for (int o = 0; o < 3; o++) presetn_during_long_read(b == 1, offsets[o], widths[w]);
      end
    end
    wait_pclk(4);

    // presetn ALONE, IDLE: clk_dsp registers and sets untouched
    pulse_apb(50.0);
    for (int l = 0; l < 8; l++) expect_register(DC + 16'(4 * l), {8'h0, dc_model[l]}, "DC after presetn");
    expect_register(IRQ_EN, 32'h1 << LOAD_DONE, "IRQ_EN after presetn");
    wait_dsp(100);

    // rst_dsp_n ALONE, DURING TRAFFIC: output zero, registers reset, banks kept, other domains go on
    write_register(LB_DELAY, 32'd9);
    pulse_dsp(5.0);
    wait_dsp(200);
    expect_register(ID, ID_VALUE, "ID after rst_dsp_n");
    expect_register(LB_GAIN, 32'h4000_0000, "LB_GAIN after rst_dsp_n");
    expect_register(LB_DELAY, 32'h0, "LB_DELAY after rst_dsp_n");
    expect_register(LOAD, 32'h0, "LOAD after rst_dsp_n");
    expect_register(STATUS, 32'h0, "STATUS after rst_dsp_n");
    expect_register(IRQ_EN, 32'h0, "IRQ_EN after rst_dsp_n");
    for (int l = 0; l < 8; l++) expect_register(DC + 16'(4 * l), 32'h0, "DC after rst_dsp_n");
    if (irq !== 1'b0) fail("irq high after rst_dsp_n");
    read_word(word_index(6, 3, 2), value);
    if (value !== bank_model[word_index(6, 3, 2)]) fail($sformatf("tap word reads %h after rst_dsp_n", value));
    read_word(word_index(6, 7, 4), value);
    if (value !== bank_model[word_index(6, 7, 4)]) fail($sformatf("tap word reads %h after rst_dsp_n", value));
    for (int l = 0; l < 8; l++) dc_model[l] = '0;
    capture_case(0, 1'b0, 0, 1'b0, "after rst_dsp_n", gap_row);

    // rst_dsp_n DURING A LOAD: load and swap abandoned, frames change nothing
    write_all_dc(300);
    write_register(LOAD, (32'h1 << START) | 32'd6);
    pulse_dsp(5.0);
    stream.frame_every = 8;
    wait_dsp(200);
    stream.frame_every = 0;
    expect_register(LOAD, 32'h0, "LOAD after rst_dsp_n during a load");
    for (int l = 0; l < 8; l++) dc_model[l] = '0;

    // THE BANKS STILL HOLD SET 6
    write_all_dc(300);
    load_and_swap(6);
    wait_dsp(300);
    stream.mode = stream.ZERO;
    wait_dsp(20);

    // TEST MODE WITHOUT SHIFT: clk_dsp and clk_obs stop, and the registers still answer on scan_clk
    stream.check_on = 1'b0;
    dsp_clock.hold = 1'b1;
    obs_clock.hold = 1'b1;
    wait_pclk(2);
    test_mode = 1'b1;
    wait_pclk(4);
    write_register(LB_GAIN, 32'h1234_5678);
    expect_register(LB_GAIN, 32'h1234_5678, "LB_GAIN on scan_clk");
    expect_register(DC + 16'd20, {8'h0, dc_model[5]}, "DC5 on scan_clk");
    wait_pclk(2);
    test_mode = 1'b0;
    dsp_clock.hold = 1'b0;
    obs_clock.hold = 1'b0;
    pulse_dsp(5.0);
    wait_dsp(40);
    stream.check_on = 1'b1;
    wait_pclk(6);
    expect_register(LB_GAIN, 32'h4000_0000, "LB_GAIN after test mode and rst_dsp_n");
    wait_dsp(20);
  endtask

  //==========================================================================================
  // MAIN
  //==========================================================================================
  bit reset_done = 1'b0;

  initial begin : main
    rst_dsp_n = 1'b0;
    rst_obs_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int w = 0; w < WORDS; w++) bank_model[w] = '0;
    for (int w = 0; w < SET_WORDS; w++) set_words[w] = '0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("obs_ps=%d", obs_period_ps));
    void'($value$plusargs("obs_phase_ps=%d", obs_phase_ps));
    void'($value$plusargs("obs_jitter_ps=%d", obs_jitter_ps));
    void'($value$plusargs("pclk_phase_ps=%d", pclk_phase_ps));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s, clk_dsp %0.5f ns, clk_obs %0d ps (phase %0d, jitter %0d)", test, period_ns, obs_period_ps,
             obs_phase_ps, obs_jitter_ps);
    if (!(test inside {"workload", "filter", "taps_map", "fit", "loopback", "apb", "resets_apb", "resets_domains"})) begin
      fail($sformatf("no test named %s", test));
      finish_run();
    end
    power_on_reset();
    reset_done = 1'b1;
  end

  // One process per test keeps each test's code apart.
  initial begin
    wait (reset_done);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test == "filter") begin
      run_filter();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test == "taps_map") begin
      run_taps_map();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test == "fit") begin
      run_fit();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test == "loopback") begin
      run_loopback();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test == "apb") begin
      run_apb();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test == "resets_apb") begin
      run_resets_apb();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test == "resets_domains") begin
      run_resets_domains();
      finish_run();
    end
  end

  // WATCHDOG
  // The longest run takes about 105 us of simulated time. A run that goes wrong stops early, once it
  // has 50 errors, to save the time of the runs that repeat it.
  initial begin
    repeat (25) begin
      #10us;
      if (errors + stream.errors + apb.errors > 50) begin
        $display("stopping after more than 50 errors");
        finish_run();
      end
    end
    fail("watchdog: the run did not end within 250 us of simulated time");
    finish_run();
  end

endmodule
