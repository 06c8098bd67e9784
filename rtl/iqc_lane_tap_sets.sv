// Shadow and active coefficient sets of one lane, with the swap between them.
module iqc_lane_tap_sets #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [39:0]        tap_data,
  input  logic [2:0]         tap_index,
  input  logic               tap_we,
  input  logic               tap_swap,
  output logic [40*TAPS-1:0] coefficients,   // tap j at bits 40j+39 to 40j
  output logic [23:0]        dc              // {dc_I, dc_Q}, in step with the final add
);

  localparam logic [2:0] DC_INDEX = 3'd7;

  logic [39:0] shadow_taps [TAPS];
  logic [23:0] shadow_dc;
  logic [39:0] active_taps [TAPS];
  logic [23:0] dc_taken_q;
  logic [23:0] dc_stage_q;
  logic [23:0] dc_active_q;
  logic [1:0]  swap_delay_q;

  // SHADOW SET
  // The reset opens every gate, so that the synchronous reset reaches both sets.
  for (genvar word = 0; word < TAPS; word++) begin : g_shadow
    logic        write;
    logic        gclk;
    logic [39:0] word_q;

    assign write = tap_we && tap_index == 3'(word);

    iqc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write || !rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= tap_data;
      end
    end

    assign shadow_taps[word] = word_q;
  end

  // DC word
  logic dc_write;
  logic dc_gclk;

  assign dc_write = tap_we && tap_index == DC_INDEX;

  iqc_clock_gate u_dc_gate (
    .clk     (clk),
    .enable  (dc_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (dc_gclk)
  );

  always_ff @(posedge dc_gclk) begin
    if (!rst_n) begin
      shadow_dc <= '0;
    end else begin
      shadow_dc <= tap_data[23:0];
    end
  end

  // ACTIVE SET
  // The DC word is taken with the taps and then travels two more gated stages, so it
  // reaches the final add together with the first window of its set, even when swaps
  // come in consecutive cycles.
  logic active_gclk;

  iqc_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (tap_swap || !rst_n),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (!rst_n) begin
      for (int word = 0; word < TAPS; word++) begin
        active_taps[word] <= '0;
      end
      dc_taken_q <= '0;
    end else begin
      for (int word = 0; word < TAPS; word++) begin
        active_taps[word] <= shadow_taps[word];
      end
      dc_taken_q <= shadow_dc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_delay_q <= '0;
    end else begin
      swap_delay_q <= {swap_delay_q[0], tap_swap};
    end
  end

  logic stage_gclk;
  logic dc_active_gclk;

  iqc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (swap_delay_q[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    if (!rst_n) begin
      dc_stage_q <= '0;
    end else begin
      dc_stage_q <= dc_taken_q;
    end
  end

  iqc_clock_gate u_dc_active_gate (
    .clk     (clk),
    .enable  (swap_delay_q[1] || !rst_n),
    .scan_en (scan_en),
    .gclk    (dc_active_gclk)
  );

  always_ff @(posedge dc_active_gclk) begin
    if (!rst_n) begin
      dc_active_q <= '0;
    end else begin
      dc_active_q <= dc_stage_q;
    end
  end

  // OUTPUTS
  for (genvar word = 0; word < TAPS; word++) begin : g_coefficients
    assign coefficients[40*word +: 40] = active_taps[word];
  end

  assign dc = dc_active_q;

endmodule
