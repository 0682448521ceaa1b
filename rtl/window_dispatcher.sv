// ============================================================================
// window_dispatcher.sv
// Slice close, window queue and tile loading
// ============================================================================

module window_dispatcher (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [3:0]            link_active,
  input  logic [3:0]            link_silent,
  input  logic [3:0][16:0]      link_time,
  input  logic [3:0]            link_past,
  input  logic                  hits_pending,
  input  logic [63:0]           slice_map,
  output logic                  open_valid,
  output logic [12:0]           open_slice,
  output logic                  slice_close,
  output logic [12:0]           close_slice,
  input  logic [7:0][8:0]       write_pointer,
  input  logic [7:0][8:0]       oldest_pointer,
  output logic [1:0]            read_request,
  output logic [2:0]            read_group,
  output logic [1:0][7:0]       read_address,
  input  logic [1:0]            read_grant,
  input  logic [7:0][31:0]      read_data,
  output logic [1:0]            oldest_update,
  output logic [2:0]            oldest_update_group,
  output logic [1:0][8:0]       oldest_update_pointer,
  output logic                  queue_drop,
  output logic [3:0]            load_valid,
  output logic [3:0]            load_header,
  output logic [3:0]            load_last,
  output logic [3:0][1:0]       load_enable,
  output logic [3:0][4:0]       load_address_a,
  output logic [3:0][4:0]       load_address_b,
  output logic [3:0][15:0]      load_data_a,
  output logic [3:0][15:0]      load_data_b,
  input  logic [3:0]            load_ready
);

  localparam int TILES        = 4;
  localparam int WINDOWS      = 62;
  localparam int QUEUE_DEPTH  = 4;
  localparam int PASS_WINDOWS = 14;
  localparam int QUEUE_AGE    = 64;
  localparam int SPAN_SLICES  = 63;

  // ==== Slice close ==========================================================

  logic [3:0]       ready_sample;
  logic [3:0]       link_clear;
  logic             close_now;
  logic [61:0]      close_windows;
  logic             close_silent;
  logic             first_stage_valid;
  logic [1:0][12:0] first_pair_slice;
  logic [1:0]       first_pair_valid;
  logic             first_pair_behind;
  logic [12:0]      first_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 4'd0;
    end else begin
      ready_sample <= load_ready;
    end
  end

  // ---- Initial slice --------------------------------------------------------
  // The earliest of the links that deliver their first word together sets the
  // first slice, so that none of them is late. Two stages of pairwise minimum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_valid <= 1'b0;
      first_pair_valid  <= 2'd0;
    end else begin
      first_stage_valid <= !open_valid && !first_stage_valid && (|link_active);
      for (int pair = 0; pair < 2; pair++) begin
        first_pair_valid[pair] <= link_active[2 * pair] || link_active[2 * pair + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [12:0] low_slice;
      logic [12:0] high_slice;
      low_slice  = link_time[2 * pair][16:4];
      high_slice = link_time[2 * pair + 1][16:4];
      if (!link_active[2 * pair] || (link_active[2 * pair + 1] && ((high_slice - low_slice) >= 13'h1000))) begin
        first_pair_slice[pair] <= high_slice;
      end else begin
        first_pair_slice[pair] <= low_slice;
      end
    end
  end

  assign first_pair_behind = (first_pair_slice[1] - first_pair_slice[0]) >= 13'h1000;

  always_comb begin
    if (!first_pair_valid[0] || (first_pair_valid[1] && first_pair_behind)) begin
      first_slice = first_pair_slice[1];
    end else begin
      first_slice = first_pair_slice[0];
    end
  end

  // ---- Close condition ------------------------------------------------------
  // With every link silent nothing closes, so that the slice count does not
  // run away from the link times.
  assign link_clear = link_silent | link_past;

  assign close_now    = open_valid && (&link_clear) && !(&link_silent) && !hits_pending;
  assign close_silent = |link_silent;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      close_windows[w] = slice_map[w] || slice_map[w + 1] || slice_map[w + 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid  <= 1'b0;
      open_slice  <= 13'd0;
      slice_close <= 1'b0;
      close_slice <= 13'd0;
    end else begin
      slice_close <= close_now;
      if (first_stage_valid) begin
        open_valid <= 1'b1;
        open_slice <= first_slice - 13'd1;
      end else if (close_now) begin
        open_slice  <= open_slice + 13'd1;
        close_slice <= open_slice;
      end
    end
  end

  // ==== Window queue =========================================================
  // The queue is a ring of four entries that are written only on a push. The
  // windows that passes have taken from the head slice are kept in a mask,
  // which is cleared when the head moves on.

  localparam int ENTRY_BITS   = 76;
  localparam int ENTRY_SLICES = (ENTRY_BITS + 7) / 8;

  logic [3:0][ENTRY_BITS-1:0]  queue_entry;
  logic [ENTRY_BITS-1:0]       push_entry;
  logic [1:0]                  queue_head;
  logic [2:0]                  queue_count;
  logic [61:0]                 queue_taken;
  logic                        head_valid;
  logic [12:0]                 head_slice;
  logic                        head_silent;
  logic [61:0]                 head_stored;
  logic [61:0]                 head_waiting;
  logic                        clear_valid;
  logic [2:0]                  clear_group;
  logic [12:0]                 clear_slice;
  logic [13:0]                 clear_taken;
  logic                        clear_silent;
  logic [61:0]                 clear_wide;
  logic                        clear_head;
  logic [61:0]                 head_windows;
  logic [12:0]                 head_age;
  logic                        head_expired;
  logic                        head_empty;
  logic                        age_drop;
  logic                        pass_start;
  logic                        queue_pop;
  logic                        queue_push;
  logic                        push_fits;
  logic [2:0]                  push_index;
  logic [1:0]                  push_slot;

  assign head_valid   = queue_count != 3'd0;
  assign head_stored  = queue_entry[queue_head][61:0];
  assign head_slice   = queue_entry[queue_head][74:62];
  assign head_silent  = queue_entry[queue_head][75];
  assign head_waiting = head_stored & ~queue_taken;

  assign clear_wide   = 62'(clear_taken) << {clear_group, 3'b000};
  assign clear_head   = clear_valid && (clear_slice == head_slice);
  assign head_windows = clear_head ? (head_waiting & ~clear_wide) : head_waiting;

  assign head_age     = open_slice - head_slice;
  assign head_expired = !head_age[12] && (head_age >= 13'(QUEUE_AGE));
  assign head_empty   = head_windows == 62'd0;
  // An age drop that meets a pass start waits for the next close, so that no
  // window of a slice counted as dropped is loaded.
  assign age_drop     = close_now && head_valid && head_expired && !head_empty && !pass_start;
  assign queue_pop    = head_valid && (head_empty || age_drop);
  assign queue_push   = close_now && (close_windows != 62'd0);
  assign push_index   = queue_count - 3'(queue_pop);
  // The pop arrives late, so it enters the fit as the last gate. A push
  // always fits when the head pops, because the count never exceeds the depth.
  assign push_fits    = queue_pop || (queue_count != 3'(QUEUE_DEPTH));
  assign push_slot    = queue_head + queue_count[1:0];
  assign push_entry   = {close_silent, open_slice, close_windows};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_count <= 3'd0;
      queue_drop  <= 1'b0;
    end else begin
      queue_drop  <= age_drop || (queue_push && !push_fits);
      queue_count <= push_index + 3'(queue_push && push_fits);
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop || !head_valid) begin
      queue_taken <= 62'd0;
    end else if (clear_head) begin
      queue_taken <= queue_taken | clear_wide;
    end
  end

  // Entries are clock gated in slices of at most 8 flops.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_write;

    assign entry_write = queue_push && push_fits && (push_slot == 2'(i));

    for (genvar b = 0; b < ENTRY_SLICES; b++) begin : g_slice
      localparam int LOW  = 8 * b;
      localparam int HIGH = (8 * b + 7 < ENTRY_BITS) ? 8 * b + 7 : ENTRY_BITS - 1;

      logic                slice_clk;
      logic [HIGH-LOW:0]   slice_bits;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_bits <= push_entry[HIGH:LOW];
      end

      assign queue_entry[i][HIGH:LOW] = slice_bits;
    end
  end

  // ==== Pass selection =======================================================

  logic [7:0]        group_waiting;
  logic [2:0]        head_group;
  logic [71:0]       head_padded;
  logic              select_valid;
  logic [2:0]        select_group;
  logic [13:0]       select_windows;
  logic [12:0]       select_slice;
  logic              select_silent;
  logic [1:0][8:0]   select_oldest;
  logic [1:0][8:0]   select_write;
  logic [1:0]        settle_count;

  // ---- Lowest waiting group -------------------------------------------------
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_waiting[g] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (8 * g + j < WINDOWS) begin
          group_waiting[g] = group_waiting[g] || head_waiting[8 * g + j];
        end
      end
    end
    head_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_waiting[g]) begin
        head_group = 3'(g);
      end
    end
  end

  assign head_padded = {10'd0, head_waiting};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= head_valid && (|group_waiting);
    end
  end

  // Group 7 has no upper neighbour, so its second port gets an empty range.
  always_ff @(posedge clk) begin
    select_group     <= head_group;
    select_windows   <= head_padded[{1'b0, head_group, 3'b000} +: PASS_WINDOWS];
    select_slice     <= head_slice;
    select_silent    <= head_silent;
    select_oldest[0] <= oldest_pointer[head_group];
    select_write[0]  <= write_pointer[head_group];
    if (head_group == 3'd7) begin
      select_oldest[1] <= 9'd0;
      select_write[1]  <= 9'd0;
    end else begin
      select_oldest[1] <= oldest_pointer[head_group + 3'd1];
      select_write[1]  <= write_pointer[head_group + 3'd1];
    end
  end

  // ---- Tile assignment ------------------------------------------------------
  // The i-th lowest waiting window goes to the i-th lowest free tile.
  logic [3:0]        tile_busy;
  logic [3:0]        tile_free;
  logic [2:0]        free_count;
  logic [3:0][1:0]   free_rank;
  logic [13:0][3:0]  window_rank;
  logic [3:0]        window_count;
  logic [13:0]       window_taken;
  logic [3:0]        tile_taken;
  logic [3:0][3:0]   rank_offset;
  logic [3:0][3:0]   tile_offset;
  logic [3:0][5:0]   tile_window_new;
  logic              reader_active;
  logic              pass_tag;

  assign tile_free  = ready_sample & ~tile_busy;
  assign pass_start = select_valid && (settle_count == 2'd0) && (|tile_free) && !reader_active;

  always_comb begin
    free_count = 3'd0;
    for (int k = 0; k < TILES; k++) begin
      free_rank[k] = free_count[1:0];
      free_count   = free_count + 3'(tile_free[k]);
    end
    window_count = 4'd0;
    for (int j = 0; j < PASS_WINDOWS; j++) begin
      window_rank[j]  = window_count;
      window_count    = window_count + 4'(select_windows[j]);
      window_taken[j] = select_windows[j] && (window_rank[j] < 4'(free_count));
    end
    for (int r = 0; r < TILES; r++) begin
      rank_offset[r] = 4'd0;
      for (int j = 0; j < PASS_WINDOWS; j++) begin
        if (select_windows[j] && (window_rank[j] == 4'(r))) begin
          rank_offset[r] = rank_offset[r] | 4'(j);
        end
      end
    end
    for (int k = 0; k < TILES; k++) begin
      tile_taken[k]      = tile_free[k] && (4'(free_rank[k]) < window_count);
      tile_offset[k]     = rank_offset[free_rank[k]];
      tile_window_new[k] = {select_group, 3'b000} + 6'(tile_offset[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      clear_valid  <= 1'b0;
      pass_tag     <= 1'b0;
    end else begin
      clear_valid <= pass_start;
      if (pass_start) begin
        settle_count <= 2'd2;
        pass_tag     <= !pass_tag;
      end else if (age_drop) begin
        settle_count <= 2'd1;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  // Pass fields are clock gated in slices of at most 8 flops.
  logic [30:0] pass_next;
  logic [30:0] pass_fields;

  assign pass_next = {select_silent, select_group, select_slice, window_taken};

  for (genvar b = 0; b < 4; b++) begin : g_pass
    localparam int LOW  = 8 * b;
    localparam int HIGH = (b == 3) ? 30 : 8 * b + 7;

    logic              pass_clk;
    logic [HIGH-LOW:0] pass_bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_start),
      .test_enable (test_enable),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      pass_bits <= pass_next[HIGH:LOW];
    end

    assign pass_fields[HIGH:LOW] = pass_bits;
  end

  assign {clear_silent, clear_group, clear_slice, clear_taken} = pass_fields;

  // ==== Memory reads =========================================================
  // Group g is read to its end before group g+1 starts, so that the slot
  // order of a layer follows the stored records and not the read timing.
  // Port 0 serves group g and port 1 group g+1, one record per cycle in all.
  // A write to the group goes first, so a port advances on its grant.
  // The reader is loaded when the pass starts and its first read goes out in
  // the next cycle. Requests, group and addresses come straight from flops
  // because they cross the die to the SRAM enables.

  logic [1:0][8:0]   reader_pointer;
  logic [1:0][8:0]   reader_end;
  logic [1:0]        reader_first;
  logic [2:0]        reader_group;
  logic [12:0]       reader_base;
  logic              reader_tag;
  logic [1:0]        remaining;
  logic [1:0]        remaining_start;
  logic [1:0]        remaining_step;
  logic              read_side;
  logic              read_taken;
  logic              reader_done;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_address[p]    = reader_pointer[p][7:0];
      remaining_start[p] = select_oldest[p] != select_write[p];
      remaining_step[p]  = (reader_pointer[p] + 9'd1) != reader_end[p];
    end
  end

  assign read_side       = !remaining[0];
  assign read_request[0] = reader_active && remaining[0];
  assign read_request[1] = reader_active && !remaining[0] && remaining[1];
  assign read_group      = reader_group;
  assign read_taken      = |read_grant;
  assign reader_done     = reader_active && (remaining == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      remaining     <= 2'b00;
    end else if (pass_start) begin
      reader_active <= 1'b1;
      remaining     <= remaining_start;
    end else begin
      reader_active <= reader_active && !reader_done;
      for (int p = 0; p < 2; p++) begin
        if (read_grant[p]) begin
          remaining[p] <= remaining_step[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      reader_pointer <= select_oldest;
      reader_end     <= select_write;
      reader_first   <= 2'b11;
      reader_group   <= select_group;
      reader_base    <= select_slice - 13'(SPAN_SLICES);
      reader_tag     <= !pass_tag;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (read_grant[p]) begin
          reader_pointer[p] <= reader_pointer[p] + 9'd1;
          reader_first[p]   <= 1'b0;
        end
      end
    end
  end

  // ---- Read pipeline --------------------------------------------------------
  // Stage 0 is the macro access, stage 1 lines up with the read data register.
  logic [1:0]       stage_record;
  logic [1:0]       stage_end;
  logic [1:0]       stage_side;
  logic [1:0][2:0]  stage_group;
  logic [1:0][8:0]  stage_pointer;
  logic [1:0]       stage_first;
  logic [1:0][12:0] stage_base;
  logic [1:0]       stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_record <= 2'd0;
      stage_end    <= 2'd0;
    end else begin
      stage_record <= {stage_record[0], read_taken};
      stage_end    <= {stage_end[0], reader_done};
    end
  end

  always_ff @(posedge clk) begin
    stage_side[0]    <= read_side;
    stage_group[0]   <= reader_group + 3'(read_side);
    stage_pointer[0] <= reader_pointer[read_side];
    stage_first[0]   <= reader_first[read_side];
    stage_base[0]    <= reader_base;
    stage_tag[0]     <= reader_tag;
    stage_side[1]    <= stage_side[0];
    stage_group[1]   <= stage_group[0];
    stage_pointer[1] <= stage_pointer[0];
    stage_first[1]   <= stage_first[0];
    stage_base[1]    <= stage_base[0];
    stage_tag[1]     <= stage_tag[0];
  end

  // ==== Record decode ========================================================

  logic [21:0]  record;
  logic [12:0]  record_delta;
  logic         record_older;
  logic         record_valid;
  logic [1:0]   record_layer;
  logic [5:0]   record_cell;
  logic [9:0]   record_tile_time;
  logic         record_end;
  logic         record_tag;
  logic         retire_prefix;
  logic         retire_open;

  assign record       = read_data[stage_group[1]][21:0];
  assign record_delta = record[16:4] - stage_base[1];

  // Records of later slices stay in the ring for later passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_end   <= 1'b0;
    end else begin
      record_valid <= stage_record[1] && (record_delta[12:6] == 7'd0);
      record_end   <= stage_end[1];
    end
  end

  always_ff @(posedge clk) begin
    record_tag       <= stage_tag[1];
    record_layer     <= record[21:20];
    record_cell      <= {stage_group[1], record[19:17]};
    record_tile_time <= {record_delta[5:0], record[3:0]};
  end

  // ---- Head-of-ring removal -------------------------------------------------
  // A run of records older than the span at the start of a group's read order
  // is removed by moving the oldest pointer of that group past it.
  assign record_older = record_delta[12];
  assign retire_open  = stage_first[1] || retire_prefix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_prefix <= 1'b0;
      oldest_update <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        oldest_update[p] <= stage_record[1] && (stage_side[1] == 1'(p)) && retire_open && record_older;
      end
      if (stage_record[1]) begin
        retire_prefix <= retire_open && record_older;
      end
    end
  end

  always_ff @(posedge clk) begin
    oldest_update_group <= stage_group[1] - 3'(stage_side[1]);
    for (int p = 0; p < 2; p++) begin
      oldest_update_pointer[p] <= stage_pointer[1] + 9'd1;
    end
  end

  // ==== Record distribution ==================================================

  logic [3:0]           tile_active;
  logic [3:0]           tile_tag;
  logic [3:0][5:0]      tile_window;
  logic [3:0][3:0][3:0] layer_count;
  logic [3:0]           tile_overflow;
  logic [3:0][1:0]      release_count;
  logic [3:0]           tile_match;
  logic [3:0]           tile_end;
  logic [3:0][5:0]      tile_cell_offset;
  logic [3:0][3:0]      tile_count;
  logic [3:0][3:0][3:0] layer_count_next;
  logic [3:0]           overflow_next;

  // Bit 3 of a layer count is set from the ninth record on.
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      tile_end[k]         = record_end && tile_active[k] && (tile_tag[k] == record_tag);
      tile_cell_offset[k] = record_cell - tile_window[k];
      tile_match[k]       = record_valid && tile_active[k] && (tile_tag[k] == record_tag) && (tile_cell_offset[k] < 6'd3);
      tile_count[k]       = layer_count[k][record_layer];
      overflow_next[k]    = tile_overflow[k] || (tile_match[k] && tile_count[k][3]);
      layer_count_next[k] = layer_count[k];
      if (tile_match[k]) begin
        layer_count_next[k][record_layer][2:0] = tile_count[k][2:0] + 3'd1;
        layer_count_next[k][record_layer][3]   = tile_count[k][3] || (tile_count[k][2:0] == 3'd7);
      end
    end
  end

  // ---- Tile state -----------------------------------------------------------
  // A tile stays busy for two cycles after its last load cycle, so that the
  // sampled load_ready reflects the end of that load before it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active   <= 4'd0;
      tile_busy     <= 4'd0;
      release_count <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (pass_start && tile_taken[k]) begin
          tile_active[k] <= 1'b1;
          tile_busy[k]   <= 1'b1;
        end else if (tile_end[k]) begin
          tile_active[k]   <= 1'b0;
          release_count[k] <= 2'd2;
        end else if (release_count[k] != 2'd0) begin
          release_count[k] <= release_count[k] - 2'd1;
          if (release_count[k] == 2'd1) begin
            tile_busy[k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (pass_start && tile_taken[k]) begin
        tile_tag[k]      <= !pass_tag;
        tile_window[k]   <= tile_window_new[k];
        layer_count[k]   <= '0;
        tile_overflow[k] <= 1'b0;
      end else begin
        layer_count[k]   <= layer_count_next[k];
        tile_overflow[k] <= overflow_next[k];
      end
    end
  end

  // ==== Tile load registers ==================================================
  // Entries use write port a. Port b carries only the header fields, which
  // are the same for every tile of a pass, so the pass fields drive all tiles.
  assign load_address_b = '0;
  assign load_data_b    = {TILES{clear_silent, 2'd0, clear_slice}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid  <= 4'd0;
      load_header <= 4'd0;
      load_last   <= 4'd0;
      load_enable <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        load_valid[k]  <= (pass_start && tile_taken[k]) || tile_match[k] || tile_end[k];
        load_header[k] <= pass_start && tile_taken[k];
        load_last[k]   <= tile_end[k];
        load_enable[k] <= {1'b0, tile_match[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (pass_start && tile_taken[k]) begin
        load_address_a[k] <= 5'd0;
        load_data_a[k]    <= {10'd0, tile_window_new[k]};
      end else if (tile_end[k]) begin
        load_address_a[k] <= 5'd0;
        load_data_a[k]    <= {15'd0, tile_overflow[k]};
      end else begin
        load_address_a[k] <= {record_layer, tile_count[k][2:0]};
        load_data_a[k]    <= {1'b1, record_layer, tile_cell_offset[k][1:0], 1'b0, record_tile_time};
      end
    end
  end

endmodule
