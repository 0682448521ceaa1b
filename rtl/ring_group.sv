// ============================================================================
// ring_group.sv
// Ring writes, pointers and hit maps of one group
// ============================================================================

module ring_group #(
  parameter int GROUP = 0,
  parameter int RUNS  = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       head_eligible,
  input  logic [3:0][5:0]  head_cell,
  input  logic [3:0][16:0] head_time,
  input  logic [2:0]       open_slice_low,
  input  logic [1:0]       open_previous,
  input  logic             slice_close,
  input  logic [1:0]       close_slice_low,
  input  logic [1:0]       oldest_update,
  input  logic [2:0]       oldest_update_group,
  input  logic [1:0][8:0]  oldest_update_pointer,
  input  logic [1:0]       read_request,
  input  logic [2:0]       read_group,
  input  logic [1:0][7:0]  read_address,
  input  logic             dispatch_idle,
  input  logic [12:0]      threshold_base,
  input  logic [12:0]      read_slice,
  output logic             ring_full,
  output logic             stage_valid,
  output logic [8:0]       write_pointer,
  output logic [8:0]       oldest_pointer,
  output logic             memory_enable,
  output logic             memory_write,
  output logic [7:0]       memory_address,
  output logic [31:0]      memory_data,
  output logic             group_emptied,
  output logic [8:0]       start_pointer,
  output logic [3:0][7:0]  slice_map
);

  localparam int LINKS      = 4;
  localparam int MAP_SLICES = 4;
  localparam int RETENTION  = 128;
  localparam int AGE_LIMIT  = RETENTION + 8;

  logic [3:0]       head_match;
  logic             group_write;
  logic [1:0]       group_link;
  logic [3:0]       stage_clk;
  logic [7:0]       address_byte;
  logic [7:0]       low_byte;
  logic [7:0]       high_byte;
  logic [5:0]       field_bits;
  logic [7:0]       stage_address;
  logic [1:0]       stage_layer;
  logic [2:0]       stage_cell;
  logic [16:0]      stage_time;
  logic [2:0]       write_delta;
  logic [7:0]       ring_age;
  logic             age_at_limit;
  logic             age_reaching;
  logic             ring_expired;
  logic             ring_emptying;
  logic [8:0]       empty_pointer;
  logic [1:0][2:0]  port_group;
  logic [1:0][2:0]  update_group;
  logic [1:0]       update_addressed;
  logic [8:0]       update_pointer;
  logic             update_above;
  logic             update_below;
  logic             fill_wrapped;
  logic             update_in_range;
  logic [8:0]       oldest_next;
  logic             removal_read;
  logic [8:0]       sweep_pointer;
  logic             sweep_stop;
  logic             threshold_moved;
  logic [1:0]       sweep_valid;
  logic [1:0][8:0]  sweep_address;
  logic             removal_older;
  logic             removal_counts;
  logic             removal_retire;
  logic             removal_halt;
  logic [8:0]       frontier;
  logic [8:0]       frontier_next;
  logic             run_pop;
  logic [RUNS-1:0]        run_valid;
  logic [RUNS-1:0][8:0]   run_end;
  logic [RUNS-1:0][12:0]  run_slice;
  logic [RUNS-1:0]        run_before;
  logic             run_extend;
  logic             run_append;
  logic             runs_cleared;
  logic [RUNS-1:0]        popped_valid;
  logic [RUNS-1:0][8:0]   popped_end;
  logic [RUNS-1:0][12:0]  popped_slice;
  logic [12:0]            last_slice;
  logic                   within_last;
  logic [RUNS-1:0]        run_valid_next;
  logic [RUNS-1:0][8:0]   run_end_next;
  logic [RUNS-1:0][12:0]  run_slice_next;
  logic [MAP_SLICES-1:0][3:0][7:0] hit_map;

  // ---- Write decision -------------------------------------------------------
  // The lowest eligible link of the group is written unless the ring is full,
  // the same rule by which the feeder grants and drops the link heads. The
  // link stays 0 without a write, because the stage registers take it in
  // scan mode, when their clock gates are open.
  always_comb begin
    group_link = 2'd0;
    for (int l = LINKS - 1; l >= 0; l--) begin
      head_match[l] = head_eligible[l] && (head_cell[l][5:3] == 3'(GROUP));
      if (head_match[l] && !ring_full) begin
        group_link = 2'(l);
      end
    end
  end

  assign ring_full   = (write_pointer[8] != oldest_pointer[8]) && (write_pointer[7:0] == oldest_pointer[7:0]);
  assign group_write = (|head_match) && !ring_full;

  // ---- Write stage ----------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      write_pointer <= 9'd0;
    end else begin
      stage_valid <= group_write;
      if (group_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  // Stage registers are clock gated in slices of at most 8 flops.
  for (genvar b = 0; b < 4; b++) begin : g_slice
    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[b])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    address_byte <= write_pointer[7:0];
  end

  always_ff @(posedge stage_clk[1]) begin
    low_byte <= head_time[group_link][7:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    high_byte <= head_time[group_link][15:8];
  end

  always_ff @(posedge stage_clk[3]) begin
    field_bits <= {group_link, head_cell[group_link][2:0], head_time[group_link][16]};
  end

  assign stage_address = address_byte;
  assign stage_time    = {field_bits[0], high_byte, low_byte};
  assign stage_cell    = field_bits[3:1];
  assign stage_layer   = field_bits[5:4];

  // ---- Memory port ----------------------------------------------------------
  // Read port 0 serves group read_group and port 1 the group above it. A
  // write goes first, then a pass read, then a removal read. In the cycle
  // after the ring is emptied the pass takes no word of this group, so its
  // read is not made.
  always_comb begin
    memory_write   = stage_valid;
    memory_enable  = stage_valid || removal_read;
    memory_address = removal_read ? sweep_pointer[7:0] : stage_address;
    memory_data    = {10'd0, stage_layer, stage_cell, stage_time};
    for (int p = 0; p < 2; p++) begin
      port_group[p] = read_group + 3'(p);
      if (!stage_valid && !group_emptied && read_request[p] && (port_group[p] == 3'(GROUP))) begin
        memory_enable  = 1'b1;
        memory_address = read_address[p];
      end
    end
  end

  // ---- Ring retention -------------------------------------------------------
  // At a close, the age is the closing slice minus the slice of the last
  // write, plus 7, so that it is never negative. It stops at RETENTION + 8,
  // the first close more than RETENTION slices after the last write, which
  // empties the ring. Later closes empty it again, which changes nothing while
  // no hit is written.
  assign write_delta  = head_time[group_link][6:4] - open_slice_low;
  assign age_at_limit = ring_age == 8'(AGE_LIMIT);
  assign age_reaching = slice_close && (ring_age == 8'(AGE_LIMIT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_age <= 8'(AGE_LIMIT);
    end else if (group_write) begin
      ring_age <= {5'd0, ~write_delta};
    end else if (slice_close && !age_at_limit) begin
      ring_age <= ring_age + 8'd1;
    end
  end

  // The expiry is taken in the close cycle from the age before that cycle's
  // write, so a hit granted in the close cycle does not keep the old records.
  // The ring is emptied to the write pointer before the writes granted in the
  // close and decision cycles, and those records stay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_expired <= 1'b1;
    end else begin
      ring_expired <= age_at_limit || age_reaching;
    end
  end

  assign ring_emptying = slice_close && ring_expired;
  assign empty_pointer = write_pointer - 9'(stage_valid);

  // Emptied pulse. It is raised only when the emptying removes records, and
  // it ends the pass side that reads this group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_emptied <= 1'b0;
    end else begin
      group_emptied <= ring_emptying && (oldest_pointer != empty_pointer);
    end
  end

  // ---- Oldest pointer -------------------------------------------------------
  // Side 0 updates group oldest_update_group and side 1 the group above it,
  // so at most one side addresses this group. An update that lies behind the
  // oldest pointer comes from a pass that began before the ring was emptied,
  // so it is ignored. An update is in range when it lies from the oldest to
  // the write pointer around the ring, which three comparisons of the
  // pointers decide without forming the two spans.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      update_group[p]     = oldest_update_group + 3'(p);
      update_addressed[p] = oldest_update[p] && (update_group[p] == 3'(GROUP));
    end
  end

  assign update_pointer  = (update_group[0] == 3'(GROUP)) ? oldest_update_pointer[0] : oldest_update_pointer[1];
  assign update_above    = update_pointer >= oldest_pointer;
  assign update_below    = update_pointer <= write_pointer;
  assign fill_wrapped    = write_pointer < oldest_pointer;
  assign update_in_range = (|update_addressed) && (fill_wrapped ? (update_above || update_below) : (update_above && update_below));

  // A removal or a pop never meets a pass update, because both happen only
  // while the dispatcher is idle, which rules out a pass read in the three
  // cycles before.
  always_comb begin
    if (ring_emptying) begin
      oldest_next = empty_pointer;
    end else if (update_in_range) begin
      oldest_next = update_pointer;
    end else if (removal_retire) begin
      oldest_next = frontier + 9'd1;
    end else if (run_pop) begin
      oldest_next = run_end[0];
    end else begin
      oldest_next = oldest_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_pointer <= 9'd0;
    end else begin
      oldest_pointer <= oldest_next;
    end
  end

  // ---- Idle head removal ----------------------------------------------------
  // While the dispatcher is idle, the sweeper reads the ring ahead of its head
  // and sorts the records into up to RUNS head runs, each with the newest
  // slice among its records. Run 0 starts at the oldest pointer and each
  // further run at the end of the one before, so a pass can start behind
  // every run whose slice lies before its span without reading those words.
  // A run whose slice lies before the span of the threshold slice is popped
  // at once. A word is judged at the read data register, two cycles after
  // its read, and counts only while it is still at the frontier, the end of
  // the last run. A word that fits no run stops the sweep until the
  // threshold moves on, two cycles after a decision cycle, so the stop is
  // cleared at the end of the cycle after it. Results that are no longer at
  // the frontier are ignored, so reads in flight never restart the sweep.
  // Every busy cycle and every emptying restart it from the frontier.
  function automatic logic [8:0] last_end(input logic [RUNS-1:0] valid,
                                          input logic [RUNS-1:0][8:0] ends,
                                          input logic [8:0] head);
    last_end = head;
    for (int k = 0; k < RUNS; k++) begin
      if (valid[k]) begin
        last_end = ends[k];
      end
    end
  endfunction

  assign frontier = last_end(run_valid, run_end, oldest_pointer);

  // Start pointer of a pass of the threshold slice, behind every run that
  // lies before its span
  always_comb begin
    start_pointer = oldest_pointer;
    for (int k = 0; k < RUNS; k++) begin
      run_before[k] = (run_slice[k] - threshold_base) >= 13'h1000;
      if (run_valid[k] && run_before[k]) begin
        start_pointer = run_end[k];
      end
    end
  end

  assign run_pop = dispatch_idle && run_valid[0] && run_before[0];

  always_comb begin
    popped_valid = run_valid;
    popped_end   = run_end;
    popped_slice = run_slice;
    if (run_pop) begin
      for (int k = 0; k < RUNS - 1; k++) begin
        popped_valid[k] = run_valid[k + 1];
        popped_end[k]   = run_end[k + 1];
        popped_slice[k] = run_slice[k + 1];
      end
      popped_valid[RUNS - 1] = 1'b0;
    end
    last_slice = popped_slice[0];
    for (int k = 1; k < RUNS; k++) begin
      if (popped_valid[k]) begin
        last_slice = popped_slice[k];
      end
    end
  end

  assign removal_read   = dispatch_idle && !stage_valid && !sweep_stop && (sweep_pointer != write_pointer);
  assign removal_older  = (read_slice - threshold_base) >= 13'h1000;
  assign within_last    = (last_slice - read_slice) < 13'h1000;
  assign removal_counts = sweep_valid[1] && dispatch_idle && !sweep_stop && (sweep_address[1] == frontier);
  assign removal_retire = removal_counts && !popped_valid[0] && removal_older;
  assign run_extend     = removal_counts && popped_valid[0] && within_last;
  assign run_append     = removal_counts && !removal_retire && !run_extend && !popped_valid[RUNS - 1];
  assign removal_halt   = removal_counts && popped_valid[RUNS - 1] && !within_last;
  assign runs_cleared   = ring_emptying || update_in_range;

  // Run registers. A run is extended or opened right after the last run held.
  always_comb begin
    run_valid_next = popped_valid;
    run_end_next   = popped_end;
    run_slice_next = popped_slice;
    for (int k = 0; k < RUNS; k++) begin
      if (popped_valid[k] && (k == RUNS - 1 || !popped_valid[k + 1]) && run_extend) begin
        run_end_next[k] = frontier + 9'd1;
      end
      if (!popped_valid[k] && (k == 0 || popped_valid[k - 1]) && run_append) begin
        run_valid_next[k] = 1'b1;
        run_end_next[k]   = frontier + 9'd1;
        run_slice_next[k] = read_slice;
      end
    end
    if (runs_cleared) begin
      run_valid_next = '0;
    end
  end

  assign frontier_next = last_end(run_valid_next, run_end_next, oldest_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= '0;
    end else begin
      run_valid <= run_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    run_end   <= run_end_next;
    run_slice <= run_slice_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_moved <= 1'b0;
    end else begin
      threshold_moved <= slice_close;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid   <= 2'b00;
      sweep_pointer <= 9'd0;
      sweep_stop    <= 1'b0;
    end else begin
      sweep_valid <= {sweep_valid[0], removal_read};
      if (!dispatch_idle || ring_emptying) begin
        sweep_pointer <= frontier_next;
      end else if (removal_halt) begin
        sweep_pointer <= sweep_address[1];
      end else if (removal_read) begin
        sweep_pointer <= sweep_pointer + 9'd1;
      end
      if (threshold_moved) begin
        sweep_stop <= 1'b0;
      end else if (removal_halt) begin
        sweep_stop <= 1'b1;
      end
    end
  end

  // Read addresses in flight
  always_ff @(posedge clk) begin
    sweep_address[0] <= sweep_pointer;
    sweep_address[1] <= sweep_address[0];
  end

  // ---- Slice hit maps -------------------------------------------------------
  // One byte per slice and layer holds the cells of the group. It is clock
  // gated, opening for a set or a clear. The map of a slice is read in the
  // cycle after its close, while slice_close is high, and is cleared at the
  // end of that cycle. A set in the cycle of the clear wins.
  for (genvar s = 0; s < MAP_SLICES; s++) begin : g_map
    logic map_clear;

    assign map_clear = slice_close && (close_slice_low == 2'(s));

    for (genvar l = 0; l < LINKS; l++) begin : g_layer
      logic       byte_set;
      logic       byte_clk;
      logic [7:0] byte_bits;

      assign byte_set = stage_valid && (stage_time[5:4] == 2'(s)) && (stage_layer == 2'(l));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (byte_set || map_clear),
        .test_enable (test_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          byte_bits <= 8'd0;
        end else begin
          for (int c = 0; c < 8; c++) begin
            byte_bits[c] <= (byte_set && (stage_cell == 3'(c))) || (!map_clear && byte_bits[c]);
          end
        end
      end

      assign hit_map[s][l] = byte_bits;
    end
  end

  // Read select
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      slice_map[l] = hit_map[open_previous][l];
    end
  end

endmodule
