// APB3 slave and the pclk half of the register bridge.
module iqc_apb_slave (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        rst_dsp_n_raw,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic        flush_req,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        ack,
  input  logic        flush_ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // CORE RESET FLAG
  logic core_ready;

  iqc_reset_sync u_core_flag (
    .clk         (pclk),
    .rst_async_n (rst_dsp_n_raw),
    .test_mode   (test_mode),
    .rst_n       (core_ready)
  );

  // SYNCHRONIZERS
  logic        ack_s;
  logic        flush_ack_s;
  logic [31:0] ack_rdata_s;
  logic        ack_err_s;

  iqc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_s)
  );

  iqc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_flush_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (flush_ack),
    .q     (flush_ack_s)
  );

  iqc_sync #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_rdata_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_rdata),
    .q     (ack_rdata_s)
  );

  iqc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_err_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_err),
    .q     (ack_err_s)
  );

  // ACCESS SEQUENCER
  typedef enum logic [2:0] {
    FLUSH_RAISE,
    FLUSH_DROP,
    IDLE,
    LAUNCH,
    WAIT_ACK,
    WAIT_RELEASE,
    CORE_RESET
  } state_t;

  state_t state_q;
  logic   req_q;
  logic   flush_req_q;
  logic   pready_q;
  logic   pslverr_q;
  logic   access_seen_q;
  logic   accept;
  logic   finish;
  logic   refuse;

  assign accept = presetn_sync & core_ready & (state_q == IDLE) & psel;
  assign finish = presetn_sync & core_ready & (state_q == WAIT_ACK) & ack_s;
  assign refuse = psel & penable & access_seen_q & !pready_q;

  // A refused access still lasts four cycles, like every other access.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      access_seen_q <= 1'b0;
    end else begin
      access_seen_q <= psel & penable & !pready_q;
    end
  end

  // A flush follows every reset, so that an acknowledge left over in clk_dsp
  // can never complete the next access.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state_q <= FLUSH_RAISE;
      req_q <= 1'b0;
      flush_req_q <= 1'b1;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (!core_ready) begin
      state_q <= CORE_RESET;
      req_q <= 1'b0;
      flush_req_q <= 1'b1;
      pready_q <= refuse;
      pslverr_q <= refuse;
    end else begin
      pready_q <= finish;
      pslverr_q <= finish & ack_err_s;
      case (state_q)
        CORE_RESET: begin
          state_q <= FLUSH_RAISE;
        end
        FLUSH_RAISE: begin
          if (flush_ack_s) begin
            flush_req_q <= 1'b0;
            state_q <= FLUSH_DROP;
          end
        end
        FLUSH_DROP: begin
          if (!flush_ack_s) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (accept) begin
            state_q <= LAUNCH;
          end
        end
        LAUNCH: begin
          req_q <= 1'b1;
          state_q <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (finish) begin
            req_q <= 1'b0;
            state_q <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (!ack_s) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= FLUSH_RAISE;
        end
      endcase
    end
  end

  // HELD ACCESS
  logic [15:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        hold_write_q;

  always_ff @(posedge pclk) begin
    if (accept) begin
      hold_addr_q <= paddr;
      hold_wdata_q <= pwdata;
      hold_write_q <= pwrite;
    end
  end

  // READ DATA
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    if (finish && !hold_write_q && !ack_err_s) begin
      prdata_q <= ack_rdata_s;
    end else begin
      prdata_q <= '0;
    end
  end

  // OUTPUTS
  assign req = req_q;
  assign flush_req = flush_req_q;
  assign hold_addr = hold_addr_q;
  assign hold_wdata = hold_wdata_q;
  assign hold_write = hold_write_q;
  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

endmodule
