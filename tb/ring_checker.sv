// ============================================================================
// ring_checker.sv
// Reference model and output check of the configuration ring
// ============================================================================

`timescale 1ns / 1ps

module ring_checker (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  input  logic       ring_in_update,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_update,
  output int         errors,
  output int         bytes_checked
);

  localparam real        SAMPLE_DELAY_NS = 1.0;
  localparam logic [7:0] RESET_BYTE [8] = '{8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h9e, 8'h6f};

  // ---- Model state ----------------------------------------------------------
  // Positions 1 and 0 hold status after an update, which this model does not
  // know, so each position carries a known bit.
  logic [7:0] position [8];
  bit         known    [8];
  logic       reset_history [1:3];
  bit         armed;

  initial begin
    errors        = 0;
    bytes_checked = 0;
    armed         = 0;
    for (int i = 0; i < 8; i++) begin
      position[i] = '0;
      known[i]    = 0;
    end
    for (int i = 1; i <= 3; i++)
      reset_history[i] = 1'b1;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL %0t ring: %s", $realtime, message);
  endfunction

  // Sampled just after the rising edge, when the inputs still hold the values
  // that the edge took and the outputs show what it produced
  always @(posedge ring_clk) begin
    logic accepted;

    #(SAMPLE_DELAY_NS);

    for (int i = 3; i > 1; i--)
      reset_history[i] = reset_history[i-1];
    reset_history[1] = ring_rst_n;
    if (!ring_rst_n)
      armed = 1;

    // The synchronizer holds the ring in reset for two edges after the release
    accepted = reset_history[1] && reset_history[2] && reset_history[3];

    if (armed) begin

      // ---- Output check -----------------------------------------------------
      if ($isunknown(ring_out_valid) || $isunknown(ring_out_update))
        report("ring_out_valid or ring_out_update is unknown");
      else if (!accepted) begin
        if (ring_out_valid || ring_out_update)
          report($sformatf("ring output valid %b or update %b high in the ring reset (history %b%b%b)",
                           ring_out_valid, ring_out_update, reset_history[1], reset_history[2], reset_history[3]));
      end else begin
        if (ring_out_valid !== ring_in_valid)
          report($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid, ring_in_valid));
        if (ring_out_update !== ring_in_update)
          report($sformatf("ring_out_update %b one cycle after ring_in_update %b", ring_out_update, ring_in_update));
        if (ring_out_valid && ring_in_valid && known[7]) begin
          bytes_checked++;
          if (ring_out_data !== position[7])
            report($sformatf("ring_out_data %h, expected %h", ring_out_data, position[7]));
        end
      end

      // ---- Model update -----------------------------------------------------
      // Bytes and updates offered in the reset or while it settles are ignored
      if (!reset_history[1]) begin
        for (int i = 0; i < 8; i++) begin
          position[i] = RESET_BYTE[i];
          known[i]    = i >= 2;
        end
      end else if (accepted) begin
        if (ring_in_valid) begin
          for (int i = 7; i > 0; i--) begin
            position[i] = position[i-1];
            known[i]    = known[i-1];
          end
          position[0] = ring_in_data;
          known[0]    = 1;
        end
        if (ring_in_update) begin
          known[1] = 0;
          known[0] = 0;
        end
      end
    end
  end

endmodule
