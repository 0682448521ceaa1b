// ============================================================================
// fit_unit.sv
// Least-squares fit and chi-square of one candidate
// ============================================================================

module fit_unit #(
  // Cycles from the issue cycle to the result, operand register included
  localparam int FIT_LATENCY = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             issue_valid,
  input  logic             issue_last,
  input  logic [3:0]       issue_layer_mask,
  input  logic [3:0]       issue_laterality,
  input  logic [7:0]       issue_index,
  input  logic [15:0]      issue_drift_velocity,
  input  logic [15:0]      issue_cell_time,
  input  logic [3:0][15:0] operand,

  output logic             result_valid,
  output logic             result_last,
  output logic [7:0]       result_index,
  output logic [3:0]       result_layer_mask,
  output logic [3:0]       result_laterality,
  output logic             result_usable,
  output logic [15:0]      result_chi2,
  output logic [15:0]      result_position,
  output logic [13:0]      result_slope,
  output logic [15:0]      result_time
);

  localparam int POSITION_MULTIPLE = 0;
  localparam int POSITION_FACTOR   = 1;
  localparam int DRIFT_MULTIPLE    = 2;
  localparam int DRIFT_FACTOR      = 3;
  localparam int SLOPE_FACTOR      = 4;
  localparam int CHI_FACTOR        = 5;

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // ---- Valid and last ----------------------------------------------------------
  logic [FIT_LATENCY-1:0] stage_valid;
  logic [FIT_LATENCY-1:0] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[FIT_LATENCY-2:0], issue_valid};
      stage_last  <= {stage_last[FIT_LATENCY-2:0], issue_last};
    end
  end

  assign result_valid = stage_valid[FIT_LATENCY-1];
  assign result_last  = stage_last[FIT_LATENCY-1];

  // ---- Stage clocks ------------------------------------------------------------
  // Each stage register loads only when the stage before it holds a
  // candidate.
  logic operand_clk;
  logic observed_clk;
  logic projected_clk;
  logic summed_clk;
  logic rounded_clk;
  logic crossed_clk;
  logic result_clk;

  clock_gate operand_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  clock_gate observed_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (observed_clk)
  );

  clock_gate projected_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (projected_clk)
  );

  clock_gate summed_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (summed_clk)
  );

  clock_gate rounded_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (rounded_clk)
  );

  clock_gate crossed_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .gated_clk   (crossed_clk)
  );

  clock_gate result_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // ---- Operand register --------------------------------------------------------
  logic [3:0][9:0] operand_time;
  logic [3:0][1:0] operand_cell;
  logic [15:0]     operand_velocity;
  logic [15:0]     operand_cell_time;
  logic [3:0]      operand_mask;
  logic [3:0]      operand_laterality;
  logic [7:0]      operand_index;

  // Tile times are below 1024, so time bit 10 is left out.
  always_ff @(posedge operand_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      operand_time[layer] <= operand[layer][9:0];
      operand_cell[layer] <= operand[layer][12:11];
    end
    operand_velocity   <= issue_drift_velocity;
    operand_cell_time  <= issue_cell_time;
    operand_mask       <= issue_layer_mask;
    operand_laterality <= issue_laterality;
    operand_index      <= issue_index;
  end

  // ---- Observations ------------------------------------------------------------
  // y = floor((2048 x + s t v + c) / 2048) with c = 1024 for s = +1 and
  // 1023 for s = -1, which equals x + s d for both signs.
  logic [3:0][16:0] observation;
  logic [9:0]       earliest;
  logic [9:0]       latest;

  for (genvar layer = 0; layer < 4; layer++) begin : observations
    localparam int STAGGER = (layer % 2 == 1) ? 5376 : 0;

    logic [5:0][2:0]  time_digit;
    logic [5:0][2:0]  signed_digit;
    logic [27:0]      base;
    logic [27:0]      sum_row;
    logic [27:0]      carry_row;
    logic             lateral;

    assign lateral = operand_laterality[layer];

    booth_recoder #(
      .WIDTH  (11),
      .DIGITS (6)
    ) time_recoder (
      .value ({1'b0, operand_time[layer]}),
      .digit (time_digit)
    );

    always_comb begin
      for (int position = 0; position < 6; position++) begin
        signed_digit[position] = {time_digit[position][2] ^ ~lateral, time_digit[position][1:0]};
      end
    end

    always_comb begin
      case (operand_cell[layer])
        2'd0:    base = 28'((-10752 + STAGGER) * 2048);
        2'd1:    base = 28'(STAGGER * 2048);
        default: base = 28'((10752 + STAGGER) * 2048);
      endcase
      base = base + (lateral ? 28'd1024 : 28'd1023);
    end

    digit_product_sum #(
      .TERMS    (6),
      .IN_WIDTH (17),
      .WIDTH    (28)
    ) product (
      .multiplicand ({6{1'b0, operand_velocity}}),
      .digit        (signed_digit),
      .extra_row    (base),
      .sum_row      (sum_row),
      .carry_row    (carry_row)
    );

    assign observation[layer] = 17'((sum_row + carry_row) >> 11);
  end

  // Earliest and latest tile time of the candidate
  logic [3:0][9:0] early_time;
  logic [3:0][9:0] late_time;
  logic [9:0]      earliest_low;
  logic [9:0]      earliest_high;
  logic [9:0]      latest_low;
  logic [9:0]      latest_high;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      early_time[layer] = operand_mask[layer] ? operand_time[layer] : 10'd1023;
      late_time[layer]  = operand_mask[layer] ? operand_time[layer] : 10'd0;
    end
  end

  assign earliest_low  = early_time[1] < early_time[0] ? early_time[1] : early_time[0];
  assign earliest_high = early_time[3] < early_time[2] ? early_time[3] : early_time[2];
  assign earliest      = earliest_high < earliest_low ? earliest_high : earliest_low;
  assign latest_low    = late_time[1] > late_time[0] ? late_time[1] : late_time[0];
  assign latest_high   = late_time[3] > late_time[2] ? late_time[3] : late_time[2];
  assign latest        = latest_high > latest_low ? latest_high : latest_low;

  // Digits of the small-integer dot products, one stage ahead of their use.
  // The scale outputs of this lookup are left unused, and the next stage
  // looks them up again to avoid a second register.
  logic [5:0][3:0][1:0][2:0] dot_digit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [81:0]               early_scales;
  /* verilator lint_on UNUSEDSIGNAL */

  fit_coefficient_table factor_table (
    .layer_mask     (operand_mask),
    .laterality     (operand_laterality),
    .dot_digit      (dot_digit),
    .position_shift (early_scales[81:80]),
    .position_scale (early_scales[79:62]),
    .drift_shift    (early_scales[61:60]),
    .drift_scale    (early_scales[59:42]),
    .slope_scale    (early_scales[41:24]),
    .chi_scale      (early_scales[23:0])
  );

  logic [3:0][16:0]          observed_y;
  logic [5:0][3:0][1:0][2:0] observed_dot_digit;
  logic [9:0]       observed_earliest;
  logic [9:0]       observed_latest;
  logic [15:0]      observed_cell_time;
  logic [3:0]       observed_mask;
  logic [3:0]       observed_laterality;
  logic [7:0]       observed_index;

  always_ff @(posedge observed_clk) begin
    observed_y          <= observation;
    observed_dot_digit  <= dot_digit;
    observed_earliest   <= earliest;
    observed_latest     <= latest;
    observed_cell_time  <= operand_cell_time;
    observed_mask       <= operand_mask;
    observed_laterality <= operand_laterality;
    observed_index      <= operand_index;
  end

  // ---- Dot products with small integers ----------------------------------------
  logic [5:0][20:0] projection;

  for (genvar sum = 0; sum < 6; sum++) begin : projections
    logic [7:0][16:0] multiplicand;
    logic [7:0][2:0]  digit;
    logic [20:0]      sum_row;
    logic [20:0]      carry_row;

    for (genvar term = 0; term < 8; term++) begin : terms
      assign multiplicand[term] = observed_y[term / 2];
      assign digit[term]        = observed_dot_digit[sum][term / 2][term % 2];
    end

    digit_product_sum #(
      .TERMS    (8),
      .IN_WIDTH (17),
      .WIDTH    (21),
      .DIGITS   (2)
    ) product (
      .multiplicand (multiplicand),
      .digit        (digit),
      .extra_row    ('0),
      .sum_row      (sum_row),
      .carry_row    (carry_row)
    );

    assign projection[sum] = sum_row + carry_row;
  end

  // Scales of the next stage
  logic [1:0]      position_shift;
  logic [5:0][2:0] position_scale;
  logic [1:0]      drift_shift;
  logic [5:0][2:0] drift_scale;
  logic [5:0][2:0] slope_scale;
  logic [7:0][2:0] chi_scale;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][3:0][1:0][2:0] late_digit;
  /* verilator lint_on UNUSEDSIGNAL */

  fit_coefficient_table scale_table (
    .layer_mask     (observed_mask),
    .laterality     (observed_laterality),
    .dot_digit      (late_digit),
    .position_shift (position_shift),
    .position_scale (position_scale),
    .drift_shift    (drift_shift),
    .drift_scale    (drift_scale),
    .slope_scale    (slope_scale),
    .chi_scale      (chi_scale)
  );

  logic [5:0][20:0] projected;
  logic [1:0]       projected_position_shift;
  logic [5:0][2:0]  projected_position_scale;
  logic [1:0]       projected_drift_shift;
  logic [5:0][2:0]  projected_drift_scale;
  logic [5:0][2:0]  projected_slope_scale;
  logic [7:0][2:0]  projected_chi_scale;
  logic [9:0]       projected_earliest;
  logic [9:0]       projected_latest;
  logic [15:0]      projected_cell_time;
  logic [3:0]       projected_mask;
  logic [3:0]       projected_laterality;
  logic [7:0]       projected_index;

  always_ff @(posedge projected_clk) begin
    projected                <= projection;
    projected_position_shift <= position_shift;
    projected_position_scale <= position_scale;
    projected_drift_shift    <= drift_shift;
    projected_drift_scale    <= drift_scale;
    projected_slope_scale    <= slope_scale;
    projected_chi_scale      <= chi_scale;
    projected_earliest   <= observed_earliest;
    projected_latest     <= observed_latest;
    projected_cell_time  <= observed_cell_time;
    projected_mask       <= observed_mask;
    projected_laterality <= observed_laterality;
    projected_index      <= observed_index;
  end

  // ---- Scaled sums -------------------------------------------------------------

  // Position and drift, 2^(9+shift) x multiple + scale x factor
  logic [29:0] position_sum;
  logic [30:0] drift_sum;
  logic [27:0] slope_sum;
  logic [30:0] chi_sum;
  logic        chi_large;

  logic [29:0] position_multiple;
  logic [30:0] drift_multiple;
  logic [29:0] position_sum_row;
  logic [29:0] position_carry_row;
  logic [30:0] drift_sum_row;
  logic [30:0] drift_carry_row;

  assign position_multiple = 30'($signed(projected[POSITION_MULTIPLE])) << (9 + 32'(projected_position_shift));
  assign drift_multiple    = 31'($signed(projected[DRIFT_MULTIPLE])) << (9 + 32'(projected_drift_shift));

  digit_product_sum #(
    .TERMS    (6),
    .IN_WIDTH (21),
    .WIDTH    (30)
  ) position_product (
    .multiplicand ({6{projected[POSITION_FACTOR]}}),
    .digit        (projected_position_scale),
    .extra_row    (position_multiple),
    .sum_row      (position_sum_row),
    .carry_row    (position_carry_row)
  );

  digit_product_sum #(
    .TERMS    (6),
    .IN_WIDTH (21),
    .WIDTH    (31)
  ) drift_product (
    .multiplicand ({6{projected[DRIFT_FACTOR]}}),
    .digit        (projected_drift_scale),
    .extra_row    (drift_multiple),
    .sum_row      (drift_sum_row),
    .carry_row    (drift_carry_row)
  );

  assign position_sum = position_sum_row + position_carry_row;
  assign drift_sum    = drift_sum_row + drift_carry_row;

  // Slope, scale x factor
  logic [27:0] slope_sum_row;
  logic [27:0] slope_carry_row;

  digit_product_sum #(
    .TERMS    (6),
    .IN_WIDTH (21),
    .WIDTH    (28)
  ) slope_product (
    .multiplicand ({6{projected[SLOPE_FACTOR]}}),
    .digit        (projected_slope_scale),
    .extra_row    ('0),
    .sum_row      (slope_sum_row),
    .carry_row    (slope_carry_row)
  );

  assign slope_sum = slope_sum_row + slope_carry_row;

  // Chi-square, q/2 x Kq. With |q| of 2^16 or more, |qs| is above 4096 for
  // every Kq, so only 16 bits of q/2 are multiplied.
  logic [30:0] chi_sum_row;
  logic [30:0] chi_carry_row;

  assign chi_large = projected[CHI_FACTOR][20:15] != {6{projected[CHI_FACTOR][15]}};

  digit_product_sum #(
    .TERMS    (8),
    .IN_WIDTH (16),
    .WIDTH    (31)
  ) chi_product (
    .multiplicand ({8{projected[CHI_FACTOR][15:0]}}),
    .digit        (projected_chi_scale),
    .extra_row    ('0),
    .sum_row      (chi_sum_row),
    .carry_row    (chi_carry_row)
  );

  assign chi_sum = chi_sum_row + chi_carry_row;

  // Cell time scale, ct x 12483 (half of 24966)
  logic [7:0][2:0] time_scale_digit;
  logic [29:0]     time_scale_sum_row;
  logic [29:0]     time_scale_carry_row;
  logic [29:0]     time_scale;
  logic [17:0]     late_bound;

  booth_recoder #(
    .WIDTH  (16),
    .DIGITS (8)
  ) time_scale_recoder (
    .value (16'd12483),
    .digit (time_scale_digit)
  );

  digit_product_sum #(
    .TERMS    (8),
    .IN_WIDTH (17),
    .WIDTH    (30)
  ) time_scale_product (
    .multiplicand ({8{1'b0, projected_cell_time}}),
    .digit        (time_scale_digit),
    .extra_row    ('0),
    .sum_row      (time_scale_sum_row),
    .carry_row    (time_scale_carry_row)
  );

  assign time_scale = time_scale_sum_row + time_scale_carry_row;
  assign late_bound = {4'd0, projected_latest, 4'd0} - {2'd0, projected_cell_time};

  logic [29:0] summed_position;
  logic [30:0] summed_drift;
  logic [27:0] summed_slope;
  logic [30:0] summed_chi;
  logic        summed_chi_large;
  logic [29:0] summed_time_scale;
  logic [17:0] summed_late_bound;
  logic [9:0]  summed_earliest;
  logic [3:0]  summed_mask;
  logic [3:0]  summed_laterality;
  logic [7:0]  summed_index;

  always_ff @(posedge summed_clk) begin
    summed_position   <= position_sum;
    summed_drift      <= drift_sum;
    summed_slope      <= slope_sum;
    summed_chi        <= chi_sum;
    summed_chi_large  <= chi_large;
    summed_time_scale <= time_scale;
    summed_late_bound <= late_bound;
    summed_earliest   <= projected_earliest;
    summed_mask       <= projected_mask;
    summed_laterality <= projected_laterality;
    summed_index      <= projected_index;
  end

  // ---- Rounding and crossing rows ---------------------------------------------
  // A value is rounded half away from zero by adding one to its upper bits
  // when the dropped bits are above one half, or exactly one half of a
  // positive value.
  logic        position_round;
  logic        slope_round;
  logic        drift_round;
  logic        chi_round;
  logic [13:0] position;
  logic [15:0] slope_wide;
  logic [13:0] slope;
  logic [15:0] chi_root_wide;
  logic        chi_saturated;

  assign position_round = summed_position[15] & ((|summed_position[14:0]) | ~summed_position[29]);
  assign slope_round    = summed_slope[11] & ((|summed_slope[10:0]) | ~summed_slope[27]);
  assign drift_round    = summed_drift[11] & ((|summed_drift[10:0]) | ~summed_drift[30]);
  assign chi_round      = summed_chi[14] & ((|summed_chi[13:0]) | ~summed_chi[30]);

  // |position| stays below 6,200 for tile times below 1024, so the
  // 16-bit saturation never acts and is not built.
  assign position      = summed_position[29:16] + 14'(position_round);
  assign slope_wide    = summed_slope[27:12] + 16'(slope_round);
  assign chi_root_wide = summed_chi[30:15] + 16'(chi_round);

  // A scaled residual of -4096 saturates as well, so it is caught apart
  // from the range test.
  assign chi_saturated = summed_chi_large |
                         (chi_root_wide[15:12] != {4{chi_root_wide[15]}}) |
                         (chi_root_wide == 16'hf000);

  always_comb begin
    if (slope_wide[15:13] != {3{slope_wide[15]}}) begin
      slope = slope_wide[15] ? 14'h2000 : 14'h1fff;
    end else begin
      slope = slope_wide[13:0];
    end
  end

  // u x ct x 12483, with the rounding of u added as one more row
  logic [9:0][2:0]  drift_digit;
  logic [47:0]      crossing_sum_row;
  logic [47:0]      crossing_carry_row;

  booth_recoder #(
    .WIDTH  (19),
    .DIGITS (10)
  ) drift_recoder (
    .value (summed_drift[30:12]),
    .digit (drift_digit)
  );

  digit_product_sum #(
    .TERMS    (10),
    .IN_WIDTH (31),
    .WIDTH    (48)
  ) crossing_product_sum (
    .multiplicand ({10{1'b0, summed_time_scale}}),
    .digit        (drift_digit),
    .extra_row    (drift_round ? {18'd0, summed_time_scale} : 48'd0),
    .sum_row      (crossing_sum_row),
    .carry_row    (crossing_carry_row)
  );

  logic [13:0] rounded_position;
  logic [13:0] rounded_slope;
  logic [47:0] rounded_crossing_sum;
  logic [47:0] rounded_crossing_carry;
  logic [12:0] rounded_chi_root;
  logic        rounded_chi_saturated;
  logic [17:0] rounded_late_bound;
  logic [9:0]  rounded_earliest;
  logic [3:0]  rounded_mask;
  logic [3:0]  rounded_laterality;
  logic [7:0]  rounded_index;

  always_ff @(posedge rounded_clk) begin
    rounded_position       <= position;
    rounded_slope          <= slope;
    rounded_crossing_sum   <= crossing_sum_row;
    rounded_crossing_carry <= crossing_carry_row;
    rounded_chi_root       <= chi_root_wide[12:0];
    rounded_chi_saturated  <= chi_saturated;
    rounded_late_bound     <= summed_late_bound;
    rounded_earliest       <= summed_earliest;
    rounded_mask           <= summed_mask;
    rounded_laterality     <= summed_laterality;
    rounded_index          <= summed_index;
  end

  // ---- Crossing time and chi-square --------------------------------------------
  logic [47:0]     crossing_product;
  logic            crossing_round;
  logic [6:0][2:0] root_digit;
  logic [23:0]     square_sum_row;
  logic [23:0]     square_carry_row;
  logic [15:0]     square;
  logic [15:0]     chi2;

  assign crossing_product = rounded_crossing_sum + rounded_crossing_carry;
  assign crossing_round   = crossing_product[26] & ((|crossing_product[25:0]) | ~crossing_product[47]);

  booth_recoder #(
    .WIDTH  (13),
    .DIGITS (7)
  ) root_recoder (
    .value (rounded_chi_root),
    .digit (root_digit)
  );

  digit_product_sum #(
    .TERMS    (7),
    .IN_WIDTH (13),
    .WIDTH    (24),
    .ADDEND   (24'd128)
  ) square_product (
    .multiplicand ({7{rounded_chi_root}}),
    .digit        (root_digit),
    .extra_row    ('0),
    .sum_row      (square_sum_row),
    .carry_row    (square_carry_row)
  );

  assign square = 16'((square_sum_row + square_carry_row) >> 8);

  always_comb begin
    if (rounded_mask != 4'hf) begin
      chi2 = 16'd0;
    end else if (rounded_chi_saturated) begin
      chi2 = 16'hffff;
    end else begin
      chi2 = square;
    end
  end

  logic [13:0] crossed_position;
  logic [13:0] crossed_slope;
  logic [20:0] crossed_time;
  logic        crossed_round;
  logic [15:0] crossed_chi2;
  logic [17:0] crossed_late_bound;
  logic [9:0]  crossed_earliest;
  logic [3:0]  crossed_mask;
  logic [3:0]  crossed_laterality;
  logic [7:0]  crossed_index;

  always_ff @(posedge crossed_clk) begin
    crossed_position   <= rounded_position;
    crossed_slope      <= rounded_slope;
    crossed_time       <= crossing_product[47:27];
    crossed_round      <= crossing_round;
    crossed_chi2       <= chi2;
    crossed_late_bound <= rounded_late_bound;
    crossed_earliest   <= rounded_earliest;
    crossed_mask       <= rounded_mask;
    crossed_laterality <= rounded_laterality;
    crossed_index      <= rounded_index;
  end

  // ---- Rejection ---------------------------------------------------------------
  logic [20:0] crossing;
  logic        too_early;
  logic        too_late;
  logic        uniform;
  logic        usable;

  assign crossing  = crossed_time + 21'(crossed_round);
  assign too_early = $signed(crossing) > $signed({8'd0, crossed_earliest, 3'd0});
  assign too_late  = $signed({crossing, 1'b0}) < $signed({{4{crossed_late_bound[17]}}, crossed_late_bound});
  assign uniform   = (crossed_laterality & crossed_mask) == 4'd0 ||
                     (crossed_laterality & crossed_mask) == crossed_mask;
  assign usable    = ~uniform & ~too_early & ~too_late;

  // ---- Result register ---------------------------------------------------------
  always_ff @(posedge result_clk) begin
    result_index      <= crossed_index;
    result_layer_mask <= crossed_mask;
    result_laterality <= crossed_laterality;
    result_usable     <= usable;
    result_chi2       <= crossed_chi2;
    result_position   <= 16'($signed(crossed_position));
    result_slope      <= crossed_slope;
    result_time       <= crossing[15:0];
  end

endmodule
