// Copies one tap set from the banks into the shadow sets of the lanes and swaps on a frame.
module iqc_tap_loader #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_start,
  input  logic [4:0]         load_set,
  input  logic [8*24-1:0]    dc_words,
  input  logic               frame_in,

  output logic               ld_req,
  output logic [10:0]        ld_word,
  input  logic [TAPS*64-1:0] ld_rdata,
  input  logic               ld_rvalid,

  output logic [39:0]        tap_data,
  output logic [2:0]         tap_index,
  output logic [7:0]         tap_we,
  output logic               tap_swap,
  output logic               load_busy,
  output logic               swap_pending,
  output logic               load_done,
  output logic               load_err
);

  localparam int READ_LATENCY = (TAPS > 5) ? 4 : 3;   // cycles from ld_req to ld_rvalid

  // Round a Q3.14 sum to Q2.8, half up, and saturate.
  function automatic logic [9:0] round_sat(input logic [16:0] sum);
    logic [11:0] rounded;
    rounded = 12'(({sum[16], sum} + 18'd32) >> 6);
    if (rounded[11:9] == 3'b000 || rounded[11:9] == 3'b111) begin
      return rounded[9:0];
    end
    return rounded[11] ? 10'h200 : 10'h1ff;
  endfunction

  // Real 2x2 form {a, b, c, d} of a tap word {h_re, h_im, g_re, g_im}.
  function automatic logic [39:0] convert(input logic [63:0] word);
    logic [16:0] h_re;
    logic [16:0] h_im;
    logic [16:0] g_re;
    logic [16:0] g_im;
    h_re = {word[63], word[63:48]};
    h_im = {word[47], word[47:32]};
    g_re = {word[31], word[31:16]};
    g_im = {word[15], word[15:0]};
    return {round_sat(h_re + g_re), round_sat(g_im - h_im), round_sat(h_im + g_im), round_sat(h_re - g_re)};
  endfunction

  // CONTROL
  logic       busy_q;
  logic       pending_q;
  logic       send_q;     // raw words are going out on the tap bus
  logic [2:0] lane_q;
  logic [2:0] index_q;    // word being sent, TAPS for the DC word
  logic       start;
  logic       read_next;
  logic       last_word;
  logic       swap;

  assign start = load_start & !busy_q & !pending_q;
  assign read_next = send_q & (index_q == 3'(TAPS + 1 - READ_LATENCY)) & (lane_q != 3'd7);
  assign last_word = send_q & (index_q == 3'(TAPS));
  assign swap = pending_q & frame_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      pending_q <= 1'b0;
      send_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (last_word && lane_q == 3'd7) begin
        busy_q <= 1'b0;
      end

      if (last_word && lane_q == 3'd7) begin
        pending_q <= 1'b1;
      end else if (swap) begin
        pending_q <= 1'b0;
      end

      if (ld_rvalid) begin
        send_q <= 1'b1;
      end else if (last_word) begin
        send_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane_q <= 3'd0;
    end else if (last_word) begin
      lane_q <= lane_q + 3'd1;
    end

    if (ld_rvalid) begin
      index_q <= 3'd0;
    end else if (send_q) begin
      index_q <= index_q + 3'd1;
    end
  end

  // BANK READS
  // The next lane is read early enough that every lane takes TAPS + 3 cycles.
  logic        ld_req_q;
  logic [10:0] ld_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_req_q <= 1'b0;
    end else begin
      ld_req_q <= start | read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ld_word_q <= 11'(load_set) * 11'(8 * TAPS);
    end else if (read_next) begin
      ld_word_q <= ld_word_q + 11'(TAPS);
    end
  end

  assign ld_req = ld_req_q;
  assign ld_word = ld_word_q;

  // RAW WORDS
  logic [TAPS-1:0][63:0] raw_q;   // word 0 is the next to go out

  always_ff @(posedge clk) begin
    if (ld_rvalid) begin
      raw_q <= ld_rdata;
    end else if (send_q) begin
      raw_q <= {64'b0, raw_q[TAPS-1:1]};
    end
  end

  // TAP BUS
  logic [39:0] tap_data_q;
  logic [2:0]  tap_index_q;
  logic [7:0]  tap_we_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_we_q <= '0;
    end else begin
      tap_we_q <= send_q ? 8'b1 << lane_q : 8'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_word) begin
      tap_data_q <= {16'b0, dc_words[24*lane_q +: 24]};
      tap_index_q <= 3'd7;
    end else if (send_q) begin
      tap_data_q <= convert(raw_q[0]);
      tap_index_q <= index_q;
    end
  end

  assign tap_data = tap_data_q;
  assign tap_index = tap_index_q;
  assign tap_we = tap_we_q;

  // SWAP AND STATUS
  // frame_in is the strobe at the input register, so the swap reaches the lanes
  // while the window register still holds the vector before the strobe.
  logic tap_swap_q;
  logic load_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_swap_q <= 1'b0;
      load_err_q <= 1'b0;
    end else begin
      tap_swap_q <= swap;
      load_err_q <= load_start & (busy_q | pending_q);
    end
  end

  assign tap_swap = tap_swap_q;
  assign load_done = tap_swap_q;
  assign load_err = load_err_q;
  assign load_busy = busy_q;
  assign swap_pending = pending_q;

endmodule
