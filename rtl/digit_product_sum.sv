// ============================================================================
// digit_product_sum.sv
// Sum of signed-digit multiples in carry-save form
// ============================================================================

module digit_product_sum #(
  parameter int               TERMS    = 1,
  parameter int               IN_WIDTH = 8,
  parameter int               WIDTH    = 16,
  parameter int               DIGITS   = TERMS,
  parameter logic [WIDTH-1:0] ADDEND   = '0
) (
  input  logic [TERMS-1:0][IN_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][2:0]          digit,      // {negative, double, single}
  input  logic [WIDTH-1:0]               extra_row,
  output logic [WIDTH-1:0]               sum_row,
  output logic [WIDTH-1:0]               carry_row
);

  // ---- Row placement ---------------------------------------------------------
  // Terms come in groups of DIGITS radix-4 digits of one multiplicand,
  // lowest digit first.
  function automatic int offset(int term);
    return 2 * (term % DIGITS);
  endfunction

  // The negation bits of terms with one offset go to separate rows, so the
  // number of these rows is the largest count of terms sharing an offset.
  function automatic int negation_slot(int term);
    int slot;
    slot = 0;
    for (int earlier = 0; earlier < term; earlier++) begin
      if (offset(earlier) == offset(term)) begin
        slot++;
      end
    end
    return slot;
  endfunction

  function automatic int negation_rows();
    int count;
    count = 0;
    for (int term = 0; term < TERMS; term++) begin
      if (negation_slot(term) + 1 > count) begin
        count = negation_slot(term) + 1;
      end
    end
    return count;
  endfunction

  // Each term is added with its sign bit inverted, and the constant takes
  // away the bias this adds, so that no term needs sign extension.
  function automatic logic [WIDTH-1:0] bias_correction();
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] bias;
    total = ADDEND;
    for (int term = 0; term < TERMS; term++) begin
      bias = '0;
      if (IN_WIDTH + offset(term) < WIDTH) begin
        bias[IN_WIDTH + offset(term)] = 1'b1;
      end
      total = total - bias;
    end
    return total;
  endfunction

  localparam int NEGATION_ROWS = negation_rows();
  localparam int ROWS          = TERMS + NEGATION_ROWS + 2;

  localparam logic [WIDTH-1:0] BIAS = bias_correction();

  logic [ROWS-1:0][WIDTH-1:0]          rows;
  logic [NEGATION_ROWS-1:0][WIDTH-1:0] negation;

  // ---- Partial products ------------------------------------------------------
  for (genvar term = 0; term < TERMS; term++) begin : terms
    logic [IN_WIDTH:0] magnitude;
    logic [IN_WIDTH:0] signed_multiple;

    always_comb begin
      if (digit[term][1]) begin
        magnitude = {multiplicand[term], 1'b0};
      end else if (digit[term][0]) begin
        magnitude = {multiplicand[term][IN_WIDTH-1], multiplicand[term]};
      end else begin
        magnitude = '0;
      end
    end

    assign signed_multiple = magnitude ^ {(IN_WIDTH+1){digit[term][2]}};
    assign rows[term]      = WIDTH'({{WIDTH{1'b0}}, ~signed_multiple[IN_WIDTH], signed_multiple[IN_WIDTH-1:0]} << offset(term));
  end

  // ---- Negation bits ---------------------------------------------------------
  always_comb begin
    negation = '0;
    for (int term = 0; term < TERMS; term++) begin
      if (offset(term) < WIDTH) begin
        negation[negation_slot(term)][offset(term)] = digit[term][2];
      end
    end
  end

  for (genvar slot = 0; slot < NEGATION_ROWS; slot++) begin : negations
    assign rows[TERMS+slot] = negation[slot];
  end

  assign rows[ROWS-2] = BIAS;
  assign rows[ROWS-1] = extra_row;

  // ---- Reduction -------------------------------------------------------------
  compressor_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) tree (
    .rows      (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
