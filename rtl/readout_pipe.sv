// ============================================================================
// readout_pipe.sv
// Two register stages of the readout bus
// ============================================================================

module readout_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  localparam int BYTES = 16;

  logic [15:0][7:0] first_data;
  logic [15:0][7:0] second_data;
  logic             first_valid;
  logic             second_valid;

  // ---- Valid bits ------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
    end
  end

  // ---- First stage, gated by the input valid ---------------------------------
  for (genvar k = 0; k < BYTES; k++) begin : g_first
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= in_data[8*k +: 8];
    end

    assign first_data[k] = stored;
  end

  // ---- Second stage, gated by the first valid --------------------------------
  for (genvar k = 0; k < BYTES; k++) begin : g_second
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (first_valid),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= first_data[k];
    end

    assign second_data[k] = stored;
  end

  assign out_data  = second_data;
  assign out_valid = second_valid;

endmodule
