// ============================================================================
// compressor_tree.sv
// Carry-save reduction of many rows to two
// ============================================================================

module compressor_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  // ---- Level sizes -----------------------------------------------------------
  function automatic int rows_at_level(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at_level(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar row = 0; row < ROWS; row++) begin : inputs
    assign level_rows[0][row] = rows[row];
  end

  // ---- Full-adder levels -----------------------------------------------------
  // Every level adds rows in groups of three, bit by bit, and passes the
  // remainder on. Arithmetic is modulo 2^WIDTH.
  for (genvar level = 0; level < LEVELS; level++) begin : levels
    localparam int COUNT   = rows_at_level(level);
    localparam int GROUPS  = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : adders
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group]   = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : passed
      assign level_rows[level+1][2*GROUPS+rest-3*GROUPS] = level_rows[level][rest];
    end
  end

  // ---- Outputs ---------------------------------------------------------------
  if (rows_at_level(LEVELS) == 1) begin : single
    assign sum_row   = level_rows[LEVELS][0];
    assign carry_row = '0;
  end else begin : pair
    assign sum_row   = level_rows[LEVELS][0];
    assign carry_row = level_rows[LEVELS][1];
  end

endmodule
