// ============================================================================
// candidate_generator.sv
// Bank control and candidate issue of one tile
// ============================================================================

module candidate_generator #(
  parameter int FIT_UNITS = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // ---- Load control
  input  logic                            load_valid,
  input  logic                            load_header,
  input  logic                            load_last,
  input  logic [15:0]                     load_data_a,
  input  logic [15:0]                     load_data_b,
  input  logic [15:0]                     cfg_drift_velocity,
  input  logic [15:0]                     cfg_cell_time,
  input  logic [15:0]                     cfg_chi2_cut,
  output logic                            load_ready,
  output logic                            loading,
  output logic                            clear_loading,

  // ---- Register file
  output logic                            fitting_bank,
  input  logic [31:0]                     fitting_valid,
  input  logic [31:0]                     fitting_new,
  input  logic [31:0]                     loading_valid,
  input  logic [31:0]                     loading_new,
  output logic [FIT_UNITS-1:0][3:0][2:0]  read_slot,

  // ---- Issue to the fit units
  output logic                            issue_valid,
  output logic                            issue_last,
  output logic [3:0]                      issue_layer_mask,
  output logic [FIT_UNITS-1:0][3:0]       issue_laterality,
  output logic [FIT_UNITS-1:0][7:0]       issue_index,
  output logic [15:0]                     issue_drift_velocity,
  output logic [15:0]                     issue_cell_time,

  // ---- Window descriptor to the ranker
  output logic                            window_start,
  output logic [5:0]                      window_index,
  output logic [12:0]                     window_slice,
  output logic                            window_silent,
  output logic                            window_overflow,
  output logic [15:0]                     window_chi2_cut,
  output logic                            window_limit,

  // ---- Result buffer credit
  input  logic                            window_done,
  input  logic [1:0]                      window_segments,
  input  logic                            segment_taken
);

  // Candidates 8 and 16 per tuple must split evenly over the units, and a
  // tuple must last at least four cycles for the successor pipeline below.
  if (FIT_UNITS != 1 && FIT_UNITS != 2) begin : g_unsupported
    $error("candidate_generator supports FIT_UNITS of 1 or 2");
  end

  localparam int STEP_BITS   = FIT_UNITS == 1 ? 8 : 7;
  localparam int CODE_BITS   = FIT_UNITS == 1 ? 4 : 3;
  localparam int FINAL_FOUR  = 16 / FIT_UNITS - 1;
  localparam int FINAL_THREE = 8 / FIT_UNITS - 1;

  // ---- Types and tables --------------------------------------------------------
  typedef struct packed {
    logic       any_valid;
    logic       any_new;
    logic       first_any_new;
    logic [2:0] first_any;
    logic [2:0] first_new;
  } layer_summary_t;

  typedef struct packed {
    logic            exists;
    logic [4:0]      pattern;
    logic [3:0]      mask;
    logic [3:0][2:0] slot;
  } tuple_t;

  typedef enum logic [1:0] {
    BANK_FREE    = 2'd0,
    BANK_LOADING = 2'd1,
    BANK_LOADED  = 2'd2
  } bank_state_t;

  // Layer patterns in issue order
  localparam logic [3:0] PATTERN_MASK [5] = '{4'b1111, 4'b0111, 4'b1011, 4'b1101, 4'b1110};

  // ---- Functions -----------------------------------------------------------------
  function automatic logic [2:0] lowest_slot(input logic [7:0] bits);
    logic [3:0] half;
    logic [2:0] slot;
    slot[2] = ~|bits[3:0];
    half    = slot[2] ? bits[7:4] : bits[3:0];
    slot[1] = ~|half[1:0];
    slot[0] = slot[1] ? ~half[2] : ~half[0];
    return slot;
  endfunction

  function automatic layer_summary_t summarize(input logic [7:0] valid_bits, input logic [7:0] new_bits);
    layer_summary_t summary;
    summary.any_valid     = |valid_bits;
    summary.any_new       = |new_bits;
    summary.first_any     = lowest_slot(valid_bits);
    summary.first_new     = lowest_slot(new_bits);
    summary.first_any_new = new_bits[summary.first_any];
    return summary;
  endfunction

  // Lexicographically first slots of levels first_level to 3 that complete a
  // tuple holding a new hit, when no earlier level holds one
  function automatic logic [3:0][2:0] completion(
    input logic [3:0]                mask,
    input layer_summary_t [3:0]      summary,
    input int                        first_level
  );
    logic [3:0][2:0] slot;
    logic [4:0]      suffix_new;
    logic            prefix_new;
    suffix_new[4] = 1'b0;
    for (int level = 3; level >= 0; level--) begin
      suffix_new[level] = suffix_new[level+1] | (mask[level] & summary[level].any_new);
    end
    prefix_new = 1'b0;
    for (int level = 0; level < 4; level++) begin
      slot[level] = 3'd0;
      if (level >= first_level && mask[level]) begin
        if (prefix_new || suffix_new[level+1]) begin
          slot[level] = summary[level].first_any;
          prefix_new  = prefix_new | summary[level].first_any_new;
        end else begin
          slot[level] = summary[level].first_new;
          prefix_new  = 1'b1;
        end
      end
    end
    return slot;
  endfunction

  // First tuple of the first allowed pattern that has a candidate
  function automatic tuple_t first_tuple(input layer_summary_t [3:0] summary, input logic [4:0] allowed);
    tuple_t     tuple;
    logic [4:0] usable;
    logic [4:0] earlier;
    logic       all_valid;
    logic       some_new;
    for (int pattern = 0; pattern < 5; pattern++) begin
      all_valid = 1'b1;
      some_new  = 1'b0;
      for (int level = 0; level < 4; level++) begin
        if (PATTERN_MASK[pattern][level]) begin
          all_valid = all_valid & summary[level].any_valid;
          some_new  = some_new | summary[level].any_new;
        end
      end
      usable[pattern] = allowed[pattern] & all_valid & some_new;
    end
    earlier[0] = 1'b0;
    for (int pattern = 1; pattern < 5; pattern++) begin
      earlier[pattern] = earlier[pattern-1] | usable[pattern-1];
    end
    tuple.exists  = |usable;
    tuple.pattern = usable & ~earlier;
    tuple.mask    = 4'b0000;
    for (int pattern = 0; pattern < 5; pattern++) begin
      if (tuple.pattern[pattern]) begin
        tuple.mask = tuple.mask | PATTERN_MASK[pattern];
      end
    end
    tuple.slot = completion(tuple.mask, summary, 0);
    return tuple;
  endfunction

  // Laterality of each layer for one code, bit j of the code going to the
  // j-th layer of the pattern
  function automatic logic [3:0] laterality(input logic [3:0] mask, input logic [3:0] code);
    logic [3:0] sides;
    case (mask)
      4'b0111: sides = {1'b0, code[2:0]};
      4'b1011: sides = {code[2], 1'b0, code[1:0]};
      4'b1101: sides = {code[2:1], 1'b0, code[0]};
      4'b1110: sides = {code[2:0], 1'b0};
      default: sides = code;
    endcase
    return sides;
  endfunction

  function automatic logic [4:0] later_patterns(input logic [4:0] pattern);
    logic [4:0] later;
    later[0] = 1'b0;
    for (int index = 1; index < 5; index++) begin
      later[index] = later[index-1] | pattern[index-1];
    end
    return later;
  endfunction

  // ---- Registers -----------------------------------------------------------------
  bank_state_t                bank_state;
  bank_state_t                bank_state_next;
  logic [2:0]                 committed;
  logic [5:0]                 pending_index;
  logic [12:0]                pending_slice;
  logic                       pending_silent;
  logic                       pending_overflow;
  logic [15:0]                pending_velocity;
  logic [15:0]                pending_cell_time;
  logic [15:0]                pending_chi2_cut;
  layer_summary_t [3:0]       pending_summary;
  layer_summary_t [3:0]       current_summary;
  logic [4:0]                 tuple_pattern;
  logic [3:0]                 tuple_mask;
  logic [3:0][2:0]            tuple_slot;
  logic [CODE_BITS-1:0]       code;
  logic [STEP_BITS-1:0]       step;
  logic [3:0]                 successor_exists;
  logic [3:0][2:0]            successor_slot;
  logic [3:0]                 successor_new;
  logic [3:0]                 successor_prefix;
  tuple_t                     next_tuple;
  tuple_t                     next_pattern_tuple;

  logic                       header_taken;
  logic                       last_taken;
  logic                       issuing;
  logic                       start;
  tuple_t                     start_tuple;

  // ---- Load sequence ---------------------------------------------------------------
  assign header_taken  = load_valid && load_header && load_ready;
  assign last_taken    = load_valid && load_last && bank_state == BANK_LOADING;
  assign loading       = bank_state == BANK_LOADING;
  assign clear_loading = header_taken;

  always_comb begin
    bank_state_next = bank_state;
    if (start) begin
      bank_state_next = BANK_FREE;
    end else if (header_taken) begin
      bank_state_next = BANK_LOADING;
    end else if (last_taken) begin
      bank_state_next = BANK_LOADED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state   <= BANK_FREE;
      load_ready   <= 1'b0;
      fitting_bank <= 1'b0;
    end else begin
      bank_state   <= bank_state_next;
      load_ready   <= bank_state_next == BANK_FREE;
      fitting_bank <= fitting_bank ^ start;
    end
  end

  // ---- Window descriptor -------------------------------------------------------------
  localparam int HEADER_BITS = 68;
  localparam int CONFIG_BITS = 32;

  logic [HEADER_BITS-1:0] header_fields;
  logic [HEADER_BITS-1:0] pending_fields;
  logic [CONFIG_BITS-1:0] pending_config;
  logic [CONFIG_BITS-1:0] current_config;

  assign header_fields = {load_data_a[5:0], load_data_b[12:0], load_data_b[15],
                          cfg_drift_velocity, cfg_cell_time, cfg_chi2_cut};

  for (genvar group = 0; group < (HEADER_BITS + 7) / 8; group++) begin : g_pending
    localparam int LOW   = 8 * group;
    localparam int WIDTH = HEADER_BITS - LOW < 8 ? HEADER_BITS - LOW : 8;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    clock_gate gate (
      .clk         (clk),
      .enable      (header_taken),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= header_fields[LOW +: WIDTH];
    end

    assign pending_fields[LOW +: WIDTH] = value;
  end

  assign {pending_index, pending_slice, pending_silent,
          pending_velocity, pending_cell_time, pending_chi2_cut} = pending_fields;

  always_ff @(posedge clk) begin
    if (last_taken) begin
      pending_overflow <= load_data_a[0];
    end
  end

  assign window_start    = start;
  assign window_index    = pending_index;
  assign window_slice    = pending_slice;
  assign window_silent   = pending_silent;
  assign window_overflow = pending_overflow;
  assign window_chi2_cut = pending_chi2_cut;

  // Fit parameters of the window being issued
  assign pending_config = {pending_velocity, pending_cell_time};

  for (genvar group = 0; group < CONFIG_BITS / 8; group++) begin : g_current
    logic       gated_clk;
    logic [7:0] value;

    clock_gate gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= pending_config[8*group +: 8];
    end

    assign current_config[8*group +: 8] = value;
  end

  assign {issue_drift_velocity, issue_cell_time} = current_config;

  // ---- Layer summaries ---------------------------------------------------------------
  // The loading bank is summarized every cycle, so that a loaded window can
  // start one cycle after its last load cycle.
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      pending_summary[layer] <= summarize(loading_valid[8*layer +: 8], loading_new[8*layer +: 8]);
    end
    if (start) begin
      current_summary <= pending_summary;
    end
  end

  // ---- Successor, stage 1 ------------------------------------------------------------
  // Per level, the next slot that keeps a new hit reachable. A tuple lasts at
  // least four cycles, so the two successor stages finish before its last
  // step needs them, even right after a window or pattern change.
  always_ff @(posedge clk) begin
    logic [7:0] level_valid;
    logic [7:0] level_new;
    logic [7:0] candidates;
    logic [3:0] current_new;
    logic [4:0] suffix_new;
    logic [2:0] slot;
    logic       prefix_new;
    suffix_new[4] = 1'b0;
    for (int level = 3; level >= 0; level--) begin
      suffix_new[level] = suffix_new[level+1] | (tuple_mask[level] & current_summary[level].any_new);
    end
    for (int level = 0; level < 4; level++) begin
      level_new          = tuple_mask[level] ? fitting_new[8*level +: 8] : 8'h00;
      current_new[level] = level_new[tuple_slot[level]];
    end
    prefix_new = 1'b0;
    for (int level = 0; level < 4; level++) begin
      level_valid                    = tuple_mask[level] ? fitting_valid[8*level +: 8] : 8'h01;
      level_new                      = tuple_mask[level] ? fitting_new[8*level +: 8] : 8'h00;
      candidates                     = prefix_new || suffix_new[level+1] ? level_valid : level_new;
      candidates                     = candidates & (8'hFE << tuple_slot[level]);
      slot                           = lowest_slot(candidates);
      successor_exists[level]       <= |candidates;
      successor_slot[level]         <= slot;
      successor_new[level]          <= level_new[slot];
      successor_prefix[level]       <= prefix_new;
      prefix_new                     = prefix_new | current_new[level];
    end
  end

  // ---- Successor, stage 2 ------------------------------------------------------------
  always_ff @(posedge clk) begin
    logic [3:0]      deeper;
    logic [3:0]      chosen;
    logic [3:0][2:0] fresh_slot;
    logic [3:0][2:0] any_slot;
    logic            chosen_new;
    tuple_t          successor;
    deeper[3] = 1'b0;
    for (int level = 2; level >= 0; level--) begin
      deeper[level] = deeper[level+1] | successor_exists[level+1];
    end
    chosen     = successor_exists & ~deeper;
    chosen_new = 1'b0;
    fresh_slot = '0;
    for (int level = 0; level < 4; level++) begin
      any_slot[level] = tuple_mask[level] ? current_summary[level].first_any : 3'd0;
      if (chosen[level]) begin
        chosen_new = successor_prefix[level] | successor_new[level];
      end
    end
    for (int level = 0; level < 3; level++) begin
      if (chosen[level]) begin
        fresh_slot = completion(tuple_mask, current_summary, level + 1);
      end
    end
    successor.exists  = 1'b1;
    successor.pattern = tuple_pattern;
    successor.mask    = tuple_mask;
    for (int level = 0; level < 4; level++) begin
      if (deeper[level]) begin
        successor.slot[level] = tuple_slot[level];
      end else if (chosen[level]) begin
        successor.slot[level] = successor_slot[level];
      end else if (chosen_new) begin
        successor.slot[level] = any_slot[level];
      end else begin
        successor.slot[level] = fresh_slot[level];
      end
    end
    next_pattern_tuple <= first_tuple(current_summary, later_patterns(tuple_pattern));
    next_tuple         <= |successor_exists ? successor : next_pattern_tuple;
  end

  // ---- Issue ---------------------------------------------------------------------------
  logic [3:0]            final_code;
  logic                  tuple_done;
  logic                  more;
  logic                  limit_next;
  logic                  valid_next;
  logic                  last_next;
  logic [STEP_BITS-1:0]  step_next;
  logic [CODE_BITS-1:0]  code_next;
  tuple_t                tuple_next;

  assign issuing     = issue_valid && !issue_last;
  assign start       = !issuing && bank_state == BANK_LOADED && committed <= 3'd2;
  assign start_tuple = first_tuple(pending_summary, 5'b11111);
  assign final_code  = tuple_mask == 4'b1111 ? 4'(FINAL_FOUR) : 4'(FINAL_THREE);
  assign tuple_done  = 4'(code) == final_code;

  always_comb begin
    tuple_next.exists  = 1'b1;
    tuple_next.pattern = tuple_pattern;
    tuple_next.mask    = tuple_mask;
    tuple_next.slot    = tuple_slot;
    step_next          = step + 1'b1;
    code_next          = code + 1'b1;
    more               = 1'b1;
    valid_next         = 1'b0;
    last_next          = 1'b0;
    if (issuing) begin
      valid_next = 1'b1;
      if (tuple_done) begin
        tuple_next = next_tuple;
        code_next  = '0;
      end else if (4'(code_next) == final_code) begin
        more = next_tuple.exists;
      end
      last_next = !more || &step_next;
    end else if (start) begin
      tuple_next = start_tuple;
      step_next  = '0;
      code_next  = '0;
      valid_next = start_tuple.exists;
      last_next  = !start_tuple.exists;
    end
  end

  // Flag 1 is set when the 256th candidate goes out and more remain
  assign limit_next   = issuing && more && &step_next;
  assign window_limit = limit_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last  <= 1'b0;
      step        <= '0;
      code        <= '0;
    end else begin
      issue_valid <= valid_next;
      issue_last  <= last_next;
      step        <= step_next;
      code        <= code_next;
    end
  end

  always_ff @(posedge clk) begin
    tuple_pattern <= tuple_next.pattern;
    tuple_mask    <= tuple_next.mask;
    tuple_slot    <= tuple_next.slot;
    for (int unit = 0; unit < FIT_UNITS; unit++) begin
      issue_laterality[unit] <= laterality(tuple_next.mask, 4'(code_next * FIT_UNITS + unit));
    end
  end

  assign issue_layer_mask = tuple_mask;

  for (genvar unit = 0; unit < FIT_UNITS; unit++) begin : g_unit
    assign issue_index[unit] = 8'(step * FIT_UNITS + unit);
    assign read_slot[unit]   = tuple_slot;
  end

  // ---- Result buffer credit ----------------------------------------------------------
  // Every window in flight holds room for two segments until the ranker has
  // written its own, so the four-entry buffer never overflows.
  logic [2:0] released;

  assign released = (window_done ? 3'd2 - 3'(window_segments) : 3'd0) + 3'(segment_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + (start ? 3'd2 : 3'd0) - released;
    end
  end

endmodule
