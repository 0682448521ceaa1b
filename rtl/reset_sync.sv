// ============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // ---- Asynchronous assert, synchronous release ----------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the raw reset replaces the synchronized one, so that no
  // shifting scan register drives a reset.
  assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule
