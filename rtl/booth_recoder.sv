// ============================================================================
// booth_recoder.sv
// Radix-4 digits of a signed operand
// ============================================================================

module booth_recoder #(
  parameter int WIDTH  = 8,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]       value,
  output logic [DIGITS-1:0][2:0] digit      // {negative, double, single}
);

  logic [2*DIGITS-1:0] widened;
  logic [2*DIGITS:0]   extended;

  assign widened  = (2*DIGITS)'($signed(value));
  assign extended = {widened, 1'b0};

  for (genvar position = 0; position < DIGITS; position++) begin : digits
    logic high;
    logic middle;
    logic low;
    assign high   = extended[2*position+2];
    assign middle = extended[2*position+1];
    assign low    = extended[2*position];
    assign digit[position][2] = high;
    assign digit[position][1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit[position][0] = middle ^ low;
  end

endmodule
