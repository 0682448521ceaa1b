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
  input  logic [3:0][63:0]      slice_map,
  input  logic                  config_load,
  input  logic [15:0]           config_cell_time,
  output logic                  open_valid,
  output logic [12:0]           open_slice,
  output logic                  slice_close,
  output logic [12:0]           close_slice,
  input  logic [7:0][8:0]       write_pointer,
  input  logic [7:0][8:0]       oldest_pointer,
  input  logic [7:0][8:0]       start_pointer,
  output logic [1:0]            read_request,
  output logic [2:0]            read_group,
  output logic [1:0][7:0]       read_address,
  input  logic [1:0]            read_grant,
  input  logic [7:0][31:0]      read_data,
  output logic [1:0]            oldest_update,
  output logic [2:0]            oldest_update_group,
  output logic [1:0][8:0]       oldest_update_pointer,
  output logic                  dispatch_idle,
  output logic [12:0]           threshold_base,
  input  logic [7:0]            group_emptied,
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

  // ---- Removal threshold ----------------------------------------------------
  // The threshold slice of a cycle is the closing slice of the cycle before
  // in a decision cycle and the open slice of the cycle before otherwise,
  // which is the open slice two cycles back, or the first slice as it is set.
  // It lags a cycle behind the queue, like the idle signal below, so that an
  // entry pushed in the cycle before an idle cycle is never younger than it.
  // The start of its span is registered twice, so that the ring groups judge
  // a run's slice with one subtraction from a register.
  logic [12:0] threshold_early;
  logic [12:0] threshold_slice_early;
  logic [12:0] threshold_slice;

  always_ff @(posedge clk) begin
    if (first_stage_valid) begin
      threshold_early       <= first_slice - 13'(SPAN_SLICES + 1);
      threshold_slice_early <= first_slice - 13'd1;
    end else begin
      threshold_early       <= open_slice - 13'(SPAN_SLICES);
      threshold_slice_early <= open_slice;
    end
    threshold_base  <= threshold_early;
    threshold_slice <= threshold_slice_early;
  end

  // ==== Pending windows ======================================================
  // A close is decided in the cycle after it, while slice_close and
  // close_slice hold it. Every input of the due decision then comes from a
  // flop: the slice maps, the pending state, the queue state and the silent
  // flag and limit taken in the close cycle.

  logic [7:0]        limit_applied;
  logic [7:0]        limit_high;
  logic [5:0]        limit_close;
  logic              decision_silent;
  logic [61:0][3:0]  close_layers;
  logic [61:0][3:0]  pending_layers;
  logic [61:0][5:0]  pending_age;
  logic [61:0][5:0]  new_from;
  logic [61:0]       pending_silent;
  logic [61:0]       dispatch_silent;
  logic [61:0]       silent_next;
  logic [61:0][3:0]  layers_next;
  logic [61:0][5:0]  age_next;
  logic [61:0]       age_above;
  logic [61:0]       age_equal;
  logic [61:0]       age_over_next;
  logic              limit_zero;
  logic [61:0]       age_over;
  logic [61:0]       age_reached;
  logic [61:0]       window_waiting;
  logic [61:0]       waiting_held;
  logic [61:0]       window_due;
  logic [61:0][3:0][5:0] newest_left;
  logic [61:0][3:0]  layer_recent;
  logic [5:0]        recent_limit;

  // ---- Deferral limit -------------------------------------------------------
  // K = min(62, ct[15:8] + 1), so S - F_w >= K is the same as an age above
  // ct[15:8] or of 62 and more. The cell time applied in this cycle is
  // bypassed, because a close can follow the close that applied it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_applied <= 8'hFF;
    end else if (config_load) begin
      limit_applied <= config_cell_time[15:8];
    end
  end

  assign limit_high = config_load ? config_cell_time[15:8] : limit_applied;

  // An age above min(61, ct[15:8]) covers the age of 62 and more.
  assign limit_close = (limit_high >= 8'd61) ? 6'd61 : limit_high[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_silent <= 1'b0;
    end else begin
      decision_silent <= close_silent;
    end
  end

  // ---- Age test -------------------------------------------------------------
  // The age test of a decision is made in the close cycle, on the age that the
  // decision will see and the limit in force, and is held in age_over. Only a
  // decision or a new cell time changes either, so the flops open for those.
  // In a decision cycle the age moves on to age_next, which is above the
  // limit exactly when the stored age reaches it, since the limit is at most
  // 61. A window without layers restarts at age 1. So the stored age is
  // compared in place, and no incremented age enters the test.
  assign limit_zero = limit_close == 6'd0;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (pending_layers[w] == 4'd0) begin
        age_next[w] = 6'd1;
      end else if (pending_age[w] == 6'd63) begin
        age_next[w] = 6'd63;
      end else begin
        age_next[w] = pending_age[w] + 6'd1;
      end
      age_above[w] = pending_age[w] > limit_close;
      age_equal[w] = pending_age[w] == limit_close;
      if (slice_close && (pending_layers[w] == 4'd0)) begin
        age_over_next[w] = limit_zero;
      end else begin
        age_over_next[w] = age_above[w] || (slice_close && age_equal[w]);
      end
    end
  end

  for (genvar b = 0; b < (WINDOWS + 7) / 8; b++) begin : g_age_over
    localparam int LOW  = 8 * b;
    localparam int HIGH = (8 * b + 7 < WINDOWS) ? 8 * b + 7 : WINDOWS - 1;

    logic over_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_close || config_load),
      .test_enable (test_enable),
      .gated_clk   (over_clk)
    );

    always_ff @(posedge over_clk) begin
      for (int w = LOW; w <= HIGH; w++) begin
        age_over[w] <= age_over_next[w];
      end
    end
  end

  // ---- Newest hits ----------------------------------------------------------
  // A hit keeps its layer recent for the K of its own close. Each window and
  // layer loads that K at a hit and counts it down at every decision, and the
  // layer is recent at a decision while the count before it is not zero. The
  // test is made ahead, at the decision before, and held in layer_recent.
  // K is taken in the close cycle, so that a configuration applied in the
  // decision cycle counts from the next close.
  always_ff @(posedge clk) begin
    if (close_now) begin
      recent_limit <= limit_close + 6'd1;
    end
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_newest
    for (genvar l = 0; l < 4; l++) begin : g_layer
      logic newest_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_close),
        .test_enable (test_enable),
        .gated_clk   (newest_clk)
      );

      always_ff @(posedge newest_clk or negedge rst_n) begin
        if (!rst_n) begin
          newest_left[w][l]  <= 6'd0;
          layer_recent[w][l] <= 1'b0;
        end else begin
          layer_recent[w][l] <= close_layers[w][l] || (newest_left[w][l][5:1] != 5'd0);
          if (close_layers[w][l]) begin
            newest_left[w][l] <= recent_limit;
          end else if (newest_left[w][l] != 6'd0) begin
            newest_left[w][l] <= newest_left[w][l] - 6'd1;
          end
        end
      end
    end
  end

  // ---- Due decision ---------------------------------------------------------
  // A window is also due when every layer holds a hit of the last K slices,
  // pending or already dispatched. With all four layers pending that holds
  // as well, so one AND covers both.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      for (int l = 0; l < 4; l++) begin
        close_layers[w][l] = slice_map[l][w] || slice_map[l][w + 1] || slice_map[l][w + 2];
      end
      layers_next[w] = pending_layers[w] | close_layers[w];
      age_reached[w] = (pending_layers[w] != 4'd0) && age_over[w];
      window_due[w]  = !window_waiting[w] && (((layers_next[w] != 4'd0) && ((layers_next[w] | layer_recent[w]) == 4'hF)) || age_reached[w]);
      silent_next[w] = (layers_next[w] != 4'd0) && (decision_silent || ((pending_layers[w] != 4'd0) && pending_silent[w]));
    end
  end

  // ---- Pending state --------------------------------------------------------
  // Registers open in a decision cycle only, in clock gated slices of at most
  // 8 flops. A due window starts from an empty layer set. The age and silent
  // bit of an empty set are never read, so they need no clear.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic age_clk;
    logic new_from_clk;

    clock_gate u_age_gate (
      .clk         (clk),
      .enable      (slice_close),
      .test_enable (test_enable),
      .gated_clk   (age_clk)
    );

    clock_gate u_new_from_gate (
      .clk         (clk),
      .enable      (slice_close && window_due[w]),
      .test_enable (test_enable),
      .gated_clk   (new_from_clk)
    );

    always_ff @(posedge age_clk) begin
      pending_age[w]    <= age_next[w];
      pending_silent[w] <= silent_next[w];
    end

    // new_from = 63 - min(63, S - F_w)
    always_ff @(posedge new_from_clk) begin
      new_from[w]        <= ~(pending_layers[w] == 4'd0 ? 6'd0 : pending_age[w]);
      dispatch_silent[w] <= silent_next[w];
    end
  end

  for (genvar pair = 0; pair < WINDOWS / 2; pair++) begin : g_layers
    logic layers_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_close),
      .test_enable (test_enable),
      .gated_clk   (layers_clk)
    );

    always_ff @(posedge layers_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_layers[2 * pair]     <= 4'd0;
        pending_layers[2 * pair + 1] <= 4'd0;
      end else begin
        pending_layers[2 * pair]     <= window_due[2 * pair] ? 4'd0 : layers_next[2 * pair];
        pending_layers[2 * pair + 1] <= window_due[2 * pair + 1] ? 4'd0 : layers_next[2 * pair + 1];
      end
    end
  end

  // ==== Window queue =========================================================
  // The queue is a ring of four entries, each holding the slice of its
  // decision. A window waits from the push of its entry until a pass takes
  // it or the entry is dropped for age, and only a window that does not wait
  // can be due, so it waits in one entry at a time. Each window therefore
  // keeps the slot of its entry, and the windows of the head are the waiting
  // ones with the head's slot. The waiting set is a register of its own,
  // which a push sets and a pass or an age drop clears.

  localparam int SLICE_BITS   = 13;
  localparam int SLICE_PARTS  = (SLICE_BITS + 7) / 8;

  logic [3:0][12:0]            entry_slice;
  logic [12:0]                 push_slice;
  logic [61:0][1:0]            window_slot;
  logic [1:0]                  queue_head;
  logic [2:0]                  queue_count;
  logic                        head_valid;
  logic [12:0]                 head_slice;
  logic [61:0]                 head_waiting;
  logic                        clear_valid;
  logic [2:0]                  clear_group;
  logic [1:0]                  clear_slot;
  logic [13:0]                 clear_taken;
  logic [61:0]                 clear_wide;
  logic                        clear_head;
  logic [61:0]                 head_windows;
  logic [3:0][12:0]            entry_age;
  logic [3:0]                  entry_expired;
  logic [3:0]                  entry_write;
  logic                        head_expired;
  logic                        head_empty;
  logic                        age_drop;
  logic                        pass_start;
  logic                        queue_pop;
  logic                        push_fits;
  logic [1:0]                  push_slot;
  (* keep *) logic [7:0]       group_due;
  (* keep *) logic             any_due;
  (* keep *) logic [2:0]       count_hold;
  (* keep *) logic [2:0]       count_decided;
  logic [61:0]                 waiting_set;
  logic [61:0]                 waiting_drop;

  assign head_valid   = queue_count != 3'd0;
  assign head_slice   = entry_slice[queue_head];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      head_waiting[w] = waiting_held[w] && (window_slot[w] == queue_head);
    end
  end

  assign clear_wide   = 62'(clear_taken) << {clear_group, 3'b000};
  assign clear_head   = clear_valid && (clear_slot == queue_head);
  assign head_windows = clear_head ? (head_waiting & ~clear_wide) : head_waiting;

  assign head_expired = entry_expired[queue_head];
  assign head_empty   = head_windows == 62'd0;
  // An age drop that meets a pass start waits for the next close, so that no
  // window of a slice counted as dropped is loaded.
  assign age_drop     = slice_close && head_valid && head_expired && !head_empty && !pass_start;
  assign queue_pop    = head_valid && (head_empty || age_drop);

  // The wide OR is kept in two stages of eight so that it maps as a tree.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_due[g] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (8 * g + j < WINDOWS) begin
          group_due[g] = group_due[g] || window_due[8 * g + j];
        end
      end
    end
  end

  assign any_due      = group_due != 8'd0;

  // The pop arrives late, so it enters the fit as the last gate. A push
  // always fits when the head pops, because the count never exceeds the depth.
  assign push_fits    = queue_pop || (queue_count != 3'(QUEUE_DEPTH));
  assign push_slot    = queue_head + queue_count[1:0];

  // The open slice is one past the decided slice throughout the decision
  // cycle. Taking the slice from it leaves close_slice at the two bits that
  // the feeder uses.
  assign push_slice   = open_slice - 13'd1;

  // ---- Entry age ------------------------------------------------------------
  // The age of every entry is tested in the close cycle against the closing
  // slice. An entry written in that cycle is one slice old at the decision.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_age[i] = open_slice - entry_slice[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_expired <= 4'd0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_expired[i] <= !entry_write[i] && !entry_age[i][12] && (entry_age[i] >= 13'(QUEUE_AGE));
      end
    end
  end

  // ---- Count and drop -------------------------------------------------------
  // Whether any window is due is the latest signal of the decision, so it
  // selects between counts that are formed without it. The nets are kept
  // through synthesis to hold that order.
  assign count_hold    = queue_count - 3'(queue_pop);
  assign count_decided = (slice_close && push_fits) ? count_hold + 3'd1 : count_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_count <= 3'd0;
      queue_drop  <= 1'b0;
    end else begin
      queue_drop  <= age_drop || (slice_close && !push_fits && any_due);
      queue_count <= any_due ? count_decided : count_hold;
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  // ---- Waiting windows ------------------------------------------------------
  // The windows that a pass took leave the waiting set in the cycle after its
  // start, as they leave the head. An age drop frees the waiting windows of
  // the head. The due windows of a decision are set whenever they fit, which
  // needs no test for an empty set.
  assign window_waiting = waiting_held & ~(clear_head ? clear_wide : 62'd0);
  assign waiting_set    = (slice_close && push_fits) ? window_due : 62'd0;
  assign waiting_drop   = age_drop ? head_windows : 62'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_held <= 62'd0;
    end else begin
      waiting_held <= (window_waiting & ~waiting_drop) | waiting_set;
    end
  end

  // Entries are clock gated in slices of at most 8 flops. The free slot
  // after the tail is written in every decision cycle, so that the gate
  // enables do not wait for the due windows. Only a push counts the entry in.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign entry_write[i] = slice_close && push_fits && (push_slot == 2'(i));

    for (genvar b = 0; b < SLICE_PARTS; b++) begin : g_slice
      localparam int LOW  = 8 * b;
      localparam int HIGH = (8 * b + 7 < SLICE_BITS) ? 8 * b + 7 : SLICE_BITS - 1;

      logic                slice_clk;
      logic [HIGH-LOW:0]   slice_bits;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[i]),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_bits <= push_slice[HIGH:LOW];
      end

      assign entry_slice[i][HIGH:LOW] = slice_bits;
    end
  end

  // Every due window takes the push slot. One that finds the queue full is
  // not waiting, so its slot is never read.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_close && window_due[w]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      window_slot[w] <= push_slot;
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
  logic [1:0][8:0]   select_start;
  logic [1:0][8:0]   select_write;
  logic [1:0]        select_slot;
  logic [13:0][5:0]  pass_new_from;
  logic [13:0]       pass_silent;
  logic [71:0][5:0]  new_from_padded;
  logic [71:0]       silent_padded;
  logic [1:0]        settle_count;
  logic              select_next;
  logic [QUEUE_DEPTH-1:0] entry_at_threshold;
  logic              head_at_threshold;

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

  assign head_padded     = {10'd0, head_waiting};
  assign new_from_padded = {60'd0, new_from};
  assign silent_padded   = {10'd0, dispatch_silent};

  assign select_next = head_valid && (|group_waiting);

  // ---- Start pointers -------------------------------------------------------
  // The groups offer start pointers behind their head runs that lie before
  // the span of the threshold slice. They are taken only for an entry of
  // that slice, so each queue entry is compared with it from registers.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_at_threshold[i] = entry_slice[i] == threshold_slice;
    end
  end

  assign head_at_threshold = entry_at_threshold[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_next;
    end
  end

  // The new_from and silent bits of the pass are read through the selected
  // group in the cycle of the pass start. A selected window is waiting, so
  // it is not due in the selection cycle and its bits hold. A window that
  // stops waiting in that cycle leaves with a pass or an age drop, and the
  // settle count then keeps the next cycle from starting a pass.
  always_comb begin
    for (int j = 0; j < PASS_WINDOWS; j++) begin
      pass_new_from[j] = new_from_padded[{1'b0, select_group, 3'b000} + 7'(j)];
      pass_silent[j]   = silent_padded[{1'b0, select_group, 3'b000} + 7'(j)];
    end
  end

  // Group 7 has no upper neighbour, so its second port gets an empty range.
  always_ff @(posedge clk) begin
    select_group     <= head_group;
    select_windows   <= head_padded[{1'b0, head_group, 3'b000} +: PASS_WINDOWS];
    select_slice     <= head_slice;
    select_slot      <= queue_head;
    select_start[0]  <= head_at_threshold ? start_pointer[head_group] : oldest_pointer[head_group];
    select_write[0]  <= write_pointer[head_group];
    if (head_group == 3'd7) begin
      select_start[1]  <= 9'd0;
      select_write[1]  <= 9'd0;
    end else begin
      select_start[1]  <= head_at_threshold ? start_pointer[head_group + 3'd1] : oldest_pointer[head_group + 3'd1];
      select_write[1]  <= write_pointer[head_group + 3'd1];
    end
  end

  // ---- Tile assignment ------------------------------------------------------
  // The i-th lowest waiting window goes to the i-th lowest free tile.
  // Window ranks are counted as thermometer codes that saturate at the
  // number of tiles, since no rank above it is ever compared. Bit r is set
  // when at least r + 1 windows are counted. A prefix tree over the pass
  // keeps the count four levels deep, where a running sum was a chain of
  // fourteen adders on the worst setup path (top-signoff-6).
  logic [3:0]        tile_busy;
  logic [3:0]        tile_free;
  logic [2:0]        free_count;
  logic [3:0]        free_level;
  logic [3:0][1:0]   free_rank;
  logic [13:0][3:0]  prefix_level;
  logic [13:0][3:0]  rank_level;
  logic [3:0]        count_level;
  logic [13:0]       window_taken;
  logic [3:0]        tile_taken;
  logic [3:0][3:0]   rank_offset;
  logic [3:0][3:0]   tile_offset;
  logic [3:0][5:0]   tile_window_new;
  logic [3:0][5:0]   tile_new_from;
  logic [3:0]        tile_silent;
  logic              reader_active;
  logic              pass_tag;

  function automatic logic [3:0] count_sum(input logic [3:0] low, input logic [3:0] high);
    logic [3:0] sum;
    for (int r = 0; r < 4; r++) begin
      sum[r] = low[r] | high[r];
      for (int i = 0; i < r; i++) begin
        sum[r] = sum[r] | (low[i] & high[r - 1 - i]);
      end
    end
    return sum;
  endfunction

  assign tile_free  = ready_sample & ~tile_busy;
  assign pass_start = select_valid && (settle_count == 2'd0) && (|tile_free) && !reader_active;

  always_comb begin
    free_count = 3'd0;
    for (int k = 0; k < TILES; k++) begin
      free_rank[k] = free_count[1:0];
      free_count   = free_count + 3'(tile_free[k]);
    end
    for (int r = 0; r < TILES; r++) begin
      free_level[r] = free_count > 3'(r);
    end

    // Prefix counts
    for (int j = 0; j < PASS_WINDOWS; j++) begin
      prefix_level[j] = {3'b000, select_windows[j]};
    end
    for (int step = 1; step < PASS_WINDOWS; step = 2 * step) begin
      for (int j = PASS_WINDOWS - 1; j >= step; j--) begin
        prefix_level[j] = count_sum(prefix_level[j - step], prefix_level[j]);
      end
    end
    rank_level[0] = 4'd0;
    for (int j = 1; j < PASS_WINDOWS; j++) begin
      rank_level[j] = prefix_level[j - 1];
    end
    count_level = prefix_level[PASS_WINDOWS - 1];

    // Windows taken and their offsets
    for (int j = 0; j < PASS_WINDOWS; j++) begin
      window_taken[j] = select_windows[j] && (|(free_level & ~rank_level[j]));
    end
    for (int r = 0; r < TILES; r++) begin
      rank_offset[r] = 4'd0;
      for (int j = 0; j < PASS_WINDOWS; j++) begin
        if (select_windows[j] && (rank_level[j] == 4'((1 << r) - 1))) begin
          rank_offset[r] = rank_offset[r] | 4'(j);
        end
      end
    end
    for (int k = 0; k < TILES; k++) begin
      tile_taken[k]      = tile_free[k] && count_level[free_rank[k]];
      tile_offset[k]     = rank_offset[free_rank[k]];
      tile_window_new[k] = {select_group, 3'b000} + 6'(tile_offset[k]);
      tile_new_from[k]   = pass_new_from[tile_offset[k]];
      tile_silent[k]     = pass_silent[tile_offset[k]];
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
  logic [18:0] pass_next;
  logic [18:0] pass_fields;

  assign pass_next = {select_slot, select_group, window_taken};

  for (genvar b = 0; b < 3; b++) begin : g_pass
    localparam int LOW  = 8 * b;
    localparam int HIGH = (b == 2) ? 18 : 8 * b + 7;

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

  assign {clear_slot, clear_group, clear_taken} = pass_fields;

  // ==== Memory reads =========================================================
  // Groups g and g+1 are read in lock step on ports 0 and 1, the k-th word of
  // each forming pair k. A write to a group goes first, so a pair advances
  // only when every port that still has words is granted, and a granted read
  // whose partner waits is simply made again. The reader is loaded when the
  // pass starts and its first reads go out in the next cycle. Requests, group
  // and addresses come straight from flops because they cross the die to the
  // SRAM enables. The reader ends with its last pair, so that the next pass
  // can start in the following cycle, and the end marker takes one more stage
  // to stay behind the last records. A side whose group was emptied in the
  // cycle before reads no further word, both in a running pass and in one
  // that starts now from a selection with the old pointers.

  logic [1:0][8:0]   reader_pointer;
  logic [1:0][8:0]   reader_end;
  logic [1:0]        reader_first;
  logic [2:0]        reader_group;
  logic [12:0]       reader_base;
  logic              reader_tag;
  logic [1:0]        remaining;
  logic [1:0]        remaining_start;
  logic [1:0]        remaining_step;
  logic [1:0]        remaining_left;
  logic [1:0]        start_emptied;
  logic [1:0]        reader_emptied;
  logic              read_taken;
  logic              read_last;
  logic              reader_done;
  logic              reader_active_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      start_emptied[p]   = group_emptied[select_group + 3'(p)];
      reader_emptied[p]  = group_emptied[reader_group + 3'(p)];
      read_address[p]    = reader_pointer[p][7:0];
      remaining_start[p] = (select_start[p] != select_write[p]) && !start_emptied[p];
      remaining_left[p]  = remaining[p] && !reader_emptied[p];
      remaining_step[p]  = (reader_pointer[p] + 9'd1) != reader_end[p];
      read_request[p]    = reader_active && remaining[p];
    end
  end

  assign read_group         = reader_group;
  assign read_taken         = reader_active && (remaining_left != 2'b00) && (read_grant | ~remaining_left) == 2'b11;
  assign read_last          = reader_active && ((remaining_left & (read_taken ? remaining_step : 2'b11)) == 2'b00);
  assign reader_done        = pass_start ? (remaining_start == 2'b00) : read_last;
  assign reader_active_next = pass_start ? (remaining_start != 2'b00) : (reader_active && !read_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      remaining     <= 2'b00;
    end else begin
      reader_active <= reader_active_next;
      if (pass_start) begin
        remaining <= remaining_start;
      end else begin
        remaining <= remaining_left & (read_taken ? remaining_step : 2'b11);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      reader_pointer <= select_start;
      reader_end     <= select_write;
      reader_first   <= 2'b11;
      reader_group   <= select_group;
      reader_base    <= select_slice - 13'(SPAN_SLICES);
      reader_tag     <= !pass_tag;
    end else if (read_taken) begin
      for (int p = 0; p < 2; p++) begin
        if (remaining_left[p]) begin
          reader_pointer[p] <= reader_pointer[p] + 9'd1;
          reader_first[p]   <= 1'b0;
        end
      end
    end
  end

  // ---- Read pipeline --------------------------------------------------------
  // Stage 0 is the macro access, stage 1 lines up with the read data register.
  logic [1:0][1:0]       stage_read;
  logic [2:0]            stage_end;
  logic [1:0][2:0]       stage_group;
  logic [1:0][7:0]       stage_select;
  logic [1:0][1:0][8:0]  stage_pointer;
  logic [1:0][1:0]       stage_first;
  logic [1:0][12:0]      stage_base;
  logic [1:0]            stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= '0;
      stage_end  <= 3'd0;
    end else begin
      stage_read <= {stage_read[0], read_taken ? remaining_left : 2'b00};
      stage_end  <= {stage_end[1:0], reader_done};
    end
  end

  always_ff @(posedge clk) begin
    stage_group[0]   <= reader_group;
    stage_pointer[0] <= reader_pointer;
    stage_first[0]   <= reader_first;
    stage_base[0]    <= reader_base;
    stage_tag[0]     <= reader_tag;
    stage_group[1]   <= stage_group[0];
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 8; g++) begin
        stage_select[p][g] <= (stage_group[0] + 3'(p)) == 3'(g);
      end
    end
    stage_pointer[1] <= stage_pointer[0];
    stage_first[1]   <= stage_first[0];
    stage_base[1]    <= stage_base[0];
    stage_tag[1]     <= stage_tag[0];
  end

  // ---- Dispatcher idle ------------------------------------------------------
  // The dispatcher is idle in a cycle when, in the cycle before, the queue
  // was empty, no selection was held, no reader ran and no pass read had been
  // made in the three cycles before that. No pass can then read or start in
  // the idle cycle, and no pass update of an oldest pointer can meet a
  // removal. The signal is registered from registers alone: formed from the
  // next state it loaded the due decision, and formed without a register the
  // queue count launched paths across the column that left no room for the
  // capture delay of the due loop.
  logic read_third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_third    <= 1'b0;
      dispatch_idle <= 1'b1;
    end else begin
      read_third    <= stage_read[1] != 2'b00;
      dispatch_idle <= (queue_count == 3'd0) && !select_valid && !reader_active && (stage_read == '0) && !read_third;
    end
  end

  // ==== Record decode ========================================================
  // Side 0 holds the record of group g and side 1 that of group g+1.

  logic [1:0][21:0]  record;
  logic [1:0][2:0]   record_group;
  logic [1:0][12:0]  record_delta;
  logic [1:0]        record_older;
  logic [1:0]        record_valid;
  logic [1:0][1:0]   record_layer;
  logic [1:0][5:0]   record_cell;
  logic [1:0][9:0]   record_tile_time;
  logic              record_end;
  logic              record_tag;
  logic [1:0]        retire_prefix;
  logic [1:0]        retire_open;

  // The read data registers sit beside their SRAMs along the whole row, so
  // the group select is decoded a stage early and the data are merged by an
  // AND-OR across the row, with no decode on the long wires.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_group[p] = stage_group[1] + 3'(p);
      record[p]       = 22'd0;
      for (int g = 0; g < 8; g++) begin
        record[p] = record[p] | (read_data[g][21:0] & {22{stage_select[p][g]}});
      end
      record_delta[p] = record[p][16:4] - stage_base[1];
      record_older[p] = record_delta[p][12];
      retire_open[p]  = stage_first[1][p] || retire_prefix[p];
    end
  end

  // Records of later slices stay in the ring for later passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 2'd0;
      record_end   <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        record_valid[p] <= stage_read[1][p] && (record_delta[p][12:6] == 7'd0);
      end
      record_end <= stage_end[2];
    end
  end

  always_ff @(posedge clk) begin
    record_tag <= stage_tag[1];
    for (int p = 0; p < 2; p++) begin
      record_layer[p]     <= record[p][21:20];
      record_cell[p]      <= {record_group[p], record[p][19:17]};
      record_tile_time[p] <= {record_delta[p][5:0], record[p][3:0]};
    end
  end

  // ---- Head-of-ring removal -------------------------------------------------
  // A run of records older than the span at the start of a group's read order
  // is removed by moving the oldest pointer of that group past it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_prefix <= 2'd0;
      oldest_update <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        oldest_update[p] <= stage_read[1][p] && retire_open[p] && record_older[p];
        if (stage_read[1][p]) begin
          retire_prefix[p] <= retire_open[p] && record_older[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    oldest_update_group <= stage_group[1];
    for (int p = 0; p < 2; p++) begin
      oldest_update_pointer[p] <= stage_pointer[1][p] + 9'd1;
    end
  end

  // ==== Record distribution ==================================================
  // The record of side 0 is counted before that of side 1, so two records of
  // one layer take consecutive slots.

  logic [3:0]                tile_active;
  logic [3:0]                tile_tag;
  logic [3:0][5:0]           tile_window;
  logic [3:0][3:0][3:0]      layer_count;
  logic [3:0]                tile_overflow;
  logic [3:0][1:0]           release_count;
  logic [3:0][1:0]           tile_match;
  logic [3:0]                tile_end;
  logic [3:0][1:0][5:0]      tile_cell_offset;
  logic [3:0][1:0][3:0]      tile_count;
  logic [3:0][3:0][3:0]      layer_count_next;
  logic [3:0]                overflow_next;

  // Bit 3 of a count is set from the ninth record on.
  function automatic logic [3:0] count_step(input logic [3:0] count);
    return {count[3] || (count[2:0] == 3'd7), count[2:0] + 3'd1};
  endfunction

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      tile_end[k] = record_end && tile_active[k] && (tile_tag[k] == record_tag);
      for (int p = 0; p < 2; p++) begin
        tile_cell_offset[k][p] = record_cell[p] - tile_window[k];
        tile_match[k][p]       = record_valid[p] && tile_active[k] && (tile_tag[k] == record_tag) && (tile_cell_offset[k][p] < 6'd3);
      end
      tile_count[k][0] = layer_count[k][record_layer[0]];
      tile_count[k][1] = layer_count[k][record_layer[1]];
      if (tile_match[k][0] && (record_layer[0] == record_layer[1])) begin
        tile_count[k][1] = count_step(tile_count[k][0]);
      end
      overflow_next[k]    = tile_overflow[k] || (tile_match[k][0] && tile_count[k][0][3]) || (tile_match[k][1] && tile_count[k][1][3]);
      layer_count_next[k] = layer_count[k];
      if (tile_match[k][0]) begin
        layer_count_next[k][record_layer[0]] = count_step(tile_count[k][0]);
      end
      if (tile_match[k][1]) begin
        layer_count_next[k][record_layer[1]] = count_step(tile_count[k][1]);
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid  <= 4'd0;
      load_header <= 4'd0;
      load_last   <= 4'd0;
      load_enable <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        load_valid[k]  <= (pass_start && tile_taken[k]) || (|tile_match[k]) || tile_end[k];
        load_header[k] <= pass_start && tile_taken[k];
        load_last[k]   <= tile_end[k];
        load_enable[k] <= tile_match[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (pass_start && tile_taken[k]) begin
        load_address_a[k] <= 5'd0;
        load_address_b[k] <= 5'd0;
        load_data_a[k]    <= {4'd0, tile_new_from[k], tile_window_new[k]};
        load_data_b[k]    <= {tile_silent[k], 2'd0, select_slice};
      end else if (tile_end[k]) begin
        load_address_a[k] <= 5'd0;
        load_address_b[k] <= 5'd0;
        load_data_a[k]    <= {15'd0, tile_overflow[k]};
        load_data_b[k]    <= 16'd0;
      end else begin
        load_address_a[k] <= {record_layer[0], tile_count[k][0][2:0]};
        load_address_b[k] <= {record_layer[1], tile_count[k][1][2:0]};
        load_data_a[k]    <= {1'b1, record_layer[0], tile_cell_offset[k][0][1:0], 1'b0, record_tile_time[0]};
        load_data_b[k]    <= {1'b1, record_layer[1], tile_cell_offset[k][1][1:0], 1'b0, record_tile_time[1]};
      end
    end
  end

endmodule
