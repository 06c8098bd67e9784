// Captures 128 consecutive DAC output vectors into three single-port banks.
module iqc_dac_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cap_start,
  input  logic [191:0] dac_vec,

  input  logic         en_req,
  input  logic [6:0]   en_row,
  output logic         en_gnt,
  output logic [191:0] en_rdata,
  output logic         en_rvalid,

  input  logic         ap_req,
  input  logic [6:0]   ap_row,
  input  logic [1:0]   ap_bank,
  output logic         ap_gnt,
  output logic [63:0]  ap_rdata,
  output logic         ap_rvalid,

  output logic         busy,
  output logic         done
);

  // CAPTURE SEQUENCER
  // cap_start rises with the edge that performs the register write. Two edges later
  // start_q[1] is high, and the vector at dac_vec in that cycle is sampled into
  // vector_q and written as row 0 in the next cycle.
  logic [1:0] start_q;
  logic       writing_q;
  logic       done_q;
  logic [6:0] row_q;
  logic       restarting;
  logic       last_row;

  assign restarting = cap_start | start_q[0] | start_q[1];
  assign last_row = writing_q & (row_q == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 2'b00;
      writing_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      start_q <= {start_q[0], cap_start};
      if (start_q[1]) begin
        writing_q <= 1'b1;
      end else if (last_row) begin
        writing_q <= 1'b0;
      end
      if (restarting) begin
        done_q <= 1'b0;
      end else if (last_row) begin
        done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_q[1]) begin
      row_q <= 7'd0;
    end else if (writing_q) begin
      row_q <= row_q + 7'd1;
    end
  end

  // CAPTURE REGISTER
  logic [191:0] vector_q;

  always_ff @(posedge clk) begin
    if (start_q[1] || writing_q) begin
      vector_q <= dac_vec;
    end
  end

  // BANK ACCESS
  // Capture writes first, then the engine, and APB reads wait for the capture to end.
  logic       en_grant;
  logic       ap_grant;
  logic [6:0] read_row;
  logic [6:0] bank_addr;
  logic [63:0] bank_rdata [3];

  assign en_grant = en_req & !writing_q;
  assign ap_grant = ap_req & !en_req & !writing_q & !start_q[0] & !start_q[1];
  assign read_row = en_req ? en_row : ap_row;
  assign bank_addr = writing_q ? row_q : read_row;

  for (genvar b = 0; b < 3; b++) begin : gen_bank
    logic bank_ce;

    assign bank_ce = writing_q | en_grant | (ap_grant & (ap_bank == 2'(b)));

    iqc_sram_dcap u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (writing_q),
      .addr  (bank_addr),
      .wdata (vector_q[64*b +: 64]),
      .rdata (bank_rdata[b])
    );
  end

  // READ DATA
  logic         en_read_q;
  logic         ap_read_q;
  logic         en_rvalid_q;
  logic         ap_rvalid_q;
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
      en_read_q <= en_grant;
      ap_read_q <= ap_grant;
      en_rvalid_q <= en_read_q;
      ap_rvalid_q <= ap_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ap_grant) begin
      ap_bank_q <= ap_bank;
    end
    if (en_read_q) begin
      en_rdata_q <= {bank_rdata[2], bank_rdata[1], bank_rdata[0]};
    end
    if (ap_read_q) begin
      ap_rdata_q <= ap_bank_rdata;
    end
  end

  // OUTPUTS
  assign en_gnt = en_grant;
  assign en_rdata = en_rdata_q;
  assign en_rvalid = en_rvalid_q;
  assign ap_gnt = ap_grant;
  assign ap_rdata = ap_rdata_q;
  assign ap_rvalid = ap_rvalid_q;
  assign busy = start_q[0] | start_q[1] | writing_q;
  assign done = done_q;

endmodule
