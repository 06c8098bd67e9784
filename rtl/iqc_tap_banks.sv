// Five single-port tap banks shared by the loader, the engine and the APB window.
module iqc_tap_banks #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               ld_req,
  input  logic [10:0]        ld_word,
  output logic [TAPS*64-1:0] ld_rdata,
  output logic               ld_rvalid,

  input  logic               en_req,
  input  logic               en_we,
  input  logic [10:0]        en_word,
  input  logic [63:0]        en_wdata,
  output logic               en_gnt,
  output logic [63:0]        en_rdata,
  output logic               en_rvalid,

  input  logic               ap_req,
  input  logic               ap_we,
  input  logic [10:0]        ap_word,
  input  logic [63:0]        ap_wdata,
  output logic               ap_gnt,
  output logic [63:0]        ap_rdata,
  output logic               ap_rvalid
);

  localparam int BANKS = 5;
  localparam int EXTRA = (TAPS > BANKS) ? TAPS - BANKS : 0;   // words of a second loader beat
  localparam int LATENCY = (EXTRA > 0) ? 4 : 3;

  // Offset of a bank from the bank that holds the first word of a loader read.
  function automatic logic [2:0] bank_offset(input logic [2:0] bank, input logic [2:0] first);
    if (bank >= first) begin
      return bank - first;
    end
    return bank + 3'(BANKS) - first;
  endfunction

  // Row (word div 5) and bank (word mod 5) of a word. A general divider is too slow ahead
  // of the macro address, so the word is split into hex digits: 256 and 16 both leave 1
  // modulo 5, so the digit sum (0 to 37) carries the remainder.
  function automatic logic [10:0] word_place(input logic [10:0] word);
    logic [5:0] digits;
    logic [7:0] row;
    logic [2:0] bank;
    digits = 6'(word[10:8]) + 6'(word[7:4]) + 6'(word[3:0]);
    bank = 3'(digits % 6'd5);
    row = 8'(word[10:8]) * 8'd51 + 8'(word[7:4]) * 8'd3 + 8'(digits / 6'd5);
    return {row, bank};
  endfunction

  // WORD MAP
  logic [7:0] ld_row;
  logic [2:0] ld_bank;
  logic [7:0] en_row;
  logic [2:0] en_bank;
  logic [7:0] ap_row;
  logic [2:0] ap_bank;

  assign {ld_row, ld_bank} = word_place(ld_word);
  assign {en_row, en_bank} = word_place(en_word);
  assign {ap_row, ap_bank} = word_place(ap_word);

  // LOADER READ PIPELINE
  // The place of a loader read is registered first and the banks are read a cycle later,
  // so that the word map does not sit ahead of the macro address on the loader's path.
  logic [LATENCY:1] ld_stage_q;
  logic [7:0]       ld_row_q;
  logic [2:0]       ld_first_q;   // bank of the first word

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_stage_q <= '0;
    end else begin
      ld_stage_q <= {ld_stage_q[LATENCY-1:1], ld_req};
    end
  end

  // The loader leaves more than LATENCY cycles between reads, so one copy is enough.
  always_ff @(posedge clk) begin
    if (ld_req) begin
      ld_row_q <= ld_row;
      ld_first_q <= ld_bank;
    end
  end

  assign ld_rvalid = ld_stage_q[LATENCY];

  // LOADER CLAIM
  logic [BANKS-1:0]      ld_take;    // loader reads the bank
  logic [BANKS-1:0]      ld_block;   // bank kept from the engine and the APB
  logic [BANKS-1:0][7:0] ld_addr;

  if (EXTRA > 0) begin : g_second_beat
    // Words TAPS-EXTRA and up share banks with the first words and are read one cycle later.
    // Every bank stays with the loader in that cycle so that no first-beat word is replaced.
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        if (ld_stage_q[2]) begin
          ld_take[b] = bank_offset(3'(b), ld_first_q) < 3'(EXTRA);
          ld_block[b] = 1'b1;
          ld_addr[b] = ld_row_q + 8'd1 + 8'(3'(b) < ld_first_q);
        end else begin
          ld_take[b] = ld_stage_q[1];
          ld_block[b] = ld_stage_q[1];
          ld_addr[b] = ld_row_q + 8'(3'(b) < ld_first_q);
        end
      end
    end
  end else begin : g_single_beat
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        ld_take[b] = ld_stage_q[1] & (bank_offset(3'(b), ld_first_q) < 3'(TAPS));
        ld_block[b] = ld_take[b];
        ld_addr[b] = ld_row_q + 8'(3'(b) < ld_first_q);
      end
    end
  end

  // ARBITRATION
  logic [BANKS-1:0] en_hit;
  logic [BANKS-1:0] en_take;
  logic [BANKS-1:0] ap_take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      en_hit[b] = en_req & (en_bank == 3'(b));
      en_take[b] = en_hit[b] & !ld_block[b];
      ap_take[b] = ap_req & (ap_bank == 3'(b)) & !ld_block[b] & !en_hit[b];
    end
  end

  assign en_gnt = |en_take;
  assign ap_gnt = |ap_take;

  // BANKS
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][63:0]  bank_wdata;
  logic [BANKS-1:0][63:0]  bank_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = ld_take[b] | en_take[b] | ap_take[b];
      bank_we[b] = en_take[b] ? en_we : ap_we & ap_take[b];
      bank_addr[b] = ld_take[b] ? ld_addr[b] : en_take[b] ? en_row : ap_row;
      bank_wdata[b] = en_take[b] ? en_wdata : ap_wdata;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    iqc_sram_tap u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // READ DATA REGISTERS
  // The macro output is taken only after a read, so it need not hold between reads.
  logic [BANKS-1:0]       bank_read_q;
  logic [BANKS-1:0][63:0] bank_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_ce & ~bank_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_read_q[b]) begin
        bank_rdata_q[b] <= bank_rdata[b];
      end
    end
  end

  // LOADER READ DATA
  logic [TAPS-1:0][63:0] ld_rotated;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      ld_rotated[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_offset(3'(b), ld_first_q) == 3'(i % BANKS)) begin
          ld_rotated[i] = bank_rdata_q[b];
        end
      end
    end
  end

  if (EXTRA > 0) begin : g_extra_words
    logic [EXTRA-1:0][63:0] early_q;   // first-beat words whose bank is read again

    always_ff @(posedge clk) begin
      if (ld_stage_q[3]) begin
        early_q <= ld_rotated[EXTRA-1:0];
      end
    end

    assign ld_rdata = {ld_rotated[TAPS-1:EXTRA], early_q};
  end else begin : g_direct_words
    assign ld_rdata = ld_rotated;
  end

  // ENGINE AND APB READ DATA
  logic [2:1]       en_read_q;
  logic [2:1]       ap_read_q;
  logic [2:0]       en_bank_q [2:1];
  logic [2:0]       ap_bank_q [2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_read_q <= '0;
      ap_read_q <= '0;
    end else begin
      en_read_q <= {en_read_q[1], en_gnt & !en_we};
      ap_read_q <= {ap_read_q[1], ap_gnt & !ap_we};
    end
  end

  always_ff @(posedge clk) begin
    en_bank_q[1] <= en_bank;
    en_bank_q[2] <= en_bank_q[1];
    ap_bank_q[1] <= ap_bank;
    ap_bank_q[2] <= ap_bank_q[1];
  end

  always_comb begin
    en_rdata = '0;
    ap_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (en_bank_q[2] == 3'(b)) begin
        en_rdata = bank_rdata_q[b];
      end
      if (ap_bank_q[2] == 3'(b)) begin
        ap_rdata = bank_rdata_q[b];
      end
    end
  end

  assign en_rvalid = en_read_q[2];
  assign ap_rvalid = ap_read_q[2];

endmodule
