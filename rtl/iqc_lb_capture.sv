// Loopback capture from clk_obs into two-clock banks, read in clk_dsp behind a Gray row pointer.
module iqc_lb_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_obs,
  input  logic         rst_obs_n,
  input  logic         rst_obs_raw_n,
  input  logic         test_mode,
  input  logic [191:0] lb_data,
  input  logic         lb_valid,
  input  logic         cap_start,
  input  logic [7:0]   lb_delay,

  input  logic         en_req,
  input  logic [6:0]   en_row,
  output logic [191:0] en_rdata,
  output logic         en_rvalid,

  input  logic         ap_req,
  input  logic [6:0]   ap_row,
  input  logic [1:0]   ap_bank,
  output logic         ap_gnt,
  output logic [63:0]  ap_rdata,
  output logic         ap_rvalid,

  output logic         busy,
  output logic         complete,
  output logic         invalid
);

  // CLK_OBS WRITER
  logic         enable_q;
  logic [7:0]   delay_q;
  logic [7:0]   pointer_gray;
  logic         mark;
  logic         write_enable;
  logic [6:0]   write_row;
  logic [191:0] write_data;

  iqc_capture_obs u_writer (
    .clk_obs      (clk_obs),
    .rst_obs_n    (rst_obs_n),
    .enable       (enable_q),
    .delay        (delay_q),
    .lb_data      (lb_data),
    .lb_valid     (lb_valid),
    .pointer      (pointer_gray),
    .mark         (mark),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  // SYNCHRONIZERS
  logic [7:0] pointer_gray_s;
  logic       mark_s;
  logic       obs_ready;

  iqc_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pointer_gray),
    .q     (pointer_gray_s)
  );

  iqc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_mark_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mark),
    .q     (mark_s)
  );

  iqc_reset_sync u_obs_flag (
    .clk         (clk),
    .rst_async_n (rst_obs_raw_n),
    .test_mode   (test_mode),
    .rst_n       (obs_ready)
  );

  // ROW POINTER
  logic [7:0] pointer_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      pointer_q[i] <= ^(pointer_gray_s >> i);
    end
  end

  // SEQUENCER
  // The enable stays low for LOWER_CYCLES after a start, long enough for clk_obs
  // to stop the old capture and for its frozen pointer to arrive here. A zero
  // seen after that is either the frozen pointer, which the new start leaves
  // at zero, or the new start's own clear.
  localparam int LOWER_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    LOWER,
    SEEK,
    TRACK
  } state_t;

  state_t     state_q;
  logic [3:0] lower_count_q;
  logic       readable_q;
  logic       complete_q;
  logic       invalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      enable_q <= 1'b0;
      readable_q <= 1'b0;
      complete_q <= 1'b0;
      invalid_q <= 1'b0;
    end else if (cap_start) begin
      state_q <= LOWER;
      enable_q <= 1'b0;
      readable_q <= 1'b0;
      complete_q <= 1'b0;
      invalid_q <= 1'b0;
    end else if (!obs_ready && state_q != IDLE) begin
      state_q <= IDLE;
      readable_q <= 1'b0;
      invalid_q <= 1'b1;
    end else begin
      case (state_q)
        LOWER: begin
          if (lower_count_q == 4'd0) begin
            enable_q <= 1'b1;
            state_q <= SEEK;
          end
        end
        SEEK: begin
          if (pointer_q == 8'd0) begin
            readable_q <= 1'b1;
            state_q <= TRACK;
          end
        end
        TRACK: begin
          if (pointer_q == 8'd128) begin
            complete_q <= 1'b1;
            invalid_q <= mark_s;
            state_q <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cap_start) begin
      lower_count_q <= 4'(LOWER_CYCLES - 1);
      delay_q <= lb_delay;
    end else if (state_q == LOWER) begin
      lower_count_q <= lower_count_q - 4'd1;
    end
  end

  // BANKS
  // A row is read only below the trusted pointer, so it is never being written.
  logic [6:0]  read_row;
  logic        read_allowed;
  logic        read_enable;
  logic [63:0] bank_rdata [3];

  assign ap_gnt = ap_req & !en_req;
  assign read_row = en_req ? en_row : ap_row;
  assign read_allowed = readable_q & ({1'b0, read_row} < pointer_q);
  assign read_enable = (en_req | ap_req) & read_allowed;

  for (genvar b = 0; b < 3; b++) begin : gen_bank
    iqc_sram_lcap u_bank (
      .wclk  (clk_obs),
      .we    (write_enable),
      .waddr (write_row),
      .wdata (write_data[64*b +: 64]),
      .rclk  (clk),
      .re    (read_enable),
      .raddr (read_row),
      .rdata (bank_rdata[b])
    );
  end

  // READ DATA
  // A row that may not be read yet returns zero.
  logic         en_read_q;
  logic         ap_read_q;
  logic         en_rvalid_q;
  logic         ap_rvalid_q;
  logic         allowed_q;
  logic [1:0]   ap_bank_q;
  logic [191:0] en_rdata_q;
  logic [63:0]  ap_rdata_q;
  logic [63:0]  ap_bank_rdata;

  always_comb begin
    case (ap_bank_q)
      2'd0:    ap_bank_rdata = bank_rdata[0];
      2'd1:    ap_bank_rdata = bank_rdata[1];
      default: ap_bank_rdata = bank_rdata[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_read_q <= 1'b0;
      ap_read_q <= 1'b0;
      en_rvalid_q <= 1'b0;
      ap_rvalid_q <= 1'b0;
    end else begin
      en_read_q <= en_req;
      ap_read_q <= ap_gnt;
      en_rvalid_q <= en_read_q;
      ap_rvalid_q <= ap_read_q;
    end
  end

  always_ff @(posedge clk) begin
    allowed_q <= read_allowed;
    if (ap_gnt) begin
      ap_bank_q <= ap_bank;
    end
    if (en_read_q) begin
      en_rdata_q <= allowed_q ? {bank_rdata[2], bank_rdata[1], bank_rdata[0]} : 192'd0;
    end
    if (ap_read_q) begin
      ap_rdata_q <= allowed_q ? ap_bank_rdata : 64'd0;
    end
  end

  // OUTPUTS
  assign en_rdata = en_rdata_q;
  assign en_rvalid = en_rvalid_q;
  assign ap_rdata = ap_rdata_q;
  assign ap_rvalid = ap_rvalid_q;
  assign busy = state_q != IDLE;
  assign complete = complete_q;
  assign invalid = invalid_q;

endmodule
