`timescale 1ns/1ps

module iqc_tb_stream (
  input  logic         clk_dsp,
  output logic [191:0] smp_data,
  output logic         smp_valid,
  output logic         smp_frame,
  input  logic [191:0] dac_data
);

  localparam int TAPS = 6;
  localparam int HIST = 3;
  localparam int LATENCY = 9;
  localparam int RING = 64;
  localparam int VERSIONS = 16;
  localparam int FILE_VECTORS = 2000;
  localparam int FILE_OUTPUTS = 398;

  // SOURCE MODES
  localparam int ZERO = 0;
  localparam int RANDOM = 1;
  localparam int RANDOM_VALID = 2;
  localparam int COUNT = 3;
  localparam int CONSTANT = 4;
  localparam int IMPULSE = 5;
  localparam int FILE = 6;

  // CONTROL, SET BY THE BENCH
  int mode = ZERO;
  int amplitude = 2047;
  bit rails = 1'b1;                     // random samples may hit full scale
  logic [191:0] constant_vector = '0;
  logic [191:0] marker_vector = '0;
  bit marker_request = 1'b0;
  bit frame_request = 1'b0;
  int frame_every = 0;
  bit check_on = 1'b0;
  bit count_on = 1'b0;
  longint skip_until = 0;

  // STATE AND RESULTS
  longint cycle = 0;
  int errors = 0;
  int reported = 0;
  longint checked = 0;
  longint file_checked = 0;
  longint swap_cycle = -1;
  longint marker_cycle = -1;
  int latency = -1;
  bit latency_probe = 1'b0;
  logic [191:0] latency_baseline = '0;
  longint count_cycles = 0;
  longint count_vectors = 0;
  longint frames_sent = 0;
  longint last_frame_cycle = -1;

  // STIMULUS AND EXPECTED OUTPUT FILES
  logic [199:0] file_vectors [FILE_VECTORS];
  logic [191:0] file_expect [FILE_OUTPUTS];
  int file_length = 0;
  int file_position = 0;
  bit file_expect_on = 1'b0;
  bit file_done = 1'b0;

  // EXPECTED TAP SETS
  int coef_a [VERSIONS][8][TAPS];
  int coef_b [VERSIONS][8][TAPS];
  int coef_c [VERSIONS][8][TAPS];
  int coef_d [VERSIONS][8][TAPS];
  int dc_i [VERSIONS][8];
  int dc_q [VERSIONS][8];
  int shadow_a [8][TAPS];
  int shadow_b [8][TAPS];
  int shadow_c [8][TAPS];
  int shadow_d [8][TAPS];
  int shadow_dc_i [8];
  int shadow_dc_q [8];
  int active = 0;
  int next_version = 1;
  bit armed = 1'b0;

  // PER-VECTOR RING
  logic [191:0] ring_input [RING];
  logic [191:0] ring_expect [RING];
  longint ring_tag [RING];
  longint ring_expect_tag [RING];
  int ring_version [RING];
  bit ring_valid [RING];
  int ring_file [RING];

  initial begin
    smp_data = '0;
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    for (int v = 0; v < VERSIONS; v++) begin
      for (int l = 0; l < 8; l++) begin
        for (int j = 0; j < TAPS; j++) begin
          coef_a[v][l][j] = 0;
          coef_b[v][l][j] = 0;
          coef_c[v][l][j] = 0;
          coef_d[v][l][j] = 0;
        end
        dc_i[v][l] = 0;
        dc_q[v][l] = 0;
      end
    end
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < TAPS; j++) begin
        shadow_a[l][j] = 0;
        shadow_b[l][j] = 0;
        shadow_c[l][j] = 0;
        shadow_d[l][j] = 0;
      end
      shadow_dc_i[l] = 0;
      shadow_dc_q[l] = 0;
    end
    for (int s = 0; s < RING; s++) begin
      ring_input[s] = '0;
      ring_expect[s] = '0;
      ring_tag[s] = -1;
      ring_expect_tag[s] = -1;
      ring_version[s] = 0;
      ring_valid[s] = 1'b0;
      ring_file[s] = -1;
    end
  end

  // NUMBER FORMATS
  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [11:0] saturate12(longint value);
    if (value > 2047) return 12'h7ff;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  function automatic int convert(int sum);
    int rounded;
    rounded = (sum + 32) >>> 6;
    if (rounded > 511) rounded = 511;
    if (rounded < -512) rounded = -512;
    return rounded;
  endfunction

  // {a, b, c, d} of a tap word, a in bits 39 to 30
  function automatic logic [39:0] coefficients(logic [63:0] word);
    int h_re;
    int h_im;
    int g_re;
    int g_im;
    logic [9:0] a;
    logic [9:0] b;
    logic [9:0] c;
    logic [9:0] d;
    h_re = signed16(word[63:48]);
    h_im = signed16(word[47:32]);
    g_re = signed16(word[31:16]);
    g_im = signed16(word[15:0]);
    a = 10'(convert(h_re + g_re));
    b = 10'(convert(g_im - h_im));
    c = 10'(convert(h_im + g_im));
    d = 10'(convert(h_re - g_re));
    return {a, b, c, d};
  endfunction

  // SHADOW SET, WHAT THE NEXT LOAD WILL COPY
  function automatic void stage_word(int lane, int tap, logic [63:0] word);
    logic [39:0] coef;
    coef = coefficients(word);
    shadow_a[lane][tap] = int'($signed(coef[39:30]));
    shadow_b[lane][tap] = int'($signed(coef[29:20]));
    shadow_c[lane][tap] = int'($signed(coef[19:10]));
    shadow_d[lane][tap] = int'($signed(coef[9:0]));
  endfunction

  function automatic void stage_dc(int lane, logic [23:0] word);
    shadow_dc_i[lane] = signed12(word[23:12]);
    shadow_dc_q[lane] = signed12(word[11:0]);
  endfunction

  function automatic int take_version();
    int version;
    version = next_version;
    next_version = (next_version + 1) % VERSIONS;
    return version;
  endfunction

  function automatic void install_shadow();
    int version;
    version = take_version();
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < TAPS; j++) begin
        coef_a[version][l][j] = shadow_a[l][j];
        coef_b[version][l][j] = shadow_b[l][j];
        coef_c[version][l][j] = shadow_c[l][j];
        coef_d[version][l][j] = shadow_d[l][j];
      end
      dc_i[version][l] = shadow_dc_i[l];
      dc_q[version][l] = shadow_dc_q[l];
    end
    active = version;
  endfunction

  // A clk_dsp reset clears both sets and drops a pending swap.
  // Outputs in flight when it starts are not judged.
  function automatic void dsp_reset();
    int version;
    version = take_version();
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < TAPS; j++) begin
        coef_a[version][l][j] = 0;
        coef_b[version][l][j] = 0;
        coef_c[version][l][j] = 0;
        coef_d[version][l][j] = 0;
      end
      dc_i[version][l] = 0;
      dc_q[version][l] = 0;
    end
    active = version;
    armed = 1'b0;
    if (skip_until < cycle + 16) skip_until = cycle + 16;
  endfunction

  // LANE FILTER
  function automatic logic [23:0] lane_output(int version, int lane, logic [191:0] previous,
                                              logic [191:0] current, logic [191:0] following);
    longint acc_i;
    longint acc_q;
    int position;
    int x_i;
    int x_q;
    logic [23:0] sample;
    acc_i = 0;
    acc_q = 0;
    for (int j = 0; j < TAPS; j++) begin
      position = lane - HIST + j;
      if (position < 0) sample = previous[24 * (position + 8) +: 24];
      else if (position > 7) sample = following[24 * (position - 8) +: 24];
      else sample = current[24 * position +: 24];
      x_i = signed12(sample[23:12]);
      x_q = signed12(sample[11:0]);
      acc_i = acc_i + longint'(coef_a[version][lane][j] * x_i) + longint'(coef_b[version][lane][j] * x_q);
      acc_q = acc_q + longint'(coef_c[version][lane][j] * x_i) + longint'(coef_d[version][lane][j] * x_q);
    end
    acc_i = (acc_i + (longint'(dc_i[version][lane]) <<< 8) + 128) >>> 8;
    acc_q = (acc_q + (longint'(dc_q[version][lane]) <<< 8) + 128) >>> 8;
    return {saturate12(acc_i), saturate12(acc_q)};
  endfunction

  function automatic logic [191:0] vector_output(int version, logic [191:0] previous,
                                                 logic [191:0] current, logic [191:0] following);
    logic [191:0] result;
    for (int l = 0; l < 8; l++) result[24 * l +: 24] = lane_output(version, l, previous, current, following);
    return result;
  endfunction

  // STIMULUS
  function automatic logic [11:0] random_rail();
    int pick;
    pick = int'($urandom_range(15, 0));
    if (rails && pick == 0) return 12'h7ff;
    if (rails && pick == 1) return 12'h800;
    return 12'(int'($urandom_range(2 * amplitude, 0)) - amplitude);
  endfunction

  function automatic logic [191:0] random_vector();
    logic [191:0] vector;
    for (int k = 0; k < 16; k++) vector[12 * k +: 12] = random_rail();
    return vector;
  endfunction

  // One sample of 1024 codes on one rail every fourth vector: each output then reads 4 x coefficient + DC.
  function automatic logic [191:0] impulse_vector(longint index);
    logic [191:0] vector;
    int position;
    vector = '0;
    if (index % 4 == 0) begin
      position = int'((index / 4) % 8);
      if (((index / 32) % 2) == 0) vector[24 * position +: 24] = {12'd1024, 12'd0};
      else vector[24 * position +: 24] = {12'd0, 12'd1024};
    end
    return vector;
  endfunction

  function automatic logic [191:0] count_vector(longint index);
    logic [191:0] vector;
    for (int k = 0; k < 8; k++) vector[24 * k +: 24] = 24'(index) ^ {4'(k), 20'h0};
    return vector;
  endfunction

  task automatic load_file(string stimulus, int vectors, string expected, int outputs);
    for (int i = 0; i < FILE_VECTORS; i++) file_vectors[i] = '0;
    $readmemh(stimulus, file_vectors, 0, vectors - 1);
    file_length = vectors;
    file_position = 0;
    file_done = 1'b0;
    file_expect_on = 1'b0;
    if (outputs > 0) begin
      for (int i = 0; i < FILE_OUTPUTS; i++) file_expect[i] = '0;
      $readmemh(expected, file_expect, 0, outputs - 1);
      file_expect_on = 1'b1;
    end
  endtask

  // ONE CLK_DSP CYCLE: JUDGE THE OUTPUT, THEN DRIVE THE NEXT VECTOR
  always @(negedge clk_dsp) begin : step
    int slot;
    int previous_slot;
    int current_slot;
    longint tag;
    logic [191:0] data;
    logic [191:0] expected;
    logic valid;
    logic frame;
    int file_index;
    bit match;

    if (check_on && cycle >= LATENCY && cycle >= skip_until) begin
      tag = cycle - LATENCY;
      slot = int'(tag % RING);
      if (ring_expect_tag[slot] == tag) begin
        expected = ring_expect[slot];
        match = (dac_data === expected);
        checked = checked + 1;
        if (!match) begin
          errors = errors + 1;
          if (reported < 12) begin
            reported = reported + 1;
            $display("BENCH ERROR: dac_data at cycle %0d (input vector %0d, set version %0d)", cycle, tag, ring_version[slot]);
            for (int l = 0; l < 8; l++) begin
              if (dac_data[24 * l +: 24] !== expected[24 * l +: 24]) begin
                $display("  lane %0d: got I %h Q %h, expected I %h Q %h", l, dac_data[24 * l + 12 +: 12], dac_data[24 * l +: 12],
                         expected[24 * l + 12 +: 12], expected[24 * l +: 12]);
              end
            end
          end
        end
        file_index = ring_file[slot];
        if (file_expect_on && file_index >= 1 && file_index <= FILE_OUTPUTS) begin
          file_checked = file_checked + 1;
          if (dac_data !== file_expect[file_index - 1]) begin
            errors = errors + 1;
            if (reported < 12) begin
              reported = reported + 1;
              $display("BENCH ERROR: dac_data at cycle %0d for file vector %0d differs from the file: got %h expected %h",
                       cycle, file_index, dac_data, file_expect[file_index - 1]);
            end
          end
        end
        if (count_on) begin
          count_cycles = count_cycles + 1;
          if (match && ring_valid[slot]) count_vectors = count_vectors + 1;
        end
      end
    end

    if (latency_probe && cycle > marker_cycle && dac_data !== latency_baseline) begin
      latency = int'(cycle - marker_cycle);
      latency_probe = 1'b0;
    end

    // NEXT VECTOR
    valid = 1'b1;
    frame = 1'b0;
    file_index = -1;
    case (mode)
      RANDOM: data = random_vector();
      RANDOM_VALID: begin
        data = random_vector();
        valid = ($urandom_range(3, 0) != 0);
      end
      COUNT: data = count_vector(cycle);
      CONSTANT: data = constant_vector;
      IMPULSE: data = impulse_vector(cycle);
      FILE: begin
        if (file_position < file_length) begin
          data = file_vectors[file_position][191:0];
          valid = file_vectors[file_position][192];
          frame = file_vectors[file_position][193];
          file_index = file_position;
          file_position = file_position + 1;
          if (file_position == file_length) file_done = 1'b1;
        end else begin
          data = '0;
        end
      end
      default: data = '0;
    endcase
    // A requested strobe goes on a valid vector.
    if (frame_request) begin
      frame = 1'b1;
      valid = 1'b1;
      frame_request = 1'b0;
    end
    if (frame_every > 0 && (cycle % frame_every) == 0) frame = 1'b1;
    if (marker_request) begin
      latency_baseline = dac_data;
      data = marker_vector;
      valid = 1'b1;
      marker_request = 1'b0;
      marker_cycle = cycle;
      latency_probe = 1'b1;
      latency = -1;
    end
    smp_data = data;
    smp_valid = valid;
    smp_frame = frame;
    if (frame) begin
      frames_sent = frames_sent + 1;
      last_frame_cycle = cycle;
    end
    if (frame && armed) begin
      install_shadow();
      armed = 1'b0;
      swap_cycle = cycle;
    end

    slot = int'(cycle % RING);
    ring_input[slot] = valid ? data : '0;
    ring_tag[slot] = cycle;
    ring_version[slot] = active;
    ring_valid[slot] = valid;
    ring_file[slot] = file_index;

    // EXPECTED OUTPUT OF THE VECTOR BEFORE, WHOSE WINDOW IS NOW COMPLETE
    if (cycle >= 2) begin
      tag = cycle - 1;
      previous_slot = int'((tag - 1) % RING);
      current_slot = int'(tag % RING);
      ring_expect[current_slot] = vector_output(ring_version[current_slot], ring_input[previous_slot],
                                                ring_input[current_slot], ring_input[slot]);
      ring_expect_tag[current_slot] = tag;
    end

    cycle = cycle + 1;
  end

endmodule
