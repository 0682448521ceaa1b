// ============================================================================
// booth_recoder.sv
// Radix-4 or radix-8 signed digits of an operand
// ============================================================================

module booth_recoder #(
  parameter int WIDTH      = 8,
  parameter int DIGIT_BITS = 2,
  parameter int DIGITS     = (WIDTH + DIGIT_BITS - 1) / DIGIT_BITS
) (
  input  logic [WIDTH-1:0]       value,
  output logic [DIGITS-1:0][4:0] digit      // {negative, quadruple, triple, double, single}
);

  logic [DIGIT_BITS*DIGITS-1:0] widened;
  logic [DIGIT_BITS*DIGITS:0]   extended;

  assign widened  = (DIGIT_BITS*DIGITS)'($signed(value));
  assign extended = {widened, 1'b0};

  // A digit takes its top bit with weight -2^(DIGIT_BITS-1), the bits below
  // it with their own weights halved, and the bit below the digit once.
  for (genvar position = 0; position < DIGITS; position++) begin : digits
    logic [DIGIT_BITS:0] window;
    logic signed [4:0]   number;
    logic [4:0]          magnitude;

    assign window    = extended[DIGIT_BITS*position +: DIGIT_BITS+1];
    assign number    = 5'(window[DIGIT_BITS-1:1]) + 5'(window[0]) - (5'(window[DIGIT_BITS]) << (DIGIT_BITS - 1));
    assign magnitude = number[4] ? -number : number;

    assign digit[position] = {number[4], magnitude == 5'd4, magnitude == 5'd3, magnitude == 5'd2, magnitude == 5'd1};
  end

endmodule
