// ============================================================================
// compressor_tree.sv
// Sum of many rows as one multi-operand addition
// ============================================================================

module compressor_tree #(
  parameter int ROWS    = 3,
  parameter int WIDTH   = 8,
  parameter int DROPPED = 0
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           total
);

  // The rows are summed in one expression, so that synthesis builds a
  // single carry-save tree with one final adder. Arithmetic is modulo
  // 2^WIDTH.
  if (DROPPED == 0) begin : whole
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
