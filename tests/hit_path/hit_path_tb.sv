// ============================================================================
// hit_path_tb.sv
// Testbench of link receivers, feeder, memories and dispatcher
// ============================================================================

`timescale 1ns / 1ps

module hit_path_tb;

  localparam int   MAX_CYCLES  = 12000;
  localparam int   MAX_WINDOWS = 2048;
  localparam real  PERIOD      = 7.27;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic config_valid = 1'b0;
  logic config_load = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // ---- Vectors -------------------------------------------------------------
  logic [135:0] stim [MAX_CYCLES];
  logic [540:0] expect_table [MAX_WINDOWS];
  logic [31:0]  setup [10];
  logic         expect_seen [MAX_WINDOWS];
  int           cycles;
  int           windows;
  int           ring_expected;
  int           late_expected;
  int           buffer_expected;
  int           slices_expected;
  logic [15:0]  cell_time;
  int           drain;
  int           fit_cycles;
  logic [3:0][3:0] offset;

  // ---- Design --------------------------------------------------------------
  logic [3:0][31:0] hit_data;
  logic [3:0]       hit_valid;
  logic             tiles_held;
  logic [3:0]       link_active;
  logic [3:0]       link_silent;
  logic [3:0][16:0] link_time;
  logic [3:0]       link_past;
  logic [3:0]       head_valid;
  logic [3:0][5:0]  head_cell;
  logic [3:0][16:0] head_time;
  logic [3:0]       head_pop;
  logic [3:0]       buffer_drop;
  logic [3:0]       late_drop;
  logic [3:0]       ring_drop;
  logic             open_valid;
  logic [12:0]      open_slice;
  logic [12:0]      close_slice;
  logic             slice_close;
  logic             hits_pending;
  logic [3:0][63:0] slice_map;
  logic [7:0][8:0]  write_pointer;
  logic [7:0][8:0]  oldest_pointer;
  logic [1:0]       oldest_update;
  logic [2:0]       oldest_update_group;
  logic [1:0][8:0]  oldest_update_pointer;
  logic [1:0]       read_request;
  logic [2:0]       read_group;
  logic [1:0][7:0]  read_address;
  logic [1:0]       read_grant;
  logic             dispatch_idle;
  logic [12:0]      threshold_base;
  logic [7:0][12:0] read_slice;
  logic [7:0][8:0]  read_link;
  logic [7:0]       group_emptied;
  logic [7:0][8:0]  start_pointer;
  logic [7:0]       memory_enable;
  logic [7:0]       memory_write;
  logic [7:0]       memory_link;
  logic [7:0][7:0]  memory_address;
  logic [7:0][31:0] memory_data;
  logic [7:0][31:0] read_data;
  logic             queue_drop;
  logic [3:0]       load_valid;
  logic [3:0]       load_header;
  logic [3:0]       load_last;
  logic [3:0][1:0]  load_enable;
  logic [3:0][4:0]  load_address_a;
  logic [3:0][4:0]  load_address_b;
  logic [3:0][15:0] load_data_a;
  logic [3:0][15:0] load_data_b;
  logic [3:0]       load_ready;

  for (genvar l = 0; l < 4; l++) begin : g_link
    link_receiver u_receiver (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (1'b0),
      .hit_data     (hit_data[l]),
      .hit_valid    (hit_valid[l]),
      .config_valid (config_valid),
      .offset       (offset[l]),
      .open_slice   (open_slice),
      .slice_close  (slice_close),
      .link_active  (link_active[l]),
      .link_silent  (link_silent[l]),
      .link_time    (link_time[l]),
      .link_past    (link_past[l]),
      .head_valid   (head_valid[l]),
      .head_cell    (head_cell[l]),
      .head_time    (head_time[l]),
      .head_pop     (head_pop[l]),
      .buffer_drop  (buffer_drop[l])
    );
  end

  hit_feeder u_feeder (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .head_valid            (head_valid),
    .head_cell             (head_cell),
    .head_time             (head_time),
    .head_pop              (head_pop),
    .open_valid            (open_valid),
    .open_slice            (open_slice),
    .slice_close           (slice_close),
    .close_slice           (close_slice),
    .hits_pending          (hits_pending),
    .slice_map             (slice_map),
    .write_pointer         (write_pointer),
    .oldest_pointer        (oldest_pointer),
    .oldest_update         (oldest_update),
    .oldest_update_group   (oldest_update_group),
    .oldest_update_pointer (oldest_update_pointer),
    .read_request          (read_request),
    .read_group            (read_group),
    .read_address          (read_address),
    .read_grant            (read_grant),
    .dispatch_idle         (dispatch_idle),
    .threshold_base        (threshold_base),
    .read_slice            (read_slice),
    .read_link             (read_link),
    .group_emptied         (group_emptied),
    .start_pointer         (start_pointer),
    .memory_enable         (memory_enable),
    .memory_write          (memory_write),
    .memory_link           (memory_link),
    .memory_address        (memory_address),
    .memory_data           (memory_data),
    .late_drop             (late_drop),
    .ring_drop             (ring_drop)
  );

  for (genvar g = 0; g < 8; g++) begin : g_memory
    hit_memory u_memory (
      .clk           (clk),
      .memory_enable (memory_enable[g]),
      .write_enable  (memory_write[g]),
      .link_only     (memory_link[g]),
      .address       (memory_address[g]),
      .write_data    (memory_data[g]),
      .read_data     (read_data[g])
    );

    assign read_slice[g] = read_data[g][16:4];
    assign read_link[g]  = read_data[g][31:23];
  end

  window_dispatcher u_dispatcher (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .link_active           (link_active),
    .link_silent           (link_silent),
    .link_time             (link_time),
    .link_past             (link_past),
    .hits_pending          (hits_pending),
    .slice_map             (slice_map),
    .config_load           (config_load),
    .config_cell_time      (cell_time),
    .open_valid            (open_valid),
    .open_slice            (open_slice),
    .slice_close           (slice_close),
    .close_slice           (close_slice),
    .write_pointer         (write_pointer),
    .oldest_pointer        (oldest_pointer),
    .read_request          (read_request),
    .read_group            (read_group),
    .read_address          (read_address),
    .read_grant            (read_grant),
    .read_data             (read_data),
    .oldest_update         (oldest_update),
    .oldest_update_group   (oldest_update_group),
    .oldest_update_pointer (oldest_update_pointer),
    .dispatch_idle         (dispatch_idle),
    .threshold_base        (threshold_base),
    .group_emptied         (group_emptied),
    .start_pointer         (start_pointer),
    .queue_drop            (queue_drop),
    .load_valid            (load_valid),
    .load_header           (load_header),
    .load_last             (load_last),
    .load_enable           (load_enable),
    .load_address_a        (load_address_a),
    .load_address_b        (load_address_b),
    .load_data_a           (load_data_a),
    .load_data_b           (load_data_b),
    .load_ready            (load_ready)
  );

  // ---- Tile models -----------------------------------------------------------
  // Each tile takes a header only while ready, keeps the register-file image
  // of its load and checks it at the last cycle. Like the fitter tile it has
  // two banks: a loaded window starts fitting when the previous one is done,
  // and the tile is ready again once its loading bank is free. Fits do not
  // end while the tiles are held. The generator's reference runs this same
  // tile model, because the due windows depend on when the tiles are ready,
  // so a change here must be made there as well.
  int          errors = 0;
  int          loads_checked = 0;
  int          two_group_loads = 0;
  int          order_loads = 0;
  int          silent_loads = 0;
  int          overflow_loads = 0;
  int          cycle = 0;
  int          stim_cycle;
  logic [3:0]  tile_loading;
  logic [3:0]  tile_loaded;
  int          tile_fit [4];
  logic [15:0] tile_image [4][32];
  logic [5:0]  tile_window [4];
  logic [5:0]  tile_new_from [4];
  logic [12:0] tile_slice [4];
  logic        tile_silent [4];

  function automatic int find_window(logic [12:0] slice_number, logic [5:0] window);
    for (int i = 0; i < windows; i++) begin
      if (expect_table[i][20:8] == slice_number && expect_table[i][7:2] == window) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check_load(int k, logic overflow);
    int index;
    index = find_window(tile_slice[k], tile_window[k]);
    loads_checked++;
    silent_loads   += int'(tile_silent[k]);
    overflow_loads += int'(overflow);
    if (index < 0) begin
      $display("ERROR cycle %0d tile %0d: window %0d of slice %0d is not expected", cycle, k, tile_window[k], tile_slice[k]);
      errors++;
      return;
    end
    if (expect_seen[index]) begin
      $display("ERROR cycle %0d tile %0d: window %0d of slice %0d loaded twice", cycle, k, tile_window[k], tile_slice[k]);
      errors++;
    end
    expect_seen[index] = 1'b1;
    if (expect_table[index][1] != tile_silent[k] || expect_table[index][0] != overflow ||
        expect_table[index][540:535] != tile_new_from[k]) begin
      $display("ERROR cycle %0d tile %0d: window %0d slice %0d silent %0d overflow %0d new_from %0d, expected %0d %0d %0d", cycle, k,
               tile_window[k], tile_slice[k], tile_silent[k], overflow, tile_new_from[k],
               expect_table[index][1], expect_table[index][0], expect_table[index][540:535]);
      errors++;
    end
    // Windows with a layer fed by two groups, and those among them whose
    // slots differ from arrival order, are counted to show the case is met.
    two_group_loads += int'(expect_table[index][533]);
    order_loads     += int'(expect_table[index][534]);
    for (int a = 0; a < 32; a++) begin
      if (tile_image[k][a] != expect_table[index][21 + 16 * a +: 16]) begin
        $display("ERROR cycle %0d tile %0d: window %0d slice %0d entry %0d is %h, expected %h", cycle, k,
                 tile_window[k], tile_slice[k], a, tile_image[k][a], expect_table[index][21 + 16 * a +: 16]);
        errors++;
      end
    end
  endtask

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        tile_loading[k] <= 1'b0;
        tile_loaded[k]  <= 1'b0;
        tile_fit[k]     <= 0;
        load_ready[k]   <= 1'b0;
      end else begin
        logic loading_next;
        logic loaded_next;
        int   fit_next;
        loading_next = tile_loading[k];
        loaded_next  = tile_loaded[k];
        fit_next     = (tile_fit[k] > 1 || (tile_fit[k] == 1 && !tiles_held)) ? tile_fit[k] - 1 : tile_fit[k];
        if (load_valid[k] && load_header[k]) begin
          if (!load_ready[k] || tile_loading[k] || tile_loaded[k]) begin
            $display("ERROR cycle %0d tile %0d: header while not ready", cycle, k);
            errors++;
          end
          loading_next   = 1'b1;
          tile_window[k]   <= load_data_a[k][5:0];
          tile_new_from[k] <= load_data_a[k][11:6];
          tile_slice[k]  <= load_data_b[k][12:0];
          tile_silent[k] <= load_data_b[k][15];
          for (int a = 0; a < 32; a++) begin
            tile_image[k][a] <= 16'd0;
          end
        end else if (load_valid[k] && load_last[k]) begin
          if (!tile_loading[k]) begin
            $display("ERROR cycle %0d tile %0d: last outside a load", cycle, k);
            errors++;
          end
          check_load(k, load_data_a[k][0]);
          loading_next = 1'b0;
          loaded_next  = 1'b1;
        end else if (load_valid[k]) begin
          if (!tile_loading[k] || load_enable[k] == 2'b00) begin
            $display("ERROR cycle %0d tile %0d: entry outside a load", cycle, k);
            errors++;
          end
          if (load_enable[k] == 2'b11 && load_address_a[k] == load_address_b[k]) begin
            $display("ERROR cycle %0d tile %0d: both ports write entry %0d", cycle, k, load_address_a[k]);
            errors++;
          end
          if (load_enable[k][0]) begin
            tile_image[k][load_address_a[k]] <= load_data_a[k];
          end
          if (load_enable[k][1]) begin
            tile_image[k][load_address_b[k]] <= load_data_b[k];
          end
        end
        if (tile_loaded[k] && tile_fit[k] == 0) begin
          loaded_next = 1'b0;
          fit_next    = fit_cycles;
        end
        tile_loading[k] <= loading_next;
        tile_loaded[k]  <= loaded_next;
        tile_fit[k]     <= fit_next;
        load_ready[k]   <= !loading_next && !loaded_next;
      end
    end
  end

  // ---- Drop counters -------------------------------------------------------
  int ring_drops = 0;
  int late_drops = 0;
  int buffer_drops = 0;
  int slice_drops = 0;
  int ahead_cycles = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      ring_drops   <= ring_drops + $countones(ring_drop);
      late_drops   <= late_drops + $countones(late_drop);
      buffer_drops <= buffer_drops + $countones(buffer_drop);
      slice_drops  <= slice_drops + int'(queue_drop);
    end
  end

  // ---- Hits ahead --------------------------------------------------------
  // A buffer head 8 or more slices after the open slice must wait. The cycles
  // in which one waits are counted to show that the case was reached.
  always_ff @(posedge clk) begin
    if (rst_n && open_valid) begin
      for (int l = 0; l < 4; l++) begin
        if (head_valid[l] && 13'(head_time[l][16:4] - open_slice) >= 13'd8 && 13'(head_time[l][16:4] - open_slice) < 13'h1000) begin
          if (head_pop[l]) begin
            $display("ERROR cycle %0d: link %0d hit of slice %0d taken while slice %0d is open", cycle, l, head_time[l][16:4], open_slice);
            errors++;
          end
          ahead_cycles <= ahead_cycles + 1;
        end
      end
    end
  end

  // ---- Slice close order -------------------------------------------------
  // No hit of a closed slice may still wait in a link buffer. Cycles in which
  // every link time has passed the open slice while a queued hit holds the
  // close are counted, to show that the case was reached.
  int close_held = 0;

  always_ff @(posedge clk) begin
    if (rst_n && open_valid) begin
      logic links_past;
      links_past = 1'b1;
      for (int l = 0; l < 4; l++) begin
        if (slice_close && head_valid[l] && 13'(head_time[l][16:4] - close_slice) >= 13'h1000) begin
          $display("ERROR cycle %0d: slice %0d closed with a hit of slice %0d in link buffer %0d", cycle, close_slice, head_time[l][16:4], l);
          errors++;
        end
        if (slice_close && head_valid[l] && head_time[l][16:4] == close_slice) begin
          $display("ERROR cycle %0d: slice %0d closed with its hit in link buffer %0d", cycle, close_slice, l);
          errors++;
        end
        links_past = links_past && (link_silent[l] || (13'(link_time[l][16:4] - open_slice) - 13'd1 < 13'h0FFF));
      end
      if (links_past && hits_pending) begin
        close_held <= close_held + 1;
      end
    end
  end

  // ---- Latency probe -------------------------------------------------------
  // The first hit of the stimulus is the clean track. Its cycle numbers are
  // taken at the ports of each stage.
  int          probe_word = -1;
  int          probe_write = -1;
  int          probe_close = -1;
  int          probe_header = -1;
  int          probe_last = -1;
  int          probe_tile = -1;
  logic [12:0] probe_slice;

  always_ff @(posedge clk) begin
    if (rst_n && config_valid) begin
      if (probe_word < 0 && hit_valid[0] && hit_data[0][31]) begin
        probe_word  <= cycle;
        probe_slice <= 13'((hit_data[0][16:0] - {13'd0, offset[0]}) >> 4);
      end
      if (probe_word >= 0 && probe_write < 0 && memory_write != 8'd0) begin
        probe_write <= cycle;
      end
      if (probe_word >= 0 && probe_close < 0 && slice_close && close_slice == probe_slice) begin
        probe_close <= cycle;
      end
      for (int k = 0; k < 4; k++) begin
        if (probe_close >= 0 && probe_header < 0 && load_valid[k] && load_header[k] && load_data_b[k][12:0] == probe_slice) begin
          probe_header <= cycle;
          probe_tile   <= k;
        end
      end
      if (probe_tile >= 0 && probe_last < 0 && load_valid[probe_tile] && load_last[probe_tile]) begin
        probe_last <= cycle;
      end
    end
  end

  // ---- Stimulus ------------------------------------------------------------
  always_comb begin
    hit_data   = '0;
    hit_valid  = '0;
    tiles_held = 1'b0;
    if (stim_cycle >= 0 && stim_cycle < cycles) begin
      for (int l = 0; l < 4; l++) begin
        hit_data[l]  = stim[stim_cycle][33 * l +: 32];
        hit_valid[l] = stim[stim_cycle][33 * l + 32];
      end
      tiles_held = stim[stim_cycle][132];
    end
  end

  initial begin
    int missing_windows;
    $readmemh("setup.hex", setup);
    $readmemh("stim.hex", stim);
    $readmemh("expect.hex", expect_table);
    cycles        = int'(setup[0]);
    windows       = int'(setup[1]);
    ring_expected   = int'(setup[2]);
    offset          = setup[3][15:0];
    late_expected   = int'(setup[4]);
    buffer_expected = int'(setup[5]);
    slices_expected = int'(setup[6]);
    cell_time       = setup[7][15:0];
    drain           = int'(setup[8]);
    fit_cycles      = int'(setup[9]);
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      expect_seen[i] = 1'b0;
    end
    stim_cycle = -1;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    config_valid <= 1'b1;
    config_load  <= 1'b1;
    @(posedge clk);
    config_load  <= 1'b0;
    repeat (4) @(posedge clk);
    for (int c = 0; c < cycles + drain; c++) begin
      stim_cycle <= c;
      cycle      <= c;
      @(posedge clk);
    end

    // every window that the model loads must come
    missing_windows = 0;
    for (int i = 0; i < windows; i++) begin
      if (!expect_seen[i]) begin
        missing_windows++;
        if (missing_windows <= 10) begin
          $display("ERROR: window %0d of slice %0d never loaded", expect_table[i][7:2], expect_table[i][20:8]);
        end
      end
    end
    $display("loads checked %0d, windows expected %0d, missing %0d", loads_checked, windows, missing_windows);
    $display("loads with the silent flag %0d, with the overflow flag %0d", silent_loads, overflow_loads);
    $display("cycles with every link past the open slice and a hit of it queued: %0d", close_held);
    $display("loads with a layer from two groups %0d, with slots other than arrival order %0d", two_group_loads, order_loads);
    $display("cycles with a buffer head 8 or more slices ahead: %0d", ahead_cycles);
    $display("slices dropped %0d (expected %0d), ring drops %0d (expected %0d), late hits %0d (expected %0d), buffer drops %0d (expected %0d)",
             slice_drops, slices_expected, ring_drops, ring_expected, late_drops, late_expected, buffer_drops, buffer_expected);
    if (missing_windows != 0) begin
      $display("ERROR: %0d windows missing", missing_windows);
      errors++;
    end
    if (slice_drops != slices_expected) begin
      $display("ERROR: %0d slices dropped, expected %0d", slice_drops, slices_expected);
      errors++;
    end
    if (ring_drops != ring_expected || late_drops != late_expected || buffer_drops != buffer_expected) begin
      $display("ERROR: hit drops differ");
      errors++;
    end
    if (loads_checked == 0 || slice_drops == 0 || close_held == 0 || silent_loads == 0 || overflow_loads == 0 ||
        order_loads == 0 || ahead_cycles == 0 || late_drops == 0 || buffer_drops == 0) begin
      $display("ERROR: the run did not reach its cases");
      errors++;
    end
    if (probe_last < 0) begin
      $display("ERROR: latency probe incomplete");
      errors++;
    end else begin
      $display("latency word to SRAM write %0d cycles", probe_write - probe_word);
      $display("latency slice close to header %0d cycles, to load_last %0d cycles", probe_header - probe_close, probe_last - probe_close);
      $display("latency word to load_last %0d cycles", probe_last - probe_word);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
