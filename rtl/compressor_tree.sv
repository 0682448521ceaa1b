// ============================================================================
// compressor_tree.sv
// Sum of many rows as one multi-operand addition
// ============================================================================

module compressor_tree #(
  parameter int ROWS        = 3,
  parameter int WIDTH       = 8,
  parameter int DROPPED     = 0,
  parameter int OUTPUT_ROWS = 1
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] total
);

  // Arithmetic is modulo 2^WIDTH. For one output row the rows are summed in
  // one expression, so that synthesis builds a single carry-save tree with
  // one final adder.
  if (OUTPUT_ROWS == 2) begin : saved
    // Two rows are left, so that a register can go ahead of the final
    // adder, and DROPPED does not apply. Each level turns every group of
    // three rows into two with 3:2 counters and passes the others on.
    if (ROWS == 2) begin : pair
      assign total = rows;
    end else begin : level
      localparam int GROUPS = ROWS / 3;
      localparam int NEXT   = ROWS - GROUPS;

      logic [NEXT-1:0][WIDTH-1:0] reduced;

      for (genvar group = 0; group < GROUPS; group++) begin : counters
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first  = rows[3*group];
        assign second = rows[3*group+1];
        assign third  = rows[3*group+2];

        assign reduced[2*group]   = first ^ second ^ third;
        assign reduced[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : passed
        assign reduced[row-GROUPS] = rows[row];
      end

      compressor_tree #(
        .ROWS        (NEXT),
        .WIDTH       (WIDTH),
        .OUTPUT_ROWS (2)
      ) next (
        .rows  (reduced),
        .total (total)
      );
    end
  end else if (DROPPED == 0) begin : whole
    always_comb begin
      total = '0;
      for (int row = 0; row < ROWS; row++) begin
        total = total + rows[row];
      end
    end
  end else begin : split
    // Only the carries of the lowest DROPPED bits are used, so they get a
    // tree of their own whose final adder shrinks to its upper bits.
    localparam int CARRY_BITS = $clog2(ROWS + 1);

    logic [DROPPED+CARRY_BITS-1:0] low;
    logic [WIDTH-DROPPED-1:0]      high;

    always_comb begin
      low  = '0;
      high = '0;
      for (int row = 0; row < ROWS; row++) begin
        low  = low + (DROPPED+CARRY_BITS)'(rows[row][DROPPED-1:0]);
        high = high + rows[row][WIDTH-1:DROPPED];
      end
      high = high + (WIDTH-DROPPED)'(low[DROPPED+CARRY_BITS-1:DROPPED]);
    end

    assign total = {high, low[DROPPED-1:0]};
  end

endmodule
