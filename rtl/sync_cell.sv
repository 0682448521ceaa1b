// ============================================================================
// sync_cell.sv
// Two-flop synchronizer for one bit
// ============================================================================

module sync_cell #(
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'(RESET_VALUE);
      second_stage <= 1'(RESET_VALUE);
    end else begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
