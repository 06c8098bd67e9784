// Control registers, memory windows and the clk_dsp half of the register bridge.
module iqc_regs #(
  parameter int TAPS = 6
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           req,
  input  logic           flush_req,
  input  logic [15:0]    hold_addr,
  input  logic [31:0]    hold_wdata,
  input  logic           hold_write,
  output logic           ack,
  output logic           flush_ack,
  output logic [31:0]    ack_rdata,
  output logic           ack_err,

  output logic           load_start,
  output logic [4:0]     load_set,
  output logic           cap_start,
  output logic [7:0]     lb_delay,
  output logic           fit_start,
  output logic [4:0]     fit_set,
  output logic [3:0]     mu_shift,
  output logic [31:0]    lb_gain,
  output logic [8*24-1:0] dc_words,

  input  logic           load_busy,
  input  logic           swap_pending,
  input  logic           load_done,
  input  logic           load_err,
  input  logic           cap_busy,
  input  logic           cap_complete,
  input  logic           cap_invalid,
  input  logic           cap_done,
  input  logic           fit_busy,
  input  logic           fit_done,
  input  logic           fit_err,
  input  logic [5:0]     lag,

  output logic           ap_req,
  output logic           ap_we,
  output logic [10:0]    ap_word,
  output logic [63:0]    ap_wdata,
  input  logic           ap_gnt,
  input  logic [63:0]    ap_rdata,
  input  logic           ap_rvalid,

  output logic           dc_ap_req,
  output logic [6:0]     dc_ap_row,
  output logic [1:0]     dc_ap_bank,
  input  logic           dc_ap_gnt,
  input  logic [63:0]    dc_ap_rdata,
  input  logic           dc_ap_rvalid,

  output logic           lc_ap_req,
  output logic [6:0]     lc_ap_row,
  output logic [1:0]     lc_ap_bank,
  input  logic           lc_ap_gnt,
  input  logic [63:0]    lc_ap_rdata,
  input  logic           lc_ap_rvalid,

  output logic           irq_dsp
);

  localparam int SETS = 1280 / (8 * TAPS);
  localparam logic [31:0] ID_VALUE = {16'd0, 8'(SETS), 8'(TAPS)};

  // REGISTER INDEX, ADDRESS BITS 6 TO 2
  localparam logic [4:0] REG_ID       = 5'd0;
  localparam logic [4:0] REG_LOAD     = 5'd1;
  localparam logic [4:0] REG_CAPTURE  = 5'd2;
  localparam logic [4:0] REG_LB_DELAY = 5'd3;
  localparam logic [4:0] REG_FIT      = 5'd4;
  localparam logic [4:0] REG_LB_GAIN  = 5'd5;
  localparam logic [4:0] REG_LAG      = 5'd6;
  localparam logic [4:0] REG_STATUS   = 5'd7;
  localparam logic [4:0] REG_IRQ_EN   = 5'd8;

  // SYNCHRONIZERS
  logic        req_s;
  logic        flush_req_s;
  logic [15:0] addr_s;
  logic [31:0] wdata_s;
  logic        write_s;

  // Unreset, so that a request still high across a clk_dsp reset never looks new.
  iqc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_s)
  );

  iqc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_flush_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (flush_req),
    .q     (flush_req_s)
  );

  iqc_sync #(
    .WIDTH  (16),
    .STAGES (2)
  ) u_addr_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hold_addr),
    .q     (addr_s)
  );

  iqc_sync #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_wdata_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hold_wdata),
    .q     (wdata_s)
  );

  iqc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hold_write),
    .q     (write_s)
  );

  // ADDRESS DECODE
  typedef enum logic [2:0] {
    TARGET_ERROR,
    TARGET_REGISTER,
    TARGET_HOLDING,
    TARGET_TAPS,
    TARGET_DAC,
    TARGET_LOOP
  } target_t;

  logic [4:0] register_index;
  logic       register_known;
  logic       register_read_only;
  logic       in_registers;
  logic       in_taps;
  logic       in_dac_window;
  logic       in_loop_window;
  target_t    target_d;

  assign register_index = addr_s[6:2];
  assign register_known = (register_index <= REG_IRQ_EN) | (register_index[4:3] == 2'b10);
  assign register_read_only = (register_index == REG_ID) | (register_index == REG_LAG);
  assign in_registers = (addr_s[15:7] == 9'd0) & register_known;
  assign in_taps = (addr_s >= 16'h4000) & (addr_s < 16'h6800);
  assign in_dac_window = (addr_s[15:12] == 4'h8) & (addr_s[11:10] != 2'b11);
  assign in_loop_window = (addr_s[15:12] == 4'hA) & (addr_s[11:10] != 2'b11);

  always_comb begin
    target_d = TARGET_ERROR;
    if (in_registers && !(write_s && register_read_only)) begin
      target_d = TARGET_REGISTER;
    end else if (in_taps && write_s && !addr_s[2]) begin
      target_d = TARGET_HOLDING;
    end else if (in_taps) begin
      target_d = TARGET_TAPS;
    end else if (in_dac_window && !write_s) begin
      target_d = TARGET_DAC;
    end else if (in_loop_window && !write_s) begin
      target_d = TARGET_LOOP;
    end
  end

  // CAPTURE ROW AND BANK
  // A capture row is three 8-byte units, and 171 / 512 divides by three exactly below 384.
  logic [8:0] capture_unit;
  logic [6:0] capture_row_d;
  logic [6:0] capture_row_q;
  logic [1:0] capture_bank;

  assign capture_unit = addr_s[11:3];
  assign capture_row_d = 7'(({7'd0, capture_unit} * 16'd171) >> 9);
  assign capture_bank = 2'(capture_unit - 9'(3 * capture_row_q));

  // BRIDGE SEQUENCER
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WINDOW_REQ,
    WINDOW_WAIT,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t  state_q;
  target_t target_q;
  logic    req_seen_q;
  logic    ack_q;
  logic    flush_ack_q;
  logic    window_start;
  logic    window_granted;
  logic    window_rvalid;
  logic    window_we_q;

  assign window_start = (state_q == EXECUTE) & ((target_q == TARGET_TAPS) | (target_q == TARGET_DAC) | (target_q == TARGET_LOOP));

  // The edge detector starts high, so a request must be seen low after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      req_seen_q <= 1'b1;
      ack_q <= 1'b0;
      flush_ack_q <= 1'b0;
    end else begin
      req_seen_q <= req_s;
      flush_ack_q <= flush_req_s & (state_q == IDLE) & !req_s;
      case (state_q)
        IDLE: begin
          if (req_s && !req_seen_q) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (window_start) begin
            state_q <= WINDOW_REQ;
          end else begin
            state_q <= FINISH;
          end
        end
        WINDOW_REQ: begin
          if (window_granted && window_we_q) begin
            state_q <= FINISH;
          end else if (window_granted) begin
            state_q <= WINDOW_WAIT;
          end
        end
        WINDOW_WAIT: begin
          if (window_rvalid) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          ack_q <= req_s;
          if (req_s) begin
            state_q <= ACKNOWLEDGE;
          end else begin
            state_q <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_s) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      target_q <= target_d;
      capture_row_q <= capture_row_d;
    end
  end

  // REGISTER ACCESS
  logic        register_write;
  logic        register_read;
  logic [4:0]  load_set_q;
  logic [7:0]  lb_delay_q;
  logic [4:0]  fit_set_q;
  logic [3:0]  mu_shift_q;
  logic [31:0] lb_gain_q;
  logic [5:0]  status_q;
  logic [5:0]  irq_en_q;
  logic [23:0] dc_q [8];
  logic [31:0] register_rdata;

  assign register_write = (state_q == EXECUTE) & (target_q == TARGET_REGISTER) & write_s;
  assign register_read = (state_q == EXECUTE) & (target_q == TARGET_REGISTER) & !write_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_set_q <= '0;
      lb_delay_q <= '0;
      fit_set_q <= '0;
      mu_shift_q <= '0;
      lb_gain_q <= 32'h4000_0000;
      irq_en_q <= '0;
    end else if (register_write) begin
      case (register_index)
        REG_LOAD: begin
          load_set_q <= wdata_s[4:0];
        end
        REG_LB_DELAY: begin
          lb_delay_q <= wdata_s[7:0];
        end
        REG_FIT: begin
          fit_set_q <= wdata_s[20:16];
          mu_shift_q <= wdata_s[3:0];
        end
        REG_LB_GAIN: begin
          lb_gain_q <= wdata_s;
        end
        REG_IRQ_EN: begin
          irq_en_q <= wdata_s[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        dc_q[k] <= '0;
      end else if (register_write && register_index == 5'(16 + k)) begin
        dc_q[k] <= wdata_s[23:0];
      end
    end
  end

  always_comb begin
    case (register_index)
      REG_ID:       register_rdata = ID_VALUE;
      REG_LOAD:     register_rdata = {1'b0, load_busy, swap_pending, 24'd0, load_set_q};
      REG_CAPTURE:  register_rdata = {1'b0, cap_busy, 28'd0, cap_complete, cap_invalid};
      REG_LB_DELAY: register_rdata = {24'd0, lb_delay_q};
      REG_FIT:      register_rdata = {1'b0, fit_busy, 9'd0, fit_set_q, 12'd0, mu_shift_q};
      REG_LB_GAIN:  register_rdata = lb_gain_q;
      REG_LAG:      register_rdata = {26'd0, lag};
      REG_STATUS:   register_rdata = {26'd0, status_q};
      REG_IRQ_EN:   register_rdata = {26'd0, irq_en_q};
      default:      register_rdata = {8'd0, dc_q[register_index[2:0]]};
    endcase
  end

  // START PULSES
  // A capture start during a fit and a start with a set past the last are refused here;
  // the loader and the engine refuse a start while busy themselves.
  logic load_start_q;
  logic cap_start_q;
  logic fit_start_q;
  logic load_refused_q;
  logic fit_refused_q;
  logic start_write;
  logic capture_refused;
  logic load_set_valid;
  logic fit_set_valid;

  assign start_write = register_write & wdata_s[31];
  assign capture_refused = start_write & (register_index == REG_CAPTURE) & fit_busy;
  assign load_set_valid = wdata_s[4:0] < 5'(SETS);
  assign fit_set_valid = wdata_s[20:16] < 5'(SETS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start_q <= 1'b0;
      cap_start_q <= 1'b0;
      fit_start_q <= 1'b0;
      load_refused_q <= 1'b0;
      fit_refused_q <= 1'b0;
    end else begin
      load_start_q <= start_write & (register_index == REG_LOAD) & load_set_valid;
      cap_start_q <= start_write & (register_index == REG_CAPTURE) & !fit_busy;
      fit_start_q <= start_write & (register_index == REG_FIT) & fit_set_valid;
      load_refused_q <= start_write & (register_index == REG_LOAD) & !load_set_valid;
      fit_refused_q <= start_write & (register_index == REG_FIT) & !fit_set_valid;
    end
  end

  // STATUS AND INTERRUPT
  logic [5:0] status_set;
  logic [5:0] status_clear;
  logic       irq_q;

  assign status_set = {fit_err | fit_refused_q, capture_refused, load_err | load_refused_q, fit_done, cap_done, load_done};
  assign status_clear = (register_write && register_index == REG_STATUS) ? wdata_s[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      irq_q <= |(status_q & irq_en_q);
    end
  end

  // TAP HOLDING REGISTER
  logic [31:0] holding_q;

  always_ff @(posedge clk) begin
    if (state_q == EXECUTE && target_q == TARGET_HOLDING) begin
      holding_q <= wdata_s;
    end
  end

  // WINDOW REQUESTS
  // Each requester holds its request and fields until the grant.
  logic        tap_req_q;
  logic        dac_req_q;
  logic        loop_req_q;
  logic [10:0] window_word_q;
  logic [63:0] window_wdata_q;
  logic [6:0]  window_row_q;
  logic [1:0]  window_bank_q;
  logic [63:0] window_rdata;

  assign window_granted = (tap_req_q & ap_gnt) | (dac_req_q & dc_ap_gnt) | (loop_req_q & lc_ap_gnt);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_req_q <= 1'b0;
      dac_req_q <= 1'b0;
      loop_req_q <= 1'b0;
    end else if (window_start) begin
      tap_req_q <= target_q == TARGET_TAPS;
      dac_req_q <= target_q == TARGET_DAC;
      loop_req_q <= target_q == TARGET_LOOP;
    end else if (window_granted) begin
      tap_req_q <= 1'b0;
      dac_req_q <= 1'b0;
      loop_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_we_q <= write_s;
      window_word_q <= addr_s[13:3];
      window_wdata_q <= {wdata_s, holding_q};
      window_row_q <= capture_row_q;
      window_bank_q <= capture_bank;
    end
  end

  always_comb begin
    case (target_q)
      TARGET_DAC: begin
        window_rvalid = dc_ap_rvalid;
        window_rdata = dc_ap_rdata;
      end
      TARGET_LOOP: begin
        window_rvalid = lc_ap_rvalid;
        window_rdata = lc_ap_rdata;
      end
      default: begin
        window_rvalid = ap_rvalid;
        window_rdata = ap_rdata;
      end
    endcase
  end

  // ACKNOWLEDGE DATA
  // Loaded on the way into FINISH, one cycle ahead of the acknowledge.
  logic [31:0] ack_rdata_q;
  logic        ack_err_q;

  always_ff @(posedge clk) begin
    if (state_q == EXECUTE && !window_start) begin
      ack_err_q <= target_q == TARGET_ERROR;
      ack_rdata_q <= register_read ? register_rdata : 32'd0;
    end else if (state_q == WINDOW_REQ && window_granted && window_we_q) begin
      ack_err_q <= 1'b0;
      ack_rdata_q <= 32'd0;
    end else if (state_q == WINDOW_WAIT && window_rvalid) begin
      ack_err_q <= 1'b0;
      ack_rdata_q <= addr_s[2] ? window_rdata[63:32] : window_rdata[31:0];
    end
  end

  // OUTPUTS
  assign ack = ack_q;
  assign flush_ack = flush_ack_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_err = ack_err_q;

  assign load_start = load_start_q;
  assign load_set = load_set_q;
  assign cap_start = cap_start_q;
  assign lb_delay = lb_delay_q;
  assign fit_start = fit_start_q;
  assign fit_set = fit_set_q;
  assign mu_shift = mu_shift_q;
  assign lb_gain = lb_gain_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      dc_words[24*k +: 24] = dc_q[k];
    end
  end

  assign ap_req = tap_req_q;
  assign ap_we = window_we_q;
  assign ap_word = window_word_q;
  assign ap_wdata = window_wdata_q;
  assign dc_ap_req = dac_req_q;
  assign dc_ap_row = window_row_q;
  assign dc_ap_bank = window_bank_q;
  assign lc_ap_req = loop_req_q;
  assign lc_ap_row = window_row_q;
  assign lc_ap_bank = window_bank_q;

  assign irq_dsp = irq_q;

endmodule
