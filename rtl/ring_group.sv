// ============================================================================
// ring_group.sv
// Ring writes, pointers and hit maps of one group
// ============================================================================

module ring_group #(
  parameter int GROUP = 0,
  parameter int RUNS  = 3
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
  input  logic [8:0]       read_link,
  output logic             ring_full,
  output logic             stage_valid,
  output logic [8:0]       write_pointer,
  output logic [8:0]       oldest_pointer,
  output logic             memory_enable,
  output logic             memory_write,
  output logic             memory_link,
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
  logic             link_found;
  logic [3:0][1:0]  head_age;
  logic [12:0]      stage_slice;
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
  logic             pass_read;
  logic [7:0]       pass_address;
  logic [1:0][2:0]  update_group;
  logic [1:0]       update_addressed;
  logic [8:0]       update_pointer;
  logic             update_above;
  logic             update_below;
  logic             fill_wrapped;
  logic             update_in_range;
  logic [8:0]       oldest_next;

  logic             run_any;
  logic [12:0]      run_slice_open;
  logic [8:0]       run_start;
  logic             run_boundary;
  logic             run_merge;
  logic             open_merged;
  logic [12:0]      slice_step;
  logic             need_spill;
  logic             run_push;
  logic             run_spill;
  logic             chain_behind;
  logic             spill_valid;
  logic [7:0]       spill_address;
  logic [12:0]      spill_slice;
  logic             chain_before;
  logic             spill_write;
  logic [1:0]       fetch_valid;
  logic             fetch_result;
  logic             fetch_caught;
  logic             fetch_issue;
  logic [8:0]       fetch_pointer;
  logic [8:0]       frontier;
  logic             run_pop;
  logic             run_join;
  logic             all_before;
  logic             open_before;
  logic [RUNS-1:0]        run_valid;
  logic [RUNS-1:0][8:0]   run_end;
  logic [RUNS-1:0][12:0]  run_slice;
  logic [RUNS-1:0]        run_before;
  logic [RUNS-1:0]        popped_valid;
  logic [RUNS-1:0][8:0]   popped_end;
  logic [RUNS-1:0][12:0]  popped_slice;
  logic [RUNS-1:0]        run_valid_next;
  logic [RUNS-1:0][8:0]   run_end_next;
  logic [RUNS-1:0][12:0]  run_slice_next;
  logic                   push_valid;
  logic [8:0]             push_end;
  logic [12:0]            push_slice;
  logic                   chain_next;
  logic                   merge_push;
  logic [MAP_SLICES-1:0][3:0][7:0] hit_map;

  // ---- Write decision -------------------------------------------------------
  // The eligible link of the group with the oldest slice, and the lowest of
  // those, is written unless the ring is full, the same rule by which
  // the feeder grants and drops the link heads. The link stays 0 without a
  // request, because the stage registers take it in scan mode, when their
  // clock gates are open.
  always_comb begin
    group_link = 2'd0;
    link_found = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      head_match[l] = head_eligible[l] && (head_cell[l][5:3] == 3'(GROUP));
      head_age[l]   = head_time[l][5:4] - open_slice_low[1:0];
    end
    for (int l = 0; l < LINKS; l++) begin
      if (head_match[l] && !ring_full && (!link_found || (head_age[l] < head_age[group_link]))) begin
        group_link = 2'(l);
        link_found = 1'b1;
      end
    end
  end

  assign ring_full     = (write_pointer[8] != oldest_pointer[8]) && (write_pointer[7:0] == oldest_pointer[7:0]);
  assign group_write   = (|head_match) && !ring_full;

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
  assign stage_slice   = stage_time[16:4];
  assign stage_cell    = field_bits[3:1];
  assign stage_layer   = field_bits[5:4];

  // ---- Memory port ----------------------------------------------------------
  // Read port 0 serves group read_group and port 1 the group above it. A
  // record write goes first, then a pass read, then a link write, then a
  // link read. In the cycle after the ring is emptied the pass takes no word
  // of this group, so its read is not made.
  always_comb begin
    pass_read    = 1'b0;
    pass_address = read_address[0];
    for (int p = 0; p < 2; p++) begin
      port_group[p] = read_group + 3'(p);
      if (!stage_valid && !group_emptied && read_request[p] && (port_group[p] == 3'(GROUP))) begin
        pass_read    = 1'b1;
        pass_address = read_address[p];
      end
    end
  end

  assign spill_write = spill_valid && !stage_valid && !pass_read;

  always_comb begin
    memory_write  = stage_valid || spill_write;
    memory_link   = !stage_valid;
    memory_enable = stage_valid || pass_read || spill_write || fetch_issue;
    memory_data   = {10'd0, stage_layer, stage_cell, stage_time};
    if (stage_valid) begin
      memory_address = stage_address;
    end else if (pass_read) begin
      memory_address = pass_address;
    end else if (spill_write) begin
      memory_address = spill_address;
      memory_data    = {run_start, 23'd0};
    end else begin
      memory_address = fetch_pointer[7:0];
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


  always_comb begin
    if (ring_emptying) begin
      oldest_next = empty_pointer;
    end else if (update_in_range) begin
      oldest_next = update_pointer;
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

  // ---- Head runs ------------------------------------------------------------
  // The ring is cut into runs at every record of a slice newer than all
  // records before it, so the first record of a run holds the run's newest
  // slice. Up to RUNS closed runs are held in registers, the oldest first,
  // each with its end and slice. A run that closes while they are full, or
  // while older runs wait in the memory, is spilled instead: its end is
  // written into the link field (bits 31:23) of the run's first word, and
  // the fetch reads those links back in ring order as registers free up,
  // one run every two cycles. A pass of the threshold slice starts behind
  // every held run that lies before its span, behind the runs in the memory
  // when the last one spilled does, since no run ahead of it is newer, and
  // behind the open run too when that run and everything ahead of it lie
  // before the span. The runs take a record in its write stage, so a pass
  // always reads the record that is staged in its selection cycle.
  //
  // A run that should spill while the last spill still waits for the port
  // is not closed. The open run goes on and takes the newer slice, so it
  // leaves later than its oldest records allow, never earlier. Its first
  // record then no longer holds its slice, so it is never spilled and
  // closes only into a free register.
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

  // Start of a pass of the threshold slice
  always_comb begin
    start_pointer = oldest_pointer;
    all_before    = 1'b1;
    for (int k = 0; k < RUNS; k++) begin
      run_before[k] = (run_slice[k] - threshold_base) >= 13'h1000;
      if (run_valid[k] && run_before[k]) begin
        start_pointer = run_end[k];
      end
      if (run_valid[k] && !run_before[k]) begin
        all_before = 1'b0;
      end
    end
    open_before  = (run_slice_open - threshold_base) >= 13'h1000;
    chain_before = chain_behind && ((spill_slice - threshold_base) >= 13'h1000);
    if (all_before && chain_before) begin
      start_pointer = run_start;
    end
    if (all_before && (!chain_behind || chain_before) && run_any && open_before) begin
      start_pointer = empty_pointer;
    end
  end

  // A run before the span leaves while the dispatcher is idle, which rules
  // out a pass update in the same cycle. While it is busy, the first two
  // runs are joined once both lie before the span, so that the fetch finds
  // a free register. The oldest pointer stays, because a queued pass of an
  // earlier slice may still need those records.
  assign run_pop  = dispatch_idle && run_valid[0] && run_before[0];
  assign run_join = !run_pop && run_valid[1] && run_before[1];

  always_comb begin
    popped_valid = run_valid;
    popped_end   = run_end;
    popped_slice = run_slice;
    if (run_pop || run_join) begin
      for (int k = 0; k < RUNS - 1; k++) begin
        popped_valid[k] = run_valid[k + 1];
        popped_end[k]   = run_end[k + 1];
        popped_slice[k] = run_slice[k + 1];
      end
      popped_valid[RUNS - 1] = 1'b0;
    end
  end

  // Fetched link, judged at the read data register. While runs wait in
  // the memory only the fetch moves the frontier, and an update or an
  // emptying drops the read in flight, so the word is still at the frontier.
  assign fetch_result = fetch_valid[1] && chain_behind && !ring_emptying && !update_in_range;
  assign fetch_caught = fetch_result && (read_link == run_start);

  // Run boundary at the write stage, a cycle after the grant, so that the
  // runs stay off the grant path. A pass update clears the held and
  // spilled runs, so a run that closes in the same cycle is pushed, since
  // the update may lie inside it and a chain would then start in its
  // middle. An emptying leaves the staged record alone as the open run.
  assign slice_step   = stage_slice - run_slice_open;
  assign run_boundary = stage_valid && run_any && (slice_step != 13'd0) && !slice_step[12];
  assign need_spill   = (chain_behind || popped_valid[RUNS - 1]) && !update_in_range;
  assign run_merge    = run_boundary && need_spill && (spill_valid || open_merged) && !ring_emptying;
  assign run_spill    = run_boundary && need_spill && !run_merge && !ring_emptying;
  assign run_push     = run_boundary && !need_spill && !ring_emptying;

  // A pass update replaces the held and spilled runs by one run from it to
  // the open run, with the slice of the open run.
  assign merge_push   = update_in_range && !ring_emptying && (chain_behind || (run_valid != '0))
                        && ((update_pointer - oldest_pointer) < (run_start - oldest_pointer));

  always_comb begin
    push_valid = fetch_result || run_push || merge_push;
    push_end   = fetch_result ? read_link : (run_push ? empty_pointer : run_start);
    push_slice = fetch_result ? read_slice : run_slice_open;
  end

  // Next runs: a pop or an update, an emptying, then at most one push
  always_comb begin
    run_valid_next = popped_valid;
    run_end_next   = popped_end;
    run_slice_next = popped_slice;
    chain_next     = chain_behind && !fetch_caught;
    if (update_in_range) begin
      run_valid_next = '0;
      chain_next     = 1'b0;
    end
    if (ring_emptying) begin
      run_valid_next = '0;
      chain_next     = 1'b0;
    end
    if (push_valid) begin
      for (int k = RUNS - 1; k >= 0; k--) begin
        if (!run_valid_next[k] && (k == 0 || run_valid_next[k - 1])) begin
          run_valid_next[k] = 1'b1;
          run_end_next[k]   = push_end;
          run_slice_next[k] = push_slice;
        end
      end
    end
    if (run_spill) begin
      chain_next = 1'b1;
    end
  end

  // Fetch of spilled links. The address of the next word comes from the
  // link just read, so that the fetch keeps pace with a close every slice.
  assign fetch_pointer = fetch_result ? read_link : frontier;
  assign fetch_issue   = chain_behind && !fetch_caught && !stage_valid && !pass_read && !spill_write && !fetch_valid[0]
                         && !run_valid_next[RUNS - 1] && !ring_emptying && !update_in_range
                         && !(spill_valid && (spill_address == fetch_pointer[7:0]));

  // ---- Run registers ----------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid    <= '0;
      chain_behind <= 1'b0;
      spill_valid  <= 1'b0;
      fetch_valid  <= 2'b00;
      run_any      <= 1'b0;
      open_merged  <= 1'b0;
    end else begin
      run_valid    <= run_valid_next;
      chain_behind <= chain_next;
      if (run_spill) begin
        spill_valid <= 1'b1;
      end else if (spill_write) begin
        spill_valid <= 1'b0;
      end
      fetch_valid <= {fetch_valid[0] && !ring_emptying && !update_in_range, fetch_issue};
      if (ring_emptying) begin
        run_any <= stage_valid;
      end else if (stage_valid) begin
        run_any <= 1'b1;
      end
      if (ring_emptying) begin
        open_merged <= 1'b0;
      end else if (run_merge) begin
        open_merged <= 1'b1;
      end else if (stage_valid && (!run_any || run_boundary)) begin
        open_merged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    run_end   <= run_end_next;
    run_slice <= run_slice_next;
    if (run_spill) begin
      spill_address <= run_start[7:0];
      spill_slice   <= run_slice_open;
    end
    if (ring_emptying || (stage_valid && (!run_any || (run_boundary && !run_merge)))) begin
      run_start <= empty_pointer;
    end
    if (stage_valid && (!run_any || run_boundary || ring_emptying)) begin
      run_slice_open <= stage_slice;
    end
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
