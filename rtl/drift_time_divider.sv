// ============================================================================
// drift_time_divider.sv
// Cell drift time from the drift velocity
// ============================================================================

module drift_time_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] drift_velocity,
  output logic        busy,
  output logic        done,
  output logic [15:0] cell_time
);

  // The cell time is rha(176160768, v) = floor((352321536 + v) / 2v). The
  // numerator is 0x15000000 + v, so its upper 13 bits are the constant 5376
  // and its lower 16 bits are v itself. The quotient fits 16 bits exactly
  // when 5376 < 2v, and saturates otherwise (v = 0 included).
  localparam logic [16:0] NUMERATOR_HIGH = 17'd5376;
  localparam logic [15:0] SATURATION_V   = 16'd2688;

  logic [16:0] divisor;
  logic [16:0] remainder;
  logic [15:0] shift;
  logic [3:0]  step;
  logic        saturate;
  logic [17:0] trial;
  logic [17:0] difference;
  logic        fits;

  // ---- Restoring step --------------------------------------------------------
  // The shift register feeds the numerator bits in and collects the quotient
  // bits behind them.
  assign trial      = {remainder, shift[15]};
  assign difference = trial - {1'b0, divisor};
  assign fits       = !difference[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= 4'd0;
    end else if (busy) begin
      busy <= step != 4'd15;
      done <= step == 4'd15;
      step <= step + 4'd1;
    end else begin
      done <= 1'b0;
    end
  end

  // ---- Datapath --------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      divisor   <= {drift_velocity, 1'b0};
      remainder <= NUMERATOR_HIGH;
      shift     <= drift_velocity;
      saturate  <= drift_velocity <= SATURATION_V;
    end else if (busy) begin
      remainder <= fits ? difference[16:0] : trial[16:0];
      shift     <= {shift[14:0], fits};
    end
  end

  // ---- Result ----------------------------------------------------------------
  assign cell_time = saturate ? 16'hFFFF : shift;

endmodule
