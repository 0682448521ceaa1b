// ============================================================================
// digit_product_sum.sv
// Sum of signed-digit multiples of its operands
// ============================================================================

module digit_product_sum #(
  parameter int               TERMS       = 1,
  parameter int               IN_WIDTH    = 8,
  parameter int               WIDTH       = 16,
  parameter int               DIGITS      = TERMS,
  parameter int               STEP        = 2,
  parameter int               HEADROOM    = 1,
  parameter int               DROPPED     = 0,
  parameter logic [WIDTH-1:0] ADDEND      = '0,
  parameter int               OUTPUT_ROWS = 1
) (
  input  logic [TERMS-1:0][IN_WIDTH-1:0]         multiplicand,
  input  logic [TERMS-1:0][IN_WIDTH+HEADROOM-1:0] triple,
  input  logic [TERMS-1:0][4:0]                  digit,      // {negative, quadruple, triple, double, single}
  input  logic [WIDTH-1:0]                       extra_row,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0]      total
);

  localparam int MAGNITUDE = IN_WIDTH + HEADROOM;

  // ---- Row placement ---------------------------------------------------------
  // Terms come in groups of DIGITS digits of one multiplicand, lowest digit
  // first, STEP bits apart.
  function automatic int offset(int term);
    return STEP * (term % DIGITS);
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

  // Terms that all sit at offset 0 share one row, which takes the count of
  // their negation bits.
  localparam bit SHARED = DIGITS == 1;

  function automatic int negation_rows();
    int count;
    if (SHARED) begin
      return 1;
    end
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
    logic [WIDTH-1:0] correction;
    logic [WIDTH-1:0] bias;
    correction = ADDEND;
    for (int term = 0; term < TERMS; term++) begin
      bias = '0;
      if (MAGNITUDE - 1 + offset(term) < WIDTH) begin
        bias[MAGNITUDE - 1 + offset(term)] = 1'b1;
      end
      correction = correction - bias;
    end
    return correction;
  endfunction

  localparam int NEGATION_ROWS = negation_rows();
  localparam int ROWS          = TERMS + NEGATION_ROWS + 2;

  localparam logic [WIDTH-1:0] BIAS = bias_correction();

  logic [ROWS-1:0][WIDTH-1:0]          rows;
  logic [NEGATION_ROWS-1:0][WIDTH-1:0] negation;

  // ---- Partial products ------------------------------------------------------
  for (genvar term = 0; term < TERMS; term++) begin : terms
    logic [MAGNITUDE-1:0] single;
    logic [MAGNITUDE-1:0] magnitude;
    logic [MAGNITUDE-1:0] signed_multiple;

    assign single = MAGNITUDE'($signed(multiplicand[term]));

    always_comb begin
      magnitude = '0;
      if (digit[term][0]) begin
        magnitude = magnitude | single;
      end
      if (digit[term][1]) begin
        magnitude = magnitude | (single << 1);
      end
      if (digit[term][2]) begin
        magnitude = magnitude | triple[term];
      end
      if (digit[term][3]) begin
        magnitude = magnitude | (single << 2);
      end
    end

    assign signed_multiple = magnitude ^ {MAGNITUDE{digit[term][4]}};
    assign rows[term]      = WIDTH'({{WIDTH{1'b0}}, ~signed_multiple[MAGNITUDE-1], signed_multiple[MAGNITUDE-2:0]} << offset(term));
  end

  // ---- Negation bits ---------------------------------------------------------
  always_comb begin
    negation = '0;
    for (int term = 0; term < TERMS; term++) begin
      if (SHARED) begin
        negation[0] = negation[0] + WIDTH'(digit[term][4]);
      end else if (offset(term) < WIDTH) begin
        negation[negation_slot(term)][offset(term)] = digit[term][4];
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
    .ROWS        (ROWS),
    .WIDTH       (WIDTH),
    .DROPPED     (DROPPED),
    .OUTPUT_ROWS (OUTPUT_ROWS)
  ) tree (
    .rows  (rows),
    .total (total)
  );

endmodule
