// Bank memories for the mutant proofs: the read data is a free value that the miter drives.

// The miter gives both copies of a bank the same value and asserts that their pins agree,
// which covers every macro content and timing.
module iqc_sram_tap (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  logic [63:0] value;   // driven by the miter

  assign rdata = value;
endmodule

module iqc_sram_dcap (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  logic [63:0] value;   // driven by the miter

  assign rdata = value;
endmodule
