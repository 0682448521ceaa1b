// ============================================================================
// segment_ranker.sv
// Best two segments per window and result buffer
// ============================================================================

module segment_ranker #(
  parameter int FIT_UNITS = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // ---- Window descriptors, in start order
  input  logic                            window_start,
  input  logic [5:0]                      window_index,
  input  logic [12:0]                     window_slice,
  input  logic                            window_silent,
  input  logic                            window_overflow,
  input  logic [15:0]                     window_chi2_cut,
  input  logic                            window_limit,

  // ---- Fit results
  input  logic [FIT_UNITS-1:0]            fit_valid,
  input  logic [FIT_UNITS-1:0]            fit_last,
  input  logic [FIT_UNITS-1:0][3:0]       fit_layer_mask,
  input  logic [FIT_UNITS-1:0][3:0]       fit_laterality,
  input  logic [FIT_UNITS-1:0]            fit_usable,
  input  logic [FIT_UNITS-1:0][15:0]      fit_chi2,
  input  logic [FIT_UNITS-1:0][15:0]      fit_position,
  input  logic [FIT_UNITS-1:0][13:0]      fit_slope,
  input  logic [FIT_UNITS-1:0][15:0]      fit_time,

  // ---- Result buffer accounting
  output logic                            window_done,
  output logic [1:0]                      window_segments,
  output logic                            segment_taken,

  // ---- Segment output
  output logic                            segment_valid,
  output logic [79:0]                     segment_data,
  input  logic                            segment_ready
);

  localparam int ITEMS       = 2 + FIT_UNITS;
  localparam int BUFFER      = 4;
  localparam int DESCRIPTORS = 2;
  localparam int WORD_GROUPS = 10;

  typedef struct packed {
    logic        three_hit;
    logic [15:0] chi2;
    logic [15:0] position;
    logic [13:0] slope;
    logic [15:0] crossing;
    logic [3:0]  layer_mask;
    logic [3:0]  laterality;
  } candidate_t;

  typedef struct packed {
    logic [5:0]  window;
    logic [15:0] time_base;
    logic        silent;
    logic        overflow;
    logic [15:0] chi2_cut;
  } descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  function automatic logic [79:0] segment_word(
    input candidate_t  candidate,
    input logic        rank,
    input logic [5:0]  window,
    input logic [2:0]  flags
  );
    return {candidate.position, candidate.slope, candidate.crossing, candidate.chi2,
            window, candidate.layer_mask, candidate.laterality, rank, flags};
  endfunction

  // ---- Descriptor queue --------------------------------------------------------------
  // At most two windows are between start and close, which the result buffer
  // credit guarantees.
  descriptor_t [DESCRIPTORS-1:0]  descriptor;
  descriptor_t                    incoming;
  descriptor_t                    head;
  logic [DESCRIPTORS-1:0]         limit_flag;
  logic                           head_limit;
  logic                           descriptor_write;
  logic                           descriptor_read;
  logic                           closing;
  logic [5:0]                     closing_window;
  logic [2:0]                     closing_flags;

  assign incoming.window    = window_index;
  assign incoming.time_base = {9'(window_slice - 13'd63), 7'd0};
  assign incoming.silent    = window_silent;
  assign incoming.overflow  = window_overflow;
  assign incoming.chi2_cut  = window_chi2_cut;

  for (genvar entry = 0; entry < DESCRIPTORS; entry++) begin : g_descriptor
    logic push;

    assign push = window_start && descriptor_write == 1'(entry);

    for (genvar group = 0; group < (DESCRIPTOR_BITS + 7) / 8; group++) begin : g_group
      localparam int LOW   = 8 * group;
      localparam int WIDTH = DESCRIPTOR_BITS - LOW < 8 ? DESCRIPTOR_BITS - LOW : 8;
      logic             gated_clk;
      logic [WIDTH-1:0] value;

      clock_gate gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= incoming[LOW +: WIDTH];
      end

      assign descriptor[entry][LOW +: WIDTH] = value;
    end

    // Flag 1 is known only at the window's last issue, when the window is
    // the newest entry.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_flag[entry] <= 1'b0;
      end else if (push) begin
        limit_flag[entry] <= 1'b0;
      end else if (window_limit && descriptor_write != 1'(entry)) begin
        limit_flag[entry] <= 1'b1;
      end
    end
  end

  assign head       = descriptor[descriptor_read];
  assign head_limit = limit_flag[descriptor_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_write <= 1'b0;
      descriptor_read  <= 1'b0;
      closing          <= 1'b0;
    end else begin
      descriptor_write <= descriptor_write ^ window_start;
      descriptor_read  <= descriptor_read ^ |fit_last;
      closing          <= |fit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (|fit_last) begin
      closing_window <= head.window;
      closing_flags  <= {head.silent, head_limit, head.overflow};
    end
  end

  // ---- Ranking -----------------------------------------------------------------------
  // Items 0 and 1 are the best two so far, the others this cycle's results in
  // unit order, so a lower item number means a lower candidate index and wins
  // a tie. In the cycle after a window's last results the best two belong
  // to the closing window and take no part.
  candidate_t [1:0]             best;
  logic [1:0]                   best_valid;
  candidate_t [ITEMS-1:0]       item;
  logic [ITEMS-1:0]             item_valid;
  logic [ITEMS-1:0][ITEMS-1:0]  beats;
  logic [1:0][ITEMS-1:0]        rank_select;

  always_comb begin
    for (int rank = 0; rank < 2; rank++) begin
      item[rank]       = best[rank];
      item_valid[rank] = best_valid[rank] && !closing;
    end
    for (int unit = 0; unit < FIT_UNITS; unit++) begin
      item[2+unit].three_hit  = fit_layer_mask[unit] != 4'b1111;
      item[2+unit].chi2       = fit_chi2[unit];
      item[2+unit].position   = fit_position[unit];
      item[2+unit].slope      = fit_slope[unit];
      item[2+unit].crossing   = head.time_base + fit_time[unit];
      item[2+unit].layer_mask = fit_layer_mask[unit];
      item[2+unit].laterality = fit_laterality[unit];
      item_valid[2+unit]      = fit_valid[unit] && fit_usable[unit] &&
                                (item[2+unit].three_hit || fit_chi2[unit] <= head.chi2_cut);
    end
  end

  always_comb begin
    logic [16:0] key_first;
    logic [16:0] key_second;
    beats = '0;
    for (int first = 0; first < ITEMS; first++) begin
      for (int second = first + 1; second < ITEMS; second++) begin
        key_first  = {item[first].three_hit, item[first].chi2};
        key_second = {item[second].three_hit, item[second].chi2};
        if (first == 0 && second == 1) begin
          beats[first][second] = 1'b1;
        end else if (item_valid[first]) begin
          beats[first][second] = !item_valid[second] || key_first <= key_second;
        end else begin
          beats[first][second] = !item_valid[second];
        end
        beats[second][first] = !beats[first][second];
      end
    end
  end

  // An item takes rank r when exactly r others beat it
  always_comb begin
    logic [2:0] beaten;
    for (int index = 0; index < ITEMS; index++) begin
      beaten = 3'd0;
      for (int other = 0; other < ITEMS; other++) begin
        beaten = beaten + 3'(beats[other][index]);
      end
      rank_select[0][index] = beaten == 3'd0;
      rank_select[1][index] = beaten == 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 2'b00;
    end else begin
      for (int rank = 0; rank < 2; rank++) begin
        best_valid[rank] <= |(rank_select[rank] & item_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_t selected;
    for (int rank = 0; rank < 2; rank++) begin
      selected = '0;
      for (int index = 0; index < ITEMS; index++) begin
        if (rank_select[rank][index]) begin
          selected = selected | item[index];
        end
      end
      best[rank] <= selected;
    end
  end

  // ---- Result buffer -----------------------------------------------------------------
  logic [BUFFER-1:0][79:0]  buffer;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [2:0]               count;
  logic [1:0][79:0]         word;

  assign window_done     = closing;
  assign window_segments = closing ? 2'(best_valid[0]) + 2'(best_valid[1]) : 2'd0;
  assign segment_valid   = count != 3'd0;
  assign segment_data    = buffer[read_pointer];
  assign segment_taken   = segment_valid && segment_ready;

  for (genvar rank = 0; rank < 2; rank++) begin : g_word
    assign word[rank] = segment_word(best[rank], 1'(rank), closing_window, closing_flags);
  end

  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_buffer
    logic        first_slot;
    logic        second_slot;
    logic        write;
    logic [79:0] data;

    assign first_slot  = write_pointer == 2'(entry);
    assign second_slot = write_pointer + 2'd1 == 2'(entry);
    assign write       = (first_slot && window_segments != 2'd0) || (second_slot && window_segments == 2'd2);
    assign data        = first_slot ? word[0] : word[1];

    for (genvar group = 0; group < WORD_GROUPS; group++) begin : g_group
      logic       gated_clk;
      logic [7:0] value;

      clock_gate gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= data[8*group +: 8];
      end

      assign buffer[entry][8*group +: 8] = value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + window_segments;
      read_pointer  <= read_pointer + 2'(segment_taken);
      count         <= count + 3'(window_segments) - 3'(segment_taken);
    end
  end

endmodule
