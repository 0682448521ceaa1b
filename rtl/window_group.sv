// ============================================================================
// window_group.sv
// Pending state and queue bits of one group's windows
// ============================================================================

module window_group #(
  parameter  int GROUP     = 0,
  // Group 7 holds windows 56 to 61, so it has six windows and eight cells.
  localparam int WINDOWS   = (GROUP == 7) ? 6 : 8,
  localparam int CELLS     = WINDOWS + 2,
  localparam int PASS_BITS = 152
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        slice_close,
  input  logic                        config_load,
  input  logic                        decision_silent,
  input  logic [5:0]                  limit_close,
  input  logic [3:0][CELLS-1:0]       cell_map,
  input  logic                        push_now,
  input  logic [3:0]                  entry_write,
  input  logic [1:0]                  queue_head,
  input  logic                        taken_clear,
  input  logic                        clear_head,
  input  logic [2:0]                  clear_group,
  input  logic [13:0]                 clear_taken,
  input  logic                        age_drop,
  input  logic [8:0]                  own_oldest,
  input  logic [8:0]                  own_write,
  input  logic [8:0]                  next_oldest,
  input  logic [8:0]                  next_write,
  input  logic [5:0][7:0]             next_fields,
  input  logic [PASS_BITS-1:0]        pass_in,
  output logic                        group_due,
  output logic                        group_occupied,
  output logic [5:0][7:0]             own_fields,
  output logic [PASS_BITS-1:0]        pass_out
);

  localparam int QUEUE_DEPTH = 4;

  // ==== Due decision =========================================================

  logic [WINDOWS-1:0][3:0] close_layers;
  logic [WINDOWS-1:0][3:0] pending_layers;
  logic [WINDOWS-1:0][5:0] pending_age;
  logic [WINDOWS-1:0][5:0] new_from;
  logic [WINDOWS-1:0]      pending_silent;
  logic [WINDOWS-1:0]      dispatch_silent;
  logic [WINDOWS-1:0]      silent_next;
  logic [WINDOWS-1:0][3:0] layers_next;
  logic [WINDOWS-1:0][5:0] age_next;
  logic [WINDOWS-1:0][5:0] age_ahead;
  logic [WINDOWS-1:0]      age_over;
  logic [WINDOWS-1:0]      age_reached;
  logic [WINDOWS-1:0]      window_waiting;
  logic [WINDOWS-1:0]      waiting_held;
  logic [WINDOWS-1:0]      window_due;

  // ---- Age test -------------------------------------------------------------
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (pending_layers[w] == 4'd0) begin
        age_next[w] = 6'd1;
      end else if (pending_age[w] == 6'd63) begin
        age_next[w] = 6'd63;
      end else begin
        age_next[w] = pending_age[w] + 6'd1;
      end
      age_ahead[w] = slice_close ? age_next[w] : pending_age[w];
    end
  end

  logic over_clk;

  clock_gate u_over_gate (
    .clk         (clk),
    .enable      (slice_close || config_load),
    .test_enable (test_enable),
    .gated_clk   (over_clk)
  );

  always_ff @(posedge over_clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      age_over[w] <= age_ahead[w] > limit_close;
    end
  end

  // ---- Due windows ----------------------------------------------------------
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      for (int l = 0; l < 4; l++) begin
        close_layers[w][l] = cell_map[l][w] || cell_map[l][w + 1] || cell_map[l][w + 2];
      end
      layers_next[w] = pending_layers[w] | close_layers[w];
      age_reached[w] = (pending_layers[w] != 4'd0) && age_over[w];
      window_due[w]  = !window_waiting[w] && ((layers_next[w] == 4'hF) || age_reached[w]);
      silent_next[w] = (layers_next[w] != 4'd0) && (decision_silent || ((pending_layers[w] != 4'd0) && pending_silent[w]));
    end
  end

  assign group_due = window_due != '0;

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

  // ==== Queue bits ===========================================================
  // The group's bits of the four queue entries, of the taken mask and of the
  // waiting set. A pass clears the windows it took from the head entry, which
  // lie in this group or, for the upper part of a pass, in the group below.

  logic [QUEUE_DEPTH-1:0][WINDOWS-1:0] entry_windows;
  logic [WINDOWS-1:0]                  queue_taken;
  logic [WINDOWS-1:0]                  head_waiting;
  logic [WINDOWS-1:0]                  head_windows;
  logic [WINDOWS-1:0]                  clear_local;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      clear_local[w] = (clear_group == 3'(GROUP)) && clear_taken[w];
      if ((GROUP > 0) && (w < 6)) begin
        clear_local[w] = clear_local[w] || ((clear_group == 3'(GROUP - 1)) && clear_taken[w + 8]);
      end
    end
  end

  assign head_waiting   = entry_windows[queue_head] & ~queue_taken;
  assign head_windows   = clear_head ? (head_waiting & ~clear_local) : head_waiting;
  assign window_waiting = waiting_held & ~(clear_head ? clear_local : '0);

  assign group_occupied = head_windows != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_held <= '0;
    end else begin
      waiting_held <= (window_waiting & ~(age_drop ? head_windows : '0)) | (push_now ? window_due : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (taken_clear) begin
      queue_taken <= '0;
    end else if (clear_head) begin
      queue_taken <= queue_taken | clear_local;
    end
  end

  // The free slot after the tail is written in every decision cycle, so that
  // the gate enables do not wait for the due windows.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_windows[i] <= window_due;
    end
  end

  // ==== Pass selection =======================================================
  // A pass of head group h takes the eight windows of h and the lowest six of
  // h + 1, each as {waiting, silent, new_from}, with the ring pointers of both
  // groups. The lowest group with a waiting window of the head entry is the
  // head group. The choice is made along two chains that end at the middle
  // of the band: groups 0 to 3 pass on the first waiting group from the west,
  // and groups 7 to 4 the last one found from the east, so that the lower
  // group always wins and no select returns from the middle.
  logic [7:0][7:0]      low_fields;
  logic [PASS_BITS-1:0] own_pass;
  logic                 group_waiting;

  always_comb begin
    low_fields = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      low_fields[w] = {head_waiting[w], dispatch_silent[w], new_from[w]};
    end
    for (int w = 0; w < 6; w++) begin
      own_fields[w] = low_fields[w];
    end
  end

  assign group_waiting = head_waiting != '0;
  assign own_pass      = {1'b1, 3'(GROUP), next_oldest, own_oldest, next_write, own_write, next_fields, low_fields};

  if (GROUP < 4) begin : g_from_west
    assign pass_out = (!pass_in[PASS_BITS-1] && group_waiting) ? own_pass : pass_in;
  end else begin : g_from_east
    assign pass_out = group_waiting ? own_pass : pass_in;
  end

endmodule
