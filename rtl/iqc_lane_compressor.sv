// Carry-save reduction of unsigned rows to one sum and carry pair.
module iqc_lane_compressor #(
  parameter int ROWS = 6,
  parameter int WIDTH = 22
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Every row is non-negative and WIDTH holds the largest total of the rows, so the
  // carries shifted out at the top are always zero and the pair adds up exactly.

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS <= 2) begin : g_done
    assign sum = rows[0 +: WIDTH];
    assign carry = rows[WIDTH +: WIDTH];
  end else begin : g_level
    logic [NEXT_ROWS*WIDTH-1:0] next_rows;

    // FULL ADDERS
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = rows[3*group*WIDTH +: WIDTH];
      assign second = rows[(3*group+1)*WIDTH +: WIDTH];
      assign third = rows[(3*group+2)*WIDTH +: WIDTH];
      assign majority = (first & second) | (first & third) | (second & third);
      assign next_rows[2*group*WIDTH +: WIDTH] = first ^ second ^ third;
      assign next_rows[(2*group+1)*WIDTH +: WIDTH] = majority << 1;
    end

    // ROWS PASSED ON
    if (ROWS > 3 * GROUPS) begin : g_pass
      assign next_rows[NEXT_ROWS*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
    end

    // NEXT LEVEL
    iqc_lane_compressor #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
