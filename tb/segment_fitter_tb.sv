// ============================================================================
// segment_fitter_tb.sv
// Self-checking top-level testbench of the segment fitter
// ============================================================================

`timescale 1ns / 1ps

module segment_fitter_tb;

  // ---- Constants ------------------------------------------------------------
  localparam real RING_PERIOD_NS   = 25.0;
  localparam int  MAX_ERRORS       = 20;
  localparam int  CORE_RESET_MIN   = 8;
  localparam int  RING_RESET_MIN   = 4;
  localparam int  RELOAD_CYCLES    = 64;
  localparam int  CONFIG_WAIT      = 100;
  localparam int  TRANSFER_WAIT    = 20;
  localparam int  DRAIN_CYCLES     = 300;
  localparam int  PROBE_LEAD_NS    = 40;
  localparam int  PROBE_SPACING    = 150;
  localparam int  RANDOM_START     = 150;
  localparam int  TRANSFER_OFFSETS = 14;
  localparam int  CORE_OFFSETS     = 46;
  localparam int  READOUT_RESETS   = 12;
  localparam int  LATENCY_BOUND    = 64;

  // ---- Ports ----------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [31:0]  hit_data  [4];
  logic         hit_valid [4];
  logic [79:0]  seg_data;
  logic         seg_valid;
  logic [127:0] rdo_in_data;
  logic         rdo_in_valid;
  logic [127:0] rdo_out_data;
  logic         rdo_out_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_update;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_update;
  logic [4:0]   scan_out;

  segment_fitter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .hit_l0_data     (hit_data[0]),
    .hit_l1_data     (hit_data[1]),
    .hit_l2_data     (hit_data[2]),
    .hit_l3_data     (hit_data[3]),
    .hit_l0_valid    (hit_valid[0]),
    .hit_l1_valid    (hit_valid[1]),
    .hit_l2_valid    (hit_valid[2]),
    .hit_l3_valid    (hit_valid[3]),
    .seg_data        (seg_data),
    .seg_valid       (seg_valid),
    .rdo_in_data     (rdo_in_data),
    .rdo_in_valid    (rdo_in_valid),
    .rdo_out_data    (rdo_out_data),
    .rdo_out_valid   (rdo_out_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_update (ring_out_update),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (5'b0),
    .scan_out        (scan_out)
  );

  // ---- Readout and ring checkers --------------------------------------------
  logic [63:0] seed;
  int          readout_errors;
  int          readout_words;
  int          readout_first_words;
  logic        readout_hold;
  int          ring_errors;
  int          ring_bytes;

  readout_checker readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed          (seed),
    .hold_valid    (readout_hold),
    .rdo_in_data   (rdo_in_data),
    .rdo_in_valid  (rdo_in_valid),
    .rdo_out_data  (rdo_out_data),
    .rdo_out_valid (rdo_out_valid),
    .errors        (readout_errors),
    .words         (readout_words),
    .first_words   (readout_first_words)
  );

  ring_checker ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_update (ring_out_update),
    .errors          (ring_errors),
    .bytes_checked   (ring_bytes)
  );

  // ---- Run state ------------------------------------------------------------
  string       test_name;
  string       case_name;
  string       case_directory;
  string       next_case;
  string       later_cases;
  real         period_ns;
  longint      cycle;
  longint      watchdog_cycles;
  int          error_count;
  logic [63:0] random_state;
  bit          core_armed;
  bit          ring_busy;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ---- Segment fields -------------------------------------------------------
  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic string describe(logic [79:0] word);
    return $sformatf("pos %0d slope %0d time %0d chi2 %0d win %0d mask %b lat %b rank %0d flags %b",
                     $signed(word[79:64]), $signed(word[63:50]), word[49:34], word[33:18],
                     word[17:12], word[11:8], word[7:4], word[3], word[2:0]);
  endfunction

  function automatic string field_difference(logic [79:0] got, logic [79:0] want);
    string text = "";
    if (got[79:64] != want[79:64]) text = {text, $sformatf(" position %0d/%0d", $signed(got[79:64]), $signed(want[79:64]))};
    if (got[63:50] != want[63:50]) text = {text, $sformatf(" slope %0d/%0d", $signed(got[63:50]), $signed(want[63:50]))};
    if (got[49:34] != want[49:34]) text = {text, $sformatf(" time %0d/%0d", got[49:34], want[49:34])};
    if (got[33:18] != want[33:18]) text = {text, $sformatf(" chi2 %0d/%0d", got[33:18], want[33:18])};
    if (got[11:8]  != want[11:8])  text = {text, $sformatf(" mask %b/%b", got[11:8], want[11:8])};
    if (got[7:4]   != want[7:4])   text = {text, $sformatf(" lat %b/%b", got[7:4], want[7:4])};
    if (got[2:0]   != want[2:0])   text = {text, $sformatf(" flags %b/%b", got[2:0], want[2:0])};
    return text;
  endfunction

  // A segment nobody predicted must still be one the fitter can produce
  function automatic string malformed(logic [79:0] word, logic [15:0] chi2_cut);
    logic [3:0] mask        = word[11:8];
    logic [3:0] laterality  = word[7:4];
    int         layers      = popcount4(mask);
    if (word[17:12] > 61)                    return "window index above 61";
    if (layers < 3)                          return "fewer than three layers";
    if ((laterality & ~mask) != 0)           return "laterality set for an absent layer";
    if (laterality == 0 || laterality == mask) return "uniform lateralities";
    if (layers == 3 && word[33:18] != 0)     return "three-hit chi-square not zero";
    if (layers == 4 && word[33:18] > chi2_cut) return "chi-square above the cut";
    return "";
  endfunction

  // ---- Case files -----------------------------------------------------------
  logic [131:0] stim_line   [$];
  logic [131:0] config_line [$];
  logic [131:0] expect_line [$];
  logic [131:0] track_line  [$];
  logic [131:0] status_line [$];
  logic [131:0] count_line  [$];
  int           tdc_zero;

  function automatic bit read_hex(string path, bit required, ref logic [131:0] lines [$]);
    int           file;
    logic [131:0] value;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required)
        fail({"cannot open ", path});
      return 0;
    end
    while ($fscanf(file, "%h", value) == 1)
      lines.push_back(value);
    $fclose(file);
    return 1;
  endfunction

  function automatic int floor_cycles_ns(longint stimulus_cycle);
    return int'((727 * stimulus_cycle) / 100);
  endfunction

  function automatic int tdc_at(longint stimulus_cycle);
    return (tdc_zero + floor_cycles_ns(stimulus_cycle)) & 32'h1ffff;
  endfunction

  function automatic int time_difference(int later, int earlier);
    int difference = (later - earlier) & 32'h1ffff;
    return difference >= 32'h10000 ? difference - 32'h20000 : difference;
  endfunction

  // The TDC time of cycle 0 is the largest offset of any word from the cycle
  // count, because a word never carries a time later than the TDC.
  function automatic void find_tdc_zero();
    bit first = 1;
    for (int k = 0; k < stim_line.size(); k++)
      for (int l = 0; l < 4; l++)
        if (stim_line[k][33*l+32]) begin
          int candidate = (int'(stim_line[k][33*l +: 17]) - floor_cycles_ns(k)) & 32'h1ffff;
          if (first || time_difference(candidate, tdc_zero) > 0)
            tdc_zero = candidate;
          first = 0;
        end
  endfunction

  function automatic void load_case(string name);
    void'(read_hex({case_directory, "/", name, ".stim.hex"}, 1, stim_line));
    void'(read_hex({case_directory, "/", name, ".config.hex"}, 1, config_line));
    void'(read_hex({case_directory, "/", name, ".expect.hex"}, 1, expect_line));
    void'(read_hex({case_directory, "/", name, ".track.hex"}, 0, track_line));
    void'(read_hex({case_directory, "/", name, ".status.hex"}, 0, status_line));
    void'(read_hex({case_directory, "/", name, ".count.hex"}, name == "noisy", count_line));
    if (stim_line.size() == 0)
      fail($sformatf("case %s has no stimulus", name));
    if (config_line.size() == 0)
      fail($sformatf("case %s has no configuration", name));
    if (expect_line.size() == 0 || expect_line[0] != expect_line.size() - 1)
      fail($sformatf("case %s: expect count %0d does not match %0d lines",
                     name, expect_line.size() > 0 ? expect_line[0] : 0, expect_line.size() - 1));
    find_tdc_zero();
    $display("case %s: %0d stimulus cycles, %0d configurations, %0d segments, %0d tracks, T0 %0d ns",
             name, stim_line.size(), config_line.size(), expect_line.size() - 1, track_line.size(), tdc_zero);
  endfunction

  // ---- Expected segments ----------------------------------------------------
  // Every expected segment keeps its dispatch, so that rank 1 can be held
  // behind rank 0 of the same dispatch, and its group (a track or a probe).
  logic [79:0] expect_word     [$];
  int          expect_cands    [$];
  int          expect_dispatch [$];
  int          expect_group    [$];
  longint      expect_cycle    [$];
  bit          expect_live     [$];
  int          waiting [logic [79:0]][$];
  int          dispatch_count;
  int          matched_count;
  int          rank_zero_count;
  int          flood_count;
  bit          flood_allowed;
  logic [15:0] flood_chi2_cut;

  // Adds expect lines first..last, with the crossing time moved by the given
  // number of slices (128 crossing units each).
  function automatic void expect_lines(int first, int last, int slices, int group);
    for (int i = first; i <= last; i++) begin
      logic [95:0] line  = expect_line[i][95:0];
      int          index = expect_word.size();
      line[49:34] = line[49:34] + 16'(128 * slices);
      if (line[3] == 1'b0)
        dispatch_count++;
      else if (i == first || expect_line[i-1][3] != 1'b0 || expect_line[i-1][17:12] != line[17:12])
        fail($sformatf("expect line %0d: rank 1 without its rank 0", i));
      expect_word.push_back(line[79:0]);
      expect_cands.push_back(int'(line[95:80]));
      expect_dispatch.push_back(dispatch_count);
      expect_group.push_back(group);
      expect_cycle.push_back(-1);
      expect_live.push_back(1);
      waiting[line[79:0]].push_back(index);
    end
  endfunction

  // Segments that can no longer come out (a core reset) are struck off
  function automatic void forget_waiting();
    foreach (expect_live[i])
      if (expect_cycle[i] < 0)
        expect_live[i] = 0;
    waiting.delete();
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (expect_live[i])
      if (expect_live[i] && expect_cycle[i] < 0)
        count++;
    return count;
  endfunction

  function automatic void take_segment(logic [79:0] word);
    int    index    = -1;
    int    best     = -1;
    int    best_score;
    string problem;

    if (word[3] == 1'b0)
      rank_zero_count++;

    if (waiting.exists(word)) begin
      int position = -1;
      for (int i = 0; i < waiting[word].size() && position < 0; i++)
        if (word[3] == 1'b0 || expect_cycle[waiting[word][i] - 1] >= 0)
          position = i;
      if (position >= 0) begin
        index = waiting[word][position];
        waiting[word].delete(position);
      end else begin
        index = waiting[word].pop_front();
        fail($sformatf("rank 1 segment before its rank 0: %s", describe(word)));
      end
      if (waiting[word].size() == 0)
        waiting.delete(word);
      expect_cycle[index] = cycle;
      matched_count++;
      return;
    end

    if (flood_allowed) begin
      problem = malformed(word, flood_chi2_cut);
      if (problem != "")
        fail($sformatf("malformed segment (%s): %s", problem, describe(word)));
      flood_count++;
      return;
    end

    // Name the nearest waiting segment of the same window and rank
    foreach (expect_word[i])
      if (expect_live[i] && expect_cycle[i] < 0 && expect_word[i][17:12] == word[17:12]
          && expect_word[i][3] == word[3]) begin
        int score = (expect_word[i][79:64] == word[79:64]) + (expect_word[i][63:50] == word[63:50])
                  + (expect_word[i][49:34] == word[49:34]) + (expect_word[i][33:18] == word[33:18])
                  + (expect_word[i][11:4] == word[11:4]) + (expect_word[i][2:0] == word[2:0]);
        if (best < 0 || score > best_score) begin
          best       = i;
          best_score = score;
        end
      end
    if (best >= 0)
      fail($sformatf("unexpected segment %s; nearest expected (got/expected):%s",
                     describe(word), field_difference(word, expect_word[best])));
    else
      fail($sformatf("unexpected segment %s", describe(word)));
  endfunction

  function automatic void report_missing();
    int shown = 0;
    foreach (expect_word[i])
      if (expect_live[i] && expect_cycle[i] < 0) begin
        if (shown < 8)
          fail($sformatf("missing segment (expect entry %0d, dispatch %0d): %s",
                         i, expect_dispatch[i], describe(expect_word[i])));
        shown++;
      end
    if (shown > 8)
      fail($sformatf("%0d segments missing in all", shown));
  endfunction

  // ---- Segment monitor ------------------------------------------------------
  // Outputs are sampled just after the rising edge, where they show what the
  // edge produced and rst_n still holds the value that the edge saw. The
  // bench drives every input at the falling edge.
  localparam real SAMPLE_DELAY_NS = 1.0;

  always @(posedge clk) begin
    #(SAMPLE_DELAY_NS);
    if (!rst_n)
      core_armed = 1;
    if (core_armed) begin
      if ($isunknown(seg_valid))
        fail("seg_valid is unknown");
      else if (!rst_n && seg_valid)
        fail("seg_valid high in the core reset");
      else if (seg_valid)
        take_segment(seg_data);
      if (!rst_n && rdo_out_valid)
        fail("rdo_out_valid high in the core reset");
    end
  end

  always @(posedge ring_clk) begin
    #(SAMPLE_DELAY_NS);
    if (core_armed) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (!ring_rst_n && ring_out_valid)
        fail("ring_out_valid high in the ring reset");
    end
  end

  // ---- Link drive -----------------------------------------------------------
  // stimulus_cycle counts link cycles from cycle 0 of the case, also past its
  // end, so that bench traffic continues the TDC time of the case.
  longint      stimulus_cycle;
  longint      stimulus_base;
  bit          link_alive [4];
  logic [22:0] pending    [4][$];
  bit          hold_hits;

  function automatic logic [31:0] hit_word(int layer, int cell_number, int timestamp);
    return {1'b1, 2'(layer), 6'(cell_number), 6'b0, 17'(timestamp)};
  endfunction

  task automatic drive_links(logic [131:0] line, bit at_next_edge = 1);
    if (at_next_edge)
      @(negedge clk);
    for (int l = 0; l < 4; l++) begin
      hit_valid[l] <= line[33*l+32];
      hit_data[l]  <= line[33*l +: 32];
    end
    stimulus_base = cycle - stimulus_cycle;
  endtask

  task automatic idle_links(int count);
    repeat (count) begin
      @(negedge clk);
      for (int l = 0; l < 4; l++) begin
        hit_valid[l] <= 1'b0;
        hit_data[l]  <= '0;
      end
    end
  endtask

  // Live links carry pending hits when their time has come (hold_hits keeps
  // them back) and otherwise a marker that never passes the next hit. The
  // word is chosen at the falling edge that drives it, so that hold_hits can
  // be dropped from another process in the same cycle.
  task automatic drive_continuation(int count);
    repeat (count) begin
      logic [131:0] line = '0;
      int           now;
      @(negedge clk);
      stimulus_cycle++;
      now = tdc_at(stimulus_cycle);
      for (int l = 0; l < 4; l++)
        if (link_alive[l]) begin
          logic [31:0] word = {15'b0, 17'(now)};
          if (pending[l].size() > 0) begin
            int raw = int'(pending[l][0][16:0]);
            if (!hold_hits && time_difference(now, raw) >= 0) begin
              logic [22:0] entry = pending[l].pop_front();
              word = hit_word(l, int'(entry[22:17]), raw);
            end else if (time_difference(now, raw) > 0)
              word = {15'b0, 17'(raw)};
          end
          line[33*l +: 33] = {1'b1, word};
        end
      drive_links(line, 0);
    end
  endtask

  function automatic bit pending_due();
    for (int l = 0; l < 4; l++)
      foreach (pending[l][i])
        if (time_difference(tdc_at(stimulus_cycle), int'(pending[l][i][16:0])) < 0)
          return 0;
    return 1;
  endfunction

  function automatic bit pending_empty();
    for (int l = 0; l < 4; l++)
      if (pending[l].size() > 0)
        return 0;
    return 1;
  endfunction

  // ---- Configuration ring ---------------------------------------------------
  logic [131:0] current_config;
  logic [7:0]   ring_captured [8];
  int           config_sent;

  function automatic logic [7:0] config_byte(logic [131:0] line, int index);
    case (index)
      0:       return line[47:40];
      1:       return line[39:32];
      2:       return line[23:16];
      3:       return line[31:24];
      4:       return line[15:8];
      5:       return line[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // Eight bytes, the first ending in position 7, then an update in the next
  // cycle or in the cycle of the last byte. The bytes leaving position 7 are
  // captured.
  task automatic ring_burst(logic [7:0] bytes [8], bit update, bit update_with_last);
    wait (!ring_busy);
    ring_busy = 1;
    for (int i = 0; i <= 8; i++) begin
      @(negedge ring_clk);
      if (i > 0)
        ring_captured[i-1] = ring_out_data;
      ring_in_valid  <= i < 8;
      ring_in_data   <= i < 8 ? bytes[i] : random_word()[7:0];
      ring_in_update <= (i == 7 && update && update_with_last) || (i == 8 && update && !update_with_last);
    end
    @(negedge ring_clk);
    ring_in_update <= 1'b0;
    ring_busy = 0;
  endtask

  task automatic ring_update();
    wait (!ring_busy);
    ring_busy = 1;
    @(negedge ring_clk);
    ring_in_update <= 1'b1;
    @(negedge ring_clk);
    ring_in_update <= 1'b0;
    ring_busy = 0;
  endtask

  task automatic send_config(logic [131:0] line, bit update_with_last);
    logic [7:0] bytes [8];
    for (int i = 0; i < 8; i++)
      bytes[i] = config_byte(line, i);
    ring_burst(bytes, 1, update_with_last);
    current_config = line;
    config_sent++;
  endtask

  // The first update makes the core take a snapshot, the second copies it
  // to positions 1 and 0, and a burst of the same configuration reads them.
  task automatic read_status(output logic [7:0] hits_dropped, output logic [7:0] slices_and_links);
    logic [7:0] bytes [8];
    ring_update();
    repeat (TRANSFER_WAIT) @(negedge ring_clk);
    ring_update();
    repeat (2) @(negedge ring_clk);
    for (int i = 0; i < 8; i++)
      bytes[i] = config_byte(current_config, i);
    ring_burst(bytes, 0, 0);
    hits_dropped     = ring_captured[6];
    slices_and_links = ring_captured[7];
    $display("status: hits dropped %0d, slices dropped %0d, silent links %b",
             hits_dropped, slices_and_links[7:4], slices_and_links[3:0]);
  endtask

  // ---- Resets ---------------------------------------------------------------
  longint core_release_cycle;
  int     core_resets;
  int     ring_high_edges;
  int     release_edges;

  always @(posedge ring_clk)
    ring_high_edges <= ring_rst_n ? ring_high_edges + 1 : 0;

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n <= 1'b0;
    core_resets++;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
    core_release_cycle = cycle;
  endtask

  // With drive_bytes, bytes and updates are offered in the reset, and bytes
  // in the three cycles after the release. The synchronizer holds the ring
  // for the first two, so only the third byte enters.
  task automatic ring_reset(int length, bit drive_bytes);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (length) begin
      if (drive_bytes) begin
        ring_in_valid  <= 1'b1;
        ring_in_update <= random_word()[0];
        ring_in_data   <= random_word()[7:0];
      end
      @(negedge ring_clk);
    end
    ring_rst_n     <= 1'b1;
    ring_in_update <= 1'b0;
    ring_in_valid  <= drive_bytes;
    ring_in_data   <= random_word()[7:0];
    repeat (3) begin
      @(negedge ring_clk);
      ring_in_data <= random_word()[7:0];
    end
    ring_in_valid <= 1'b0;
  endtask

  // Random words on the links for the given number of cycles
  task automatic random_links(int count);
    repeat (count) begin
      @(negedge clk);
      for (int l = 0; l < 4; l++) begin
        hit_valid[l] <= random_word()[0];
        hit_data[l]  <= random_word();
      end
    end
  endtask

  // Random bytes and updates on the ring, left driven when it ends
  task automatic random_ring(int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid  <= random_word()[0];
      ring_in_update <= random_word()[0];
      ring_in_data   <= random_word()[7:0];
    end
  endtask

  // Eight bytes through the ring without an update, so that the ring checker
  // compares every known position on its way out
  task automatic ring_read_back(int least);
    logic [7:0] bytes [8];
    int         checked = ring_bytes;
    for (int i = 0; i < 8; i++)
      bytes[i] = config_byte(current_config, i);
    ring_burst(bytes, 0, 0);
    if (ring_bytes < checked + least)
      fail($sformatf("ring: %0d bytes read back and checked, expected %0d", ring_bytes - checked, least));
  endtask

  // Both resets, line 0 through the ring, then a core reset so that the
  // reload brings line 0 into force before the first word. The resets start
  // high for a few cycles: the synchronizers then release, so that their
  // outputs fall again with the reset and every register sees an edge.
  task automatic start_run(bit random_start);
    rst_n          = 1'b1;
    ring_rst_n     = 1'b1;
    ring_in_valid  = 1'b0;
    ring_in_update = 1'b0;
    ring_in_data   = '0;
    for (int l = 0; l < 4; l++) begin
      hit_valid[l] = 1'b0;
      hit_data[l]  = '0;
    end
    if (random_start) begin
      fork
        repeat (RANDOM_START) begin
          @(negedge clk);
          for (int l = 0; l < 4; l++) begin
            hit_valid[l] <= random_word()[0];
            hit_data[l]  <= random_word();
          end
        end
        repeat (RANDOM_START / 3) begin
          @(negedge ring_clk);
          ring_in_valid  <= random_word()[0];
          ring_in_update <= random_word()[0];
          ring_in_data   <= random_word()[7:0];
        end
      join
      ring_in_valid  <= 1'b0;
      ring_in_update <= 1'b0;
      fork
        ring_reset(RING_RESET_MIN, 0);
        core_reset(CORE_RESET_MIN);
      join
      idle_links(1);
    end else begin
      repeat (4) @(negedge ring_clk);
      ring_rst_n <= 1'b0;
      rst_n      <= 1'b0;
      repeat (6) @(negedge ring_clk);
      ring_rst_n <= 1'b1;
      repeat (3) @(negedge ring_clk);
      @(negedge clk);
      rst_n <= 1'b1;
    end
    idle_links(RELOAD_CYCLES + 8);
    send_config(config_line[0], 0);
    repeat (TRANSFER_WAIT) @(negedge ring_clk);
    core_reset(CORE_RESET_MIN);
    idle_links(CONFIG_WAIT);
  endtask

  // ---- Case replay ----------------------------------------------------------
  int next_config;

  // Lines first..last; later configurations go out on the ring at their
  // cycle, odd ones with the update in the cycle of the last byte.
  bit replay_updates;
  int config_in_force;

  task automatic replay(int first, int last);
    for (int k = first; k <= last && k < stim_line.size(); k++) begin
      stimulus_cycle = k;
      drive_links(stim_line[k]);
      while (replay_updates && next_config < config_line.size() && config_line[next_config][79:48] <= k) begin
        automatic logic [131:0] line = config_line[next_config];
        automatic bit           same = next_config % 2;
        fork
          send_config(line, same);
        join_none
        config_in_force = next_config;
        next_config++;
      end
    end
    for (int l = 0; l < 4; l++)
      link_alive[l] = stim_line[stimulus_cycle][33*l+32];
  endtask

  task automatic drain(int limit);
    int count = 0;
    while (count < limit && (outstanding() > 0 || !pending_empty())) begin
      drive_continuation(1);
      count++;
    end
    drive_continuation(20);
  endtask

  // ---- Status ---------------------------------------------------------------
  // Checks the status read back at the end. A count of -1 is not checked,
  // -2 must be nonzero.
  task automatic check_status(int hits_expected, int slices_expected, int silent_expected);
    logic [7:0] hits;
    logic [7:0] slices_and_links;
    bit         done = 0;
    fork
      begin
        read_status(hits, slices_and_links);
        done = 1;
      end
    join_none
    while (!done)
      drive_continuation(1);
    if (hits_expected == -2 ? hits == 0 : hits_expected >= 0 && hits != hits_expected)
      fail($sformatf("status: %0d hits dropped, expected %s", hits,
                     hits_expected == -2 ? "nonzero" : $sformatf("%0d", hits_expected)));
    if (slices_expected == -2 ? slices_and_links[7:4] == 0 : slices_expected >= 0 && slices_and_links[7:4] != slices_expected)
      fail($sformatf("status: %0d slices dropped, expected %s", slices_and_links[7:4],
                     slices_expected == -2 ? "nonzero" : $sformatf("%0d", slices_expected)));
    if (silent_expected >= 0 && slices_and_links[3:0] != silent_expected)
      fail($sformatf("status: silent links %b, expected %b", slices_and_links[3:0], 4'(silent_expected)));
  endtask

  function automatic int silent_now();
    int bits = 0;
    for (int l = 0; l < 4; l++)
      if (!link_alive[l])
        bits |= 1 << l;
    return bits;
  endfunction

  // ---- Tracks and probes ----------------------------------------------------
  // A track of the case (track file) is its hit words since the previous
  // track's last hit and its run of expect lines. A probe sends a track again
  // later, moved by whole slices, so that only its crossing time changes.
  int track_first_line [$];
  int track_last_line  [$];
  int track_first_expect [$];
  int track_segments   [$];
  int track_bound      [$];
  int probe_count;

  // Without a track file, a case of isolated tracks is split by itself: a
  // gap of TRACK_GAP quiet cycles ends a track's hits, and a jump of the
  // crossing time by more than 512 ns ends its run of expect lines.
  localparam int TRACK_GAP = 40;

  function automatic int crossing_distance(logic [15:0] first, logic [15:0] second);
    logic [15:0] difference = first - second;
    return difference[15] ? int'(-difference) : int'(difference);
  endfunction

  function automatic void split_tracks();
    int last_hit = -TRACK_GAP - 1;
    int groups   = 0;
    int start    = 1;
    foreach (stim_line[k])
      for (int l = 0; l < 4; l++)
        if (stim_line[k][33*l+32] && stim_line[k][33*l+31]) begin
          if (k - last_hit > TRACK_GAP)
            track_line.push_back(0);
          track_line[track_line.size() - 1][95:64] = 32'(k);
          last_hit = k;
        end
    for (int i = 2; i <= expect_line.size(); i++)
      if (i == expect_line.size() || crossing_distance(expect_line[i][49:34], expect_line[start][49:34]) > 4096) begin
        if (groups < track_line.size())
          track_line[groups][63:32] = 32'(i - start);
        groups++;
        start = i;
      end
    if (groups != track_line.size())
      fail($sformatf("case %s: %0d hit groups but %0d segment groups", case_name, track_line.size(), groups));
  endfunction

  function automatic void index_tracks();
    int line   = 0;
    int entry  = 1;
    foreach (track_line[t]) begin
      track_first_line.push_back(line);
      track_last_line.push_back(int'(track_line[t][95:64]));
      track_first_expect.push_back(entry);
      track_segments.push_back(int'(track_line[t][63:32]));
      track_bound.push_back(track_line[t][31:0] == 0 ? LATENCY_BOUND : int'(track_line[t][31:0]));
      line   = int'(track_line[t][95:64]) + 1;
      entry += int'(track_line[t][63:32]);
    end
    if (track_line.size() > 0 && entry != expect_line.size())
      fail($sformatf("track file counts %0d segments, expect file %0d", entry - 1, expect_line.size() - 1));
  endfunction

  function automatic int track_earliest(int track);
    int earliest = -1;
    for (int k = track_first_line[track]; k <= track_last_line[track]; k++)
      for (int l = 0; l < 4; l++)
        if (stim_line[k][33*l+32] && stim_line[k][33*l+31]) begin
          int raw = int'(stim_line[k][33*l +: 17]);
          if (earliest < 0 || time_difference(raw, earliest) < 0)
            earliest = raw;
        end
    return earliest;
  endfunction

  // Queues the hits of a track to start lead_ns after the current TDC time
  // and returns the shift in slices
  function automatic int launch_probe(int track, int lead_ns, bit expected, int skew_ns = 0);
    int earliest = track_earliest(track);
    int distance = (tdc_at(stimulus_cycle) + lead_ns - earliest) & 32'h1ffff;
    int shift    = (distance + 15) / 16;
    for (int k = track_first_line[track]; k <= track_last_line[track]; k++)
      for (int l = 0; l < 4; l++)
        if (stim_line[k][33*l+32] && stim_line[k][33*l+31])
          pending[l].push_back({stim_line[k][33*l+23 +: 6], 17'(int'(stim_line[k][33*l +: 17]) + 16 * shift + skew_ns)});
    if (expected)
      expect_lines(track_first_expect[track], track_first_expect[track] + track_segments[track] - 1,
                   shift, 1000 + probe_count);
    probe_count++;
    return shift;
  endfunction

  // A quiet span, so that no window of the probe holds an older hit, then
  // the probe until its segments are out
  task automatic run_probe(int track);
    drive_continuation(PROBE_SPACING);
    void'(launch_probe(track, PROBE_LEAD_NS, 1));
    drain(DRAIN_CYCLES);
  endtask

  // ---- Figures --------------------------------------------------------------
  // The tiles cannot be seen at the ports, so each window is dated by its
  // last segment on seg_data. While every tile has a window waiting, a tile
  // finishes its windows back to back, and four completions later in time
  // order comes the next window of the same tile. A step from completion j
  // to j+4 is then as long as the issue of window j+4 (half its candidates).
  // Steps up to SATURATION_SLACK cycles longer than that are taken as busy,
  // which allows for the merger, and the busy runs of steps are summed. The
  // step lengths of a run add up to four times its span, so merger delays
  // cancel except at the two ends. Four steps are left off at each end,
  // where the tiles fall into or out of step and the merger delays differ.
  localparam int SATURATION_SLACK = 2;
  localparam int SATURATION_STEPS = 8;
  localparam int SATURATION_TRIM  = 4;

  task automatic report_throughput();
    longint finish [int];
    int     cands  [int];
    longint order  [$];
    longint done   [$];
    int     count  [$];
    longint total_cands  = 0;
    longint total_cycles = 0;
    int     runs         = 0;
    int     run_start    = -1;
    real    figure;
    int     steps_exact  = 0;
    int     steps_slack  = 0;
    int     steps_long   = 0;
    foreach (expect_word[i])
      if (expect_live[i] && expect_cycle[i] >= 0) begin
        if (!finish.exists(expect_dispatch[i]) || finish[expect_dispatch[i]] < expect_cycle[i])
          finish[expect_dispatch[i]] = expect_cycle[i];
        cands[expect_dispatch[i]] = expect_cands[i];
      end
    foreach (finish[d])
      order.push_back((finish[d] << 20) | longint'(cands[d]));
    order.sort();
    foreach (order[i]) begin
      done.push_back(order[i] >> 20);
      count.push_back(int'(order[i] & 20'hfffff));
    end
    for (int j = 0; j + 4 <= done.size(); j++) begin
      bit busy = 0;
      if (j + 4 < done.size())
        busy = done[j+4] - done[j] <= longint'((count[j+4] + 1) / 2 + SATURATION_SLACK);
      if (j + 4 < done.size()) begin
        longint extra = done[j+4] - done[j] - longint'((count[j+4] + 1) / 2);
        if (extra <= 0)
          steps_exact++;
        else if (extra <= SATURATION_SLACK)
          steps_slack++;
        else
          steps_long++;
      end
      if (busy && run_start < 0)
        run_start = j;
      if (!busy && run_start >= 0) begin
        if (j - run_start >= SATURATION_STEPS + 2 * SATURATION_TRIM) begin
          for (int k = run_start + SATURATION_TRIM; k < j - SATURATION_TRIM; k++) begin
            total_cands  += count[k+4];
            total_cycles += done[k+4] - done[k];
          end
          runs++;
        end
        run_start = -1;
      end
    end
    $display("workload: steps at most the issue length %0d, up to %0d cycles longer %0d, longer %0d",
             steps_exact, SATURATION_SLACK, steps_slack, steps_long);
    $display("workload: %0d windows completed, %0d busy runs, %0d candidates over %0d tile cycles",
             done.size(), runs, total_cands, total_cycles);
    if (total_cycles == 0) begin
      fail("workload: no interval in which every tile was busy");
      return;
    end
    figure = real'(total_cands) / real'(total_cycles);
    $display("FIGURE fits_per_tile_cycle %0.3f", figure);
  endtask

  // Latency from the cycle of a track's last hit word to the cycle of its
  // last segment on seg_data
  function automatic int track_slices(int track);
    int seen [int];
    for (int k = track_first_line[track]; k <= track_last_line[track]; k++)
      for (int l = 0; l < 4; l++)
        if (stim_line[k][33*l+32] && stim_line[k][33*l+31])
          seen[((int'(stim_line[k][33*l +: 17]) - int'(config_line[0][16+4*l +: 4])) & 32'h1ffff) >> 4] = 1;
    return seen.num();
  endfunction

  task automatic report_latency();
    int worst          = 0;
    int unseen         = 0;
    int repaired       = -1;
    int repaired_bound = 0;
    int worst_by_slices [int];
    foreach (track_line[t]) begin
      longint last_out = -1;
      int     slices   = track_slices(t);
      int     latency;
      for (int i = track_first_expect[t] - 1; i < track_first_expect[t] - 1 + track_segments[t]; i++)
        if (expect_cycle[i] > last_out)
          last_out = expect_cycle[i];
      if (!worst_by_slices.exists(slices))
        worst_by_slices[slices] = 0;
      if (last_out < 0 || track_segments[t] == 0) begin
        unseen++;
        continue;
      end

      latency = int'(last_out - (stimulus_base + track_last_line[t]));
      $display("latency: track %0d out %0d cycles after its last hit, bound %0d", t, latency, track_bound[t]);
      if (latency > track_bound[t])
        fail($sformatf("latency: track %0d above its bound of %0d cycles", t, track_bound[t]));
      if (latency > worst)
        worst = latency;
      if (latency > worst_by_slices[slices])
        worst_by_slices[slices] = latency;
      if (track_bound[t] > LATENCY_BOUND && latency > repaired) begin
        repaired       = latency;
        repaired_bound = track_bound[t];
      end
    end
    foreach (worst_by_slices[slices])
      $display("latency: tracks in %0d slices, largest %0d cycles", slices, worst_by_slices[slices]);
    if (track_line.size() == 0 || unseen > 0) begin
      fail($sformatf("latency: %0d of %0d tracks without a segment", unseen, track_line.size()));
      return;
    end
    $display("latency: %0d tracks, largest %0d cycles", track_line.size(), worst);
    if (test_name == "latency")
      $display("FIGURE latency_cycles %0d", worst);
    if (test_name == "behind")
      $display("behind: largest latency behind old records %0d cycles, bound %0d", worst, LATENCY_BOUND);
    if (test_name == "boundary")
      $display("boundary: largest latency behind records just before the span %0d cycles, bound %0d", worst, LATENCY_BOUND);
    if (test_name == "noise") begin
      if (repaired < 0)
        fail($sformatf("noise: no track with a bound above %0d cycles", LATENCY_BOUND));
      else
        $display("noise: repaired track latency %0d cycles, bound %0d", repaired, repaired_bound);
    end
  endtask

  // Dispatches and candidates of the segments seen against the count file.
  // A dispatch gives at most one rank 0 segment, so its rank 0 segments on
  // seg_data count the dispatches with segments, and the matched ones carry
  // the candidate count of their dispatch.
  task automatic report_dispatches();
    longint candidates = 0;
    if (count_line.size() < 6) begin
      fail($sformatf("%s: %0d lines in the count file, expected 6", test_name, count_line.size()));
      return;
    end
    foreach (expect_word[i])
      if (expect_cycle[i] >= 0 && expect_word[i][3] == 1'b0)
        candidates += expect_cands[i];
    $display("%s: %0d dispatches with segments and %0d candidates; release 1.2 rule %0d and %0d; all dispatches %0d (release 1.2 rule %0d)",
             test_name, rank_zero_count, candidates, count_line[3], count_line[4], count_line[2], count_line[5]);
    if (rank_zero_count != count_line[0])
      fail($sformatf("%s: %0d dispatches with segments, count file %0d", test_name, rank_zero_count, count_line[0]));
    if (candidates != count_line[1])
      fail($sformatf("%s: %0d candidates in dispatches with segments, count file %0d", test_name, candidates, count_line[1]));
  endtask

  // ---- Runs -----------------------------------------------------------------
  // The span of the case's traffic, for the power window
  realtime traffic_start_ns;
  realtime traffic_end_ns;

  task automatic run_case();
    start_run(0);
    expect_lines(1, expect_line.size() - 1, 0, 0);
    traffic_start_ns = $realtime;
    replay(0, stim_line.size() - 1);
    drain(DRAIN_CYCLES);
    traffic_end_ns = $realtime;
  endtask

  // Core resets of 8 to 11 cycles at random spacing, with readout words in
  // every cycle, so that the readout checker sees words taken and ignored
  // on both sides of many resets. The links stay silent, so the status of
  // the case does not apply.
  task automatic run_readout();
    status_line.delete();
    start_run(0);
    repeat (READOUT_RESETS) begin
      idle_links(10 + random_below(40));
      core_reset(CORE_RESET_MIN + random_below(4));
    end
    idle_links(RELOAD_CYCLES + 20);
  endtask

  // Keeps the links going while the ring is busy
  task automatic wait_ring();
    while (ring_busy)
      drive_continuation(1);
  endtask

  // A probe needs the configuration under which its track was recorded
  function automatic int track_config(int track);
    int line = 0;
    for (int n = 1; n < config_line.size(); n++)
      if (int'(config_line[n][79:48]) <= track_last_line[track])
        line = n;
    return line;
  endfunction

  task automatic run_probes(int first, int count);
    for (int t = first; t < track_line.size() && count > 0; t++)
      if (track_config(t) == config_in_force) begin
        run_probe(t);
        count--;
      end
  endtask

  // A cycle in which the windows of a track are being loaded or fitted
  function automatic int in_flight_cut(int track);
    if (track < track_last_line.size())
      return track_last_line[track] + 15 + random_below(25);
    return stim_line.size() / 3 + random_below(stim_line.size() / 3);
  endfunction

  // Core reset alone in mid-traffic, at its minimum length (eight rising
  // edges see rst_n low). The release cycle is the first whose word the core
  // samples with rst_n high: whole tracks sent in it and in the two cycles
  // after it must be ignored, and a hit word 64 cycles later must be taken.
  // The ring is read back from the first ring cycle after the release and
  // must still hold line 0. Then a ring reset alone leaves the core on line
  // 0, and a second core reset must reload the ring's reset values, under
  // which the tracks of line 1 of the reload case were recorded.
  task automatic run_reset_core();
    int     cut = in_flight_cut(2);
    longint release_cycle;
    int     probes;
    replay_updates = 0;
    start_run(0);
    expect_lines(1, expect_line.size() - 1, 0, 0);
    replay(0, cut - 1);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait (!rst_n);
        wait (rst_n);
        ring_read_back(6);
      end
    join_none
    replay(cut, cut + CORE_RESET_MIN - 1);
    forget_waiting();
    for (int l = 0; l < 4; l++)
      link_alive[l] = 1;

    // Release cycle and the two after it, the last being the first cycle in
    // which the synchronizer no longer holds the core
    for (int step = 0; step < 3; step++) begin
      void'(launch_probe(step % track_line.size(), -600 + 40 * step, 0));
      drive_continuation(1);
      if (step == 0)
        release_cycle = cycle;
      for (int l = 0; l < 4; l++)
        pending[l].delete();
    end
    $display("reset: core reset at stimulus cycle %0d, released in cycle %0d", cut, release_cycle);

    // Probe held back until 64 cycles after the release
    hold_hits = 1;
    void'(launch_probe(0, -200, 1));
    while (cycle + 1 < release_cycle + RELOAD_CYCLES)
      drive_continuation(1);
    hold_hits = 0;
    drive_continuation(1);
    if (cycle - release_cycle != RELOAD_CYCLES || core_release_cycle != release_cycle)
      fail($sformatf("bench: probe sent %0d cycles after the release", cycle - release_cycle));
    drain(DRAIN_CYCLES);
    wait_ring();
    run_probes(1, 2);

    // Ring reset alone: the core stays on line 0
    fork
      begin
        wait (!ring_busy);
        ring_busy = 1;
        ring_reset(RING_RESET_MIN, 0);
        ring_busy = 0;
      end
    join_none
    drive_continuation(1);
    wait_ring();
    run_probe(0);

    // Core reset alone: the ring's reset values come into force
    fork
      core_reset(CORE_RESET_MIN);
    join_none
    drive_continuation(CORE_RESET_MIN + 2 + RELOAD_CYCLES);
    config_in_force = 1;
    probes = probe_count;
    run_probes(0, 3);
    if (probe_count - probes != 3)
      fail($sformatf("reset core: %0d tracks recorded under line 1, expected 3", probe_count - probes));
    fork
      ring_read_back(6);
    join_none
    drive_continuation(1);
    wait_ring();
    $display("reset: %0d core resets, %0d first readout words after them", core_resets, readout_first_words);
  endtask

  // Ring reset alone in mid-traffic with bytes offered during it. The core
  // must keep fitting with its configuration, and the ring must read back
  // its reset bytes.
  task automatic run_reset_ring();
    int         cut = in_flight_cut(1);
    int         checked;
    logic [7:0] bytes [8];
    start_run(0);
    expect_lines(1, expect_line.size() - 1, 0, 0);
    replay(0, cut - 1);
    fork
      begin
        wait (!ring_busy);
        ring_busy = 1;
        ring_reset(RING_RESET_MIN, 1);
        ring_busy = 0;
      end
    join_none
    replay(cut, stim_line.size() - 1);
    drain(DRAIN_CYCLES);
    wait_ring();

    // Read back: positions 7 to 2 must hold their reset bytes
    checked = ring_bytes;
    for (int i = 0; i < 8; i++)
      bytes[i] = config_byte(current_config, i);
    fork
      ring_burst(bytes, 0, 0);
    join_none
    drive_continuation(1);
    wait_ring();
    if (ring_bytes < checked + 6)
      fail("ring: the reset bytes were not read back");
    run_probes(0, 2);
    ring_release_probe(0);
    ring_release_probe(2);
  endtask

  // A second ring reset alone, with a held track whose four hit words all
  // go out in the first clk cycle after ring_rst_n rises (edges 0) or after
  // the ring synchronizer releases (edges 2), with a readout word in the same
  // cycles. The core must take the hits and fit the track as recorded.
  task automatic ring_release_probe(int edges);
    int track = -1;
    bit sent  = 0;
    for (int k = 0; k < track_line.size() && track < 0; k++)
      if (track_config(k) == config_in_force)
        track = k;
    if (track < 0) begin
      fail("reset ring: no track under the configuration in force");
      return;
    end
    release_edges = edges;
    drive_continuation(PROBE_SPACING);
    hold_hits = 1;
    void'(launch_probe(track, PROBE_LEAD_NS, 1));
    while (!pending_due())
      drive_continuation(1);
    fork
      begin
        wait (!ring_busy);
        ring_busy = 1;
        ring_reset(RING_RESET_MIN, 0);
        ring_busy = 0;
      end
      begin
        wait (!ring_rst_n);
        wait (ring_rst_n && ring_high_edges >= release_edges);
        hold_hits    = 0;
        readout_hold = 1;
        @(negedge clk);
        #(SAMPLE_DELAY_NS);
        if (!pending_empty())
          fail("bench: held hits not sent in the first cycle after the ring reset");
        $display("reset ring: track %0d sent in cycle %0d, %0d ring edges after the release",
                 track, cycle, release_edges);
        repeat (2) @(negedge clk);
        readout_hold = 0;
        sent = 1;
      end
    join_none
    while (!sent)
      drive_continuation(1);
    wait_ring();
    drain(DRAIN_CYCLES);
  endtask

  // Both resets at their minimum length, first from a random state, then
  // again in mid-traffic. The ring then holds its reset values, which the
  // core reloads, so line 0 is sent again before the probes.
  task automatic run_reset_both();
    int cut = in_flight_cut(1);
    bit asserted = 0;
    bit released = 0;
    replay_updates = 0;
    start_run(1);
    expect_lines(1, expect_line.size() - 1, 0, 0);
    replay(0, cut - 1);
    fork
      begin
        wait (!ring_busy);
        ring_busy = 1;
        asserted  = 1;
        fork
          ring_reset(RING_RESET_MIN, 1);
          core_reset(CORE_RESET_MIN);
        join
        ring_busy = 0;
        released  = 1;
      end
    join_none
    while (!asserted && cut < stim_line.size()) begin
      replay(cut, cut);
      cut++;
    end
    for (int l = 0; l < 4; l++)
      link_alive[l] = 1;
    while (!released)
      drive_continuation(1);
    forget_waiting();
    fork
      send_config(config_line[0], 1);
    join_none
    drive_continuation(RELOAD_CYCLES);
    run_probes(0, 2);
    reset_from_random_links();
    reset_from_random_ring();
  endtask

  // Random link words stopped at a random cycle, then the core reset alone
  // at its minimum length. Segments of the random words may leave before the
  // reset, but none after it. The ring must still hold line 0, and the
  // core must reload it and fit probes with nothing left of the random words.
  task automatic reset_from_random_links();
    int length = 1 + random_below(RANDOM_START);
    flood_allowed  = 1;
    flood_chi2_cut = current_config[15:0];
    random_links(length);
    fork
      begin
        wait (!rst_n);
        flood_allowed = 0;
      end
    join_none
    core_reset(CORE_RESET_MIN);
    $display("reset: core reset alone after %0d cycles of random link words", length);
    for (int l = 0; l < 4; l++)
      link_alive[l] = 1;
    forget_waiting();
    fork
      ring_read_back(6);
    join_none
    drive_continuation(RELOAD_CYCLES + 2);
    wait_ring();
    run_probes(0, 2);
  endtask

  // Random ring bytes and updates stopped at a random cycle, then the ring
  // reset alone at its minimum length. The ring must read back its reset
  // bytes, and the core must take line 0 again.
  task automatic reset_from_random_ring();
    int length = 1 + random_below(RANDOM_START / 3);
    fork
      begin
        wait (!ring_busy);
        ring_busy = 1;
        random_ring(length);
        ring_reset(RING_RESET_MIN, 0);
        ring_busy = 0;
      end
    join_none
    drive_continuation(1);
    wait_ring();
    $display("reset: ring reset alone after %0d cycles of random ring traffic", length);
    fork
      ring_read_back(6);
    join_none
    drive_continuation(1);
    wait_ring();
    fork
      send_config(config_line[0], 0);
    join_none
    drive_continuation(1);
    wait_ring();
    drive_continuation(CONFIG_WAIT);
    run_probes(0, 2);
  endtask

  // A ring reset in each ring cycle of a configuration transfer, from the
  // cycle of the update on. The new configuration is line 0 with every
  // offset raised by the same skew, so the core must end with either line
  // whole. Two probes of one track tell them apart: one as recorded, which
  // matches under line 0, and one with every timestamp raised by the skew,
  // which gives the same corrected times, and so the same segments, under
  // the new line. The probe that does not match gives segments nobody
  // predicted, which are only checked as well formed. A core reset is then
  // swept in the same way, in clk cycles. A transfer takes about 250 ns from
  // the update to the slice close that applies it (10 ring cycles, 35 clk
  // cycles), so the sweeps run to 12 ring cycles and 44 clk cycles.
  task automatic run_reset_transfer();
    logic [131:0] skewed = config_line[0];
    int           largest = 0;
    int           skew;
    for (int l = 0; l < 4; l++)
      if (int'(config_line[0][16+4*l +: 4]) > largest)
        largest = int'(config_line[0][16+4*l +: 4]);
    skew = 15 - largest;
    if (skew == 0 || track_line.size() == 0) begin
      fail("reset transfer: the case needs a track and an offset below 15 on every layer");
      return;
    end
    for (int l = 0; l < 4; l++)
      skewed[16+4*l +: 4] = 4'(int'(config_line[0][16+4*l +: 4]) + skew);

    start_run(0);
    for (int l = 0; l < 4; l++)
      link_alive[l] = 1;
    flood_allowed  = 1;
    flood_chi2_cut = config_line[0][15:0];
    for (int offset = -1; offset < TRANSFER_OFFSETS - 1; offset++) begin
      int old_first;
      int new_first;
      int old_matched = 0;
      int new_matched = 0;
      bit done = 0;

      // Skewed line, with the ring reset asserted offset cycles after the update
      fork
        begin
          fork
            send_config(skewed, 0);
            begin
              repeat (9 + offset) @(negedge ring_clk);
              ring_reset(RING_RESET_MIN, 0);
            end
          join
          done = 1;
        end
      join_none
      while (!done)
        drive_continuation(1);

      // One probe for each line
      drive_continuation(PROBE_SPACING);
      old_first = expect_word.size();
      void'(launch_probe(0, PROBE_LEAD_NS, 1));
      drive_continuation(PROBE_SPACING);
      new_first = expect_word.size();
      void'(launch_probe(0, PROBE_LEAD_NS, 1, skew));
      drive_continuation(PROBE_SPACING);
      for (int i = old_first; i < expect_word.size(); i++) begin
        if (expect_cycle[i] >= 0 && i < new_first)
          old_matched++;
        if (expect_cycle[i] >= 0 && i >= new_first)
          new_matched++;
      end
      $display("transfer: ring reset %0d cycles after the update, line 0 probe %0d/%0d, skewed probe %0d/%0d segments",
               offset, old_matched, new_first - old_first, new_matched, expect_word.size() - new_first);
      if (!(old_matched == new_first - old_first && new_matched == 0)
          && !(new_matched == expect_word.size() - new_first && old_matched == 0))
        fail($sformatf("transfer: after a ring reset %0d cycles after the update the core holds neither line 0 nor the skewed line",
                       offset));
      forget_waiting();

      // Back to line 0
      done = 0;
      fork
        begin
          send_config(config_line[0], 0);
          done = 1;
        end
      join_none
      while (!done)
        drive_continuation(1);
    end

    // A core reset in each clk cycle of a transfer, from the cycle before
    // the update on. The ring holds the skewed line from the update on, so
    // the reload must bring exactly that line into force.
    watchdog_cycles = cycle + CORE_OFFSETS * 1_000 + 5_000;
    for (int offset = -1; offset < CORE_OFFSETS - 1; offset++) begin
      int old_matched;
      int old_total;
      int new_matched;
      int new_total;
      bit done = 0;
      fork
        begin
          fork
            send_config(skewed, 0);
            begin
              repeat (9) @(negedge ring_clk);
              if (offset >= 0) begin
                @(posedge ring_clk);
                repeat (offset) @(negedge clk);
              end
              core_reset(CORE_RESET_MIN);
            end
          join
          done = 1;
        end
      join_none
      while (!done)
        drive_continuation(1);
      forget_waiting();
      drive_continuation(RELOAD_CYCLES);
      probe_both_lines(skew, old_matched, old_total, new_matched, new_total);
      $display("transfer: core reset %0d clk cycles after the update, line 0 probe %0d/%0d, skewed probe %0d/%0d segments",
               offset, old_matched, old_total, new_matched, new_total);
      if (!(new_matched == new_total && old_matched == 0))
        fail($sformatf("transfer: after a core reset %0d clk cycles after the update the core does not hold the skewed line",
                       offset));
      forget_waiting();

      // Back to line 0
      done = 0;
      fork
        begin
          send_config(config_line[0], 0);
          done = 1;
        end
      join_none
      while (!done)
        drive_continuation(1);
    end
    drive_continuation(PROBE_SPACING);
    flood_allowed = 0;
  endtask

  // One probe as recorded and one raised by the skew, and their matches
  task automatic probe_both_lines(int skew, output int old_matched, output int old_total,
                                  output int new_matched, output int new_total);
    int old_first;
    int new_first;
    old_matched = 0;
    new_matched = 0;
    drive_continuation(PROBE_SPACING);
    old_first = expect_word.size();
    void'(launch_probe(0, PROBE_LEAD_NS, 1));
    drive_continuation(PROBE_SPACING);
    new_first = expect_word.size();
    void'(launch_probe(0, PROBE_LEAD_NS, 1, skew));
    drive_continuation(PROBE_SPACING);
    for (int i = old_first; i < expect_word.size(); i++) begin
      if (expect_cycle[i] >= 0 && i < new_first)
        old_matched++;
      if (expect_cycle[i] >= 0 && i >= new_first)
        new_matched++;
    end
    old_total = new_first - old_first;
    new_total = expect_word.size() - new_first;
  endtask

  // ---- Status snapshot at a core reset --------------------------------------
  // Each point takes a snapshot of 255 hits dropped and every link silent,
  // loads marker bytes into positions 1 and 0, and lets rst_n fall at a phase
  // to a ring_clk edge, with one update at an edge around it. The bytes read
  // back after the reload must be one whole value: the old snapshot, the
  // cleared one, or the markers of a held update. The snapshot register is
  // not visible at the ports, so a copy within 1 ns of the rst_n edge is
  // judged across points: it must not depend on the side of the ring_clk
  // edge on which rst_n fell.
  localparam logic [15:0] SNAPSHOT_OLD     = 16'hFF0F;
  localparam logic [15:0] SNAPSHOT_CLEARED = 16'h0000;
  localparam logic [15:0] SNAPSHOT_MARKERS = 16'hA55A;
  localparam real         SNAPSHOT_WINDOW  = 1.0;
  localparam int          SNAPSHOT_LEAD    = 3;
  localparam int          SNAPSHOT_FIRST   = -2;
  localparam int          SNAPSHOT_LAST    = 30;
  localparam int          LATE_CYCLES      = 66;
  localparam int          SILENT_WAIT      = 20;
  localparam int          HOLD_RING_CYCLES = 5;
  localparam int          SETTLE_RING      = 10;

  int          snapshot_time;
  bit          window_seen_valid;
  logic [15:0] window_seen;
  real         window_phase;
  int          snapshot_counts [string];

  // Markers, or hit words 4,096 ns behind them, on every link
  task automatic snapshot_links(int count, bit late);
    repeat (count) begin
      @(negedge clk);
      for (int l = 0; l < 4; l++) begin
        hit_valid[l] <= 1'b1;
        hit_data[l]  <= late ? hit_word(l, 20 + l, snapshot_time - 4096) : {15'b0, 17'(snapshot_time)};
      end
      snapshot_time += 7;
    end
  endtask

  function automatic string snapshot_name(logic [15:0] seen);
    if ($isunknown(seen))             return "unknown";
    if (seen === SNAPSHOT_OLD)        return "old";
    if (seen === SNAPSHOT_CLEARED)    return "cleared";
    if (seen === SNAPSHOT_MARKERS)    return "held";
    return "mixed";
  endfunction

  // One reset. The update is sampled at ring_clk edge update_edge, counted
  // from a reference edge, and rst_n falls phase ns after the reference edge.
  task automatic snapshot_point(int update_edge, real phase);
    logic [7:0]  bytes [8];
    logic [15:0] seen;
    logic [15:0] stray;
    realtime     reference;
    realtime     release_time;
    real         distance;
    string       name;

    // Old snapshot, then markers in positions 1 and 0
    snapshot_links(8, 0);
    snapshot_links(LATE_CYCLES, 1);
    idle_links(SILENT_WAIT);
    ring_update();
    repeat (TRANSFER_WAIT) @(negedge ring_clk);
    for (int i = 0; i < 8; i++)
      bytes[i] = config_byte(current_config, i);
    bytes[6] = SNAPSHOT_MARKERS[15:8];
    bytes[7] = SNAPSHOT_MARKERS[7:0];
    ring_burst(bytes, 0, 0);

    // Reset and update
    wait (!ring_busy);
    ring_busy = 1;
    @(posedge ring_clk);
    reference = $realtime + SNAPSHOT_LEAD * RING_PERIOD_NS;
    fork
      begin
        #(SNAPSHOT_LEAD * RING_PERIOD_NS + phase);
        rst_n = 1'b0;
        core_resets++;
        repeat (CORE_RESET_MIN) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        repeat (SNAPSHOT_LEAD + update_edge - 1) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_in_update = 1'b1;
        @(negedge ring_clk);
        ring_in_update = 1'b0;
      end
    join
    ring_busy = 0;

    // Read back, then wait for the reload and the transfer of the update
    for (int i = 0; i < 8; i++)
      bytes[i] = config_byte(current_config, i);
    ring_burst(bytes, 0, 0);
    seen = {ring_captured[6], ring_captured[7]};
    if (release_time + RELOAD_CYCLES * period_ns > $realtime)
      #(release_time + RELOAD_CYCLES * period_ns - $realtime);
    repeat (SETTLE_RING) @(negedge ring_clk);
    name     = snapshot_name(seen);
    distance = update_edge * RING_PERIOD_NS - phase;
    $display("snapshot: update at ring edge %0d, rst_n %0.2f ns after edge 0, update %0.2f ns after rst_n: %s (%h)",
             update_edge, phase, distance, name, seen);
    snapshot_counts[name] = snapshot_counts.exists(name) ? snapshot_counts[name] + 1 : 1;

    // Whole value
    stray = (seen ^ SNAPSHOT_OLD) & (seen ^ SNAPSHOT_CLEARED);
    if ($isunknown(seen))
      fail($sformatf("snapshot: unknown status bits %h at update edge %0d, rst_n at %0.2f ns", seen, update_edge, phase));
    else if (name == "mixed" && stray != 0)
      fail($sformatf("snapshot: status bits %h differ from the old and the cleared value (%h) at update edge %0d, rst_n at %0.2f ns",
                     stray, seen, update_edge, phase));
    else if (name == "mixed")
      fail($sformatf("snapshot: status %h mixes old and cleared bits at update edge %0d, rst_n at %0.2f ns", seen, update_edge, phase));

    // No transfer runs before the reset, and none after the reload
    if (distance < -SNAPSHOT_WINDOW && name != "old")
      fail($sformatf("snapshot: update %0.2f ns before rst_n fell copied %s (%h), expected the old snapshot",
                     -distance, name, seen));
    if (reference + update_edge * RING_PERIOD_NS > release_time + RELOAD_CYCLES * period_ns + HOLD_RING_CYCLES * RING_PERIOD_NS
        && name != "cleared")
      fail($sformatf("snapshot: update at ring edge %0d after the reload copied %s (%h), expected the cleared snapshot",
                     update_edge, name, seen));

    // Copy at the edge of rst_n
    if (distance >= -SNAPSHOT_WINDOW && distance <= SNAPSHOT_WINDOW) begin
      if (!window_seen_valid) begin
        window_seen_valid = 1;
        window_seen       = seen;
        window_phase      = phase;
      end else
        assert (seen === window_seen)
        else fail($sformatf("snapshot: the copy at the edge of rst_n gives %s (%h) with rst_n at %0.2f ns but %s (%h) at %0.2f ns",
                            name, seen, phase, snapshot_name(window_seen), window_seen, window_phase));
    end
  endtask

  task automatic run_snapshot();
    real phases [15] = '{-12.0, -9.0, -6.0, -3.0, -1.0, -0.5, -0.25, 0.0, 0.25, 0.5, 1.0, 3.0, 6.0, 9.0, 12.0};
    real coarse [8]  = '{-12.0, -9.0, -6.0, -3.0, 3.0, 6.0, 9.0, 12.0};
    status_line.delete();
    start_run(0);
    snapshot_time     = 20000;
    window_seen_valid = 0;
    watchdog_cycles   = cycle + 1_000 * (SNAPSHOT_LAST - SNAPSHOT_FIRST + 80);
    for (int update_edge = SNAPSHOT_FIRST; update_edge <= SNAPSHOT_LAST; update_edge++)
      if (update_edge >= -1 && update_edge <= 2)
        foreach (phases[p])
          snapshot_point(update_edge, phases[p]);
      else
        snapshot_point(update_edge, coarse[(update_edge - SNAPSHOT_FIRST) % 8]);
    foreach (snapshot_counts[name])
      $display("snapshot: %0d resets gave %s", snapshot_counts[name], name);
    if (!window_seen_valid)
      fail("snapshot: no update at the edge of rst_n");
  endtask

  // ---- Main -----------------------------------------------------------------
  initial begin
    real  ring_phase;
    logic [63:0] seed_value;

    cycle           = 0;
    error_count     = 0;
    core_armed      = 0;
    core_resets     = 0;
    ring_high_edges = 0;
    readout_hold    = 0;
    ring_busy       = 0;
    dispatch_count  = 0;
    matched_count   = 0;
    rank_zero_count = 0;
    flood_count     = 0;
    flood_allowed   = 0;
    flood_chi2_cut  = 16'hffff;
    stimulus_cycle  = 0;
    stimulus_base   = 0;
    hold_hits       = 0;
    next_config     = 1;
    replay_updates  = 1;
    config_in_force = 0;
    config_sent     = 0;
    probe_count     = 0;
    watchdog_cycles = 2_000_000;
    clk             = 1'b0;
    ring_clk        = 1'b0;
    for (int l = 0; l < 4; l++)
      link_alive[l] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.27;
    seed         = seed_value;
    random_state = seed_value * 64'h2545_f491_4f6c_dd1d + 64'h1234_5678;
    ring_phase   = real'(random_below(25000)) / 1000.0;
    case_name    = test_name.substr(0, 4) == "reset" || test_name == "readout" ? "reset" : test_name;
    if (test_name == "reset_core")
      case_name = "reload";
    $display("run %s, case %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns",
             test_name, case_name, seed_value, period_ns, ring_phase);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    load_case(case_name);
    if (track_line.size() == 0 && (case_name == "reset" || case_name == "latency"))
      split_tracks();
    index_tracks();
    watchdog_cycles = stim_line.size() + 20_000;

    case (test_name)
      "readout":        run_readout();
      "reset_core":     run_reset_core();
      "reset_ring":     run_reset_ring();
      "reset_both":     run_reset_both();
      "reset_transfer": run_reset_transfer();
      default:          run_case();
    endcase
    end_case();

    // Further cases in the same run, after both resets
    if ($value$plusargs("then=%s", later_cases))
      while (later_cases.len() > 0) begin
        int comma = 0;
        while (comma < later_cases.len() && later_cases[comma] != ",")
          comma++;
        next_case   = later_cases.substr(0, comma - 1);
        later_cases = comma < later_cases.len() ? later_cases.substr(comma + 1, later_cases.len() - 1) : "";
        test_name   = next_case;
        case_name   = next_case == "snapshot" ? "reset" : next_case;
        $display("run %s, case %s", test_name, case_name);
        clear_case();
        load_case(case_name);
        index_tracks();
        watchdog_cycles = cycle + stim_line.size() + 20_000;
        if (test_name == "snapshot")
          run_snapshot();
        else
          run_case();
        end_case();
      end
    finish_run();
  end

  task automatic end_case();
    int hits_expected;
    drain(DRAIN_CYCLES);
    report_missing();

    // Status after the run
    hits_expected = test_name == "busy" ? -2 : -1;
    if (status_line.size() > 0)
      check_status(int'(status_line[0][15:8]), int'(status_line[0][7:4]), int'(status_line[0][3:0]));
    else
      check_status(hits_expected, hits_expected, silent_now());

    if (test_name == "workload") begin
      report_throughput();
      $display("FIGURE traffic_start_ns %0d", longint'(traffic_start_ns));
      $display("FIGURE traffic_end_ns %0d", longint'(traffic_end_ns));
    end
    if (test_name == "latency" || test_name == "maps" || test_name == "noise" || test_name == "behind" ||
        test_name == "boundary")
      report_latency();
    if (test_name == "noisy")
      report_dispatches();
  endtask

  // Expected segments, tracks and link state of the case before
  function automatic void clear_case();
    expect_word.delete();
    expect_cands.delete();
    expect_dispatch.delete();
    expect_group.delete();
    expect_cycle.delete();
    expect_live.delete();
    waiting.delete();
    track_first_line.delete();
    track_last_line.delete();
    track_first_expect.delete();
    track_segments.delete();
    track_bound.delete();
    for (int l = 0; l < 4; l++) begin
      pending[l].delete();
      link_alive[l] = 0;
    end
    stimulus_cycle  = 0;
    next_config     = 1;
    config_in_force = 0;
    rank_zero_count = 0;
  endfunction

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end

  function automatic void finish_run();
    error_count += readout_errors + ring_errors;
    $display("segments: %0d matched, %0d expected in all, %0d flood; readout words %0d; ring bytes %0d",
             matched_count, expect_word.size(), flood_count, readout_words, ring_bytes);
    if (readout_words == 0)
      fail("readout: no word checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endfunction

endmodule
