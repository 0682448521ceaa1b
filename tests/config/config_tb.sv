// ============================================================================
// config_tb.sv
// Testbench of the configuration ring and its transfer
// ============================================================================

`timescale 1ns / 1ps

module config_tb;

  localparam real CLK_PERIOD_NS  = 7.27;
  localparam real RING_PERIOD_NS = 25.0;
  localparam int  RELOAD_CYCLES  = 64;
  localparam int  SETTLE_RING    = 40;

  localparam logic [47:0] RESET_CONFIG = 48'h6F9E_0000_0400;
  localparam logic [47:0] CONFIG_A     = 48'h3A51_21F3_0950;
  localparam logic [47:0] CONFIG_B     = 48'hC4AE_DE0C_F6AF;

  // ---- Clocks and resets ----------------------------------------------------
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (ring_sync_rst_n)
  );

  // ---- Units under test -----------------------------------------------------
  logic [7:0]      ring_in_data;
  logic            ring_in_valid;
  logic            ring_in_update;
  logic [7:0]      ring_out_data;
  logic            ring_out_valid;
  logic            ring_out_update;
  logic            transfer_request;
  logic [5:0][7:0] transfer_data;
  logic            transfer_acknowledge;
  logic            reload_request;
  logic [15:0]     status;
  logic [11:0]     hit_drop;
  logic            slice_drop;
  logic [3:0]      link_silent;
  logic            slice_close;
  logic            config_valid;
  logic [3:0][3:0] time_offset;
  logic            fit_load;
  logic [15:0]     fit_drift_velocity;
  logic [15:0]     fit_cell_time;
  logic [15:0]     fit_chi2_cut;
  logic [15:0]     drift_velocity;
  logic [15:0]     cell_time;
  logic [15:0]     chi2_cut;

  config_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .test_enable          (1'b0),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_in_update       (ring_in_update),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_update      (ring_out_update),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .reload_request       (reload_request),
    .status               (status)
  );

  config_sync u_sync (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_enable          (1'b0),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .reload_request       (reload_request),
    .status               (status),
    .hit_drop             (hit_drop),
    .slice_drop           (slice_drop),
    .link_silent          (link_silent),
    .slice_close          (slice_close),
    .config_valid         (config_valid),
    .time_offset          (time_offset),
    .fit_load             (fit_load),
    .fit_drift_velocity   (fit_drift_velocity),
    .fit_cell_time        (fit_cell_time),
    .fit_chi2_cut         (fit_chi2_cut)
  );

  // Tile copy of the fit values, as the top holds one per tile
  always @(posedge clk)
    if (fit_load) begin
      drift_velocity <= fit_drift_velocity;
      cell_time      <= fit_cell_time;
      chi2_cut       <= fit_chi2_cut;
    end

  // ---- Bookkeeping ----------------------------------------------------------
  int          errors;
  int          checks;
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0t: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want)
      fail($sformatf("%s: got %0h, expected %0h", what, got, want));
  endfunction

  // Cell drift time, rha(176160768, v) saturated, 65535 for v = 0
  function automatic logic [15:0] reference_cell_time(logic [15:0] velocity);
    longint quotient;
    if (velocity == 0)
      return 16'hFFFF;
    quotient = (64'd352321536 + longint'(velocity)) / (2 * longint'(velocity));
    return quotient > 65535 ? 16'hFFFF : 16'(quotient);
  endfunction

  // The core's view of a configuration: v, offsets, chi2_cut
  function automatic logic [47:0] core_config();
    return {drift_velocity, time_offset[1], time_offset[0], time_offset[3], time_offset[2], chi2_cut};
  endfunction

  function automatic logic [47:0] ring_config();
    return u_ring.configuration;
  endfunction

  task automatic check_core(string what, logic [47:0] want);
    expect_equal({what, ": core configuration"}, core_config(), want);
    expect_equal({what, ": cell time"}, cell_time, reference_cell_time(want[47:32]));
  endtask

  // ---- Ring model and output check ------------------------------------------
  // The inputs are taken at the rising edge, as the ring takes them, and
  // the outputs are compared at the falling edge. Positions 1 and 0 are
  // unknown after an update until shifted out.
  logic       sampled_valid;
  logic       sampled_update;
  logic [7:0] sampled_data;
  logic [7:0] position [8];
  bit         known    [8];
  bit         ring_model_on;
  int         ring_bytes;
  logic [7:0] shifted_out [$];

  task automatic ring_model_reset();
    logic [63:0] reset_positions = {RESET_CONFIG, 16'h0000};
    for (int k = 0; k < 8; k++) begin
      position[k] = reset_positions[8*k +: 8];
      known[k]    = 1;
    end
  endtask

  always @(posedge ring_clk) begin
    sampled_valid  <= ring_in_valid;
    sampled_update <= ring_in_update;
    sampled_data   <= ring_in_data;
  end

  always @(negedge ring_clk) begin
    if (ring_model_on) begin
      if (!ring_sync_rst_n) begin
        if (ring_out_valid || ring_out_update)
          fail("ring output valid or update high in the ring reset");
      end else begin
        expect_equal("ring_out_valid", ring_out_valid, sampled_valid);
        expect_equal("ring_out_update", ring_out_update, sampled_update);
        if (sampled_valid) begin
          shifted_out.push_back(ring_out_data);
          if (known[7]) begin
            ring_bytes++;
            expect_equal("ring_out_data", ring_out_data, position[7]);
          end
          for (int k = 7; k > 0; k--) begin
            position[k] = position[k-1];
            known[k]    = known[k-1];
          end
          position[0] = sampled_data;
          known[0]    = 1;
        end
        if (sampled_update) begin
          known[1] = 0;
          known[0] = 0;
        end
      end
    end
  end

  // ---- Ring drive -----------------------------------------------------------
  task automatic ring_idle(int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid  <= 1'b0;
      ring_in_update <= 1'b0;
    end
  endtask

  // Eight bytes, the first ending in position 7, then an update in the next
  // cycle when asked. The update is left high when the caller ends it.
  task automatic ring_burst_open(logic [63:0] bytes, bit update);
    for (int i = 7; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_valid  <= 1'b1;
      ring_in_data   <= bytes[8*i +: 8];
      ring_in_update <= 1'b0;
    end
    @(negedge ring_clk);
    ring_in_valid  <= 1'b0;
    ring_in_data   <= random_word()[7:0];
    ring_in_update <= update;
  endtask

  task automatic ring_burst(logic [63:0] bytes, bit update);
    ring_burst_open(bytes, update);
    @(negedge ring_clk);
    ring_in_update <= 1'b0;
  endtask

  task automatic send_config(logic [47:0] value);
    ring_burst({value, random_word()[15:0]}, 1);
  endtask

  // The update in the cycle of the last byte copies the shifted result
  task automatic send_config_with_last(logic [47:0] value);
    logic [63:0] bytes = {value, random_word()[15:0]};
    for (int i = 7; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_valid  <= 1'b1;
      ring_in_data   <= bytes[8*i +: 8];
      ring_in_update <= i == 0;
    end
    @(negedge ring_clk);
    ring_in_valid  <= 1'b0;
    ring_in_update <= 1'b0;
  endtask

  task automatic ring_update();
    @(negedge ring_clk);
    ring_in_update <= 1'b1;
    @(negedge ring_clk);
    ring_in_update <= 1'b0;
  endtask

  // Reads positions 7 to 0 by shifting the same configuration through
  task automatic read_ring(output logic [63:0] bytes);
    shifted_out.delete();
    ring_burst({ring_config(), 16'h0000}, 0);
    @(negedge ring_clk);
    for (int i = 0; i < 8; i++)
      bytes[8*(7-i) +: 8] = shifted_out[i];
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n     <= 1'b0;
    ring_in_valid  <= 1'b0;
    ring_in_update <= 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_model_reset();
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic close_slice();
    @(negedge clk);
    slice_close <= 1'b1;
    @(negedge clk);
    slice_close <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // A configuration through the ring and into the core
  task automatic configure(string what, logic [47:0] value);
    send_config(value);
    ring_idle(SETTLE_RING);
    close_slice();
    check_core(what, value);
  endtask

  // ---- Core reset and reload ------------------------------------------------
  int reload_worst;

  // The release cycle is the first whose rising edge sees rst_n high. A hit
  // word in the cycle RELOAD_CYCLES later is taken only if config_valid is
  // high at its edge.
  task automatic core_reset_and_reload(string what, int low_cycles);
    int waited;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (low_cycles) @(negedge clk);
    if (config_valid)
      fail({what, ": config_valid high in the core reset"});
    rst_n <= 1'b1;
    waited = 0;
    while (!config_valid && waited < 4 * RELOAD_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited > reload_worst)
      reload_worst = waited;
    if (waited > RELOAD_CYCLES)
      fail($sformatf("%s: reload took %0d cycles", what, waited));
  endtask

  // ---- Tests ----------------------------------------------------------------
  task automatic test_shift();
    logic [63:0] bytes;
    logic [63:0] pattern = {random_word(), random_word()};
    read_ring(bytes);
    expect_equal("ring after reset", bytes, {RESET_CONFIG, 16'h0000});
    ring_burst(pattern, 0);
    ring_idle(2);
    read_ring(bytes);
    expect_equal("ring shift of eight bytes", bytes, pattern);
    expect_equal("configuration unchanged by a shift", ring_config(), RESET_CONFIG);
  endtask

  task automatic test_first_load();
    core_reset_and_reload("first reload", 8);
    check_core("reset values", RESET_CONFIG);
    configure("configuration A", CONFIG_A);
    expect_equal("ring update copies positions 7 to 2", ring_config(), CONFIG_A);
  endtask

  // The new values wait for the slice close
  task automatic test_apply_at_close();
    send_config(CONFIG_B);
    ring_idle(SETTLE_RING);
    expect_equal("update after the burst", ring_config(), CONFIG_B);
    check_core("before the slice close", CONFIG_A);
    @(negedge clk);
    slice_close <= 1'b1;
    @(negedge clk);
    slice_close <= 1'b0;
    check_core("cycle after the slice close", CONFIG_B);
    send_config_with_last(CONFIG_A);
    ring_idle(SETTLE_RING);
    expect_equal("update with the last byte", ring_config(), CONFIG_A);
    close_slice();
    check_core("update with the last byte", CONFIG_A);
  endtask

  task automatic drop_events(int hits, int slices, logic [3:0] silent);
    int left = hits;
    link_silent <= silent;
    while (left > 0 || slices > 0) begin
      int now = left > 12 ? 1 + random_word() % 12 : left;
      @(negedge clk);
      hit_drop   <= 12'(( 64'd1 << now) - 1) << (random_word() % (13 - now));
      slice_drop <= slices > 0;
      left      -= now;
      if (slices > 0)
        slices--;
    end
    @(negedge clk);
    hit_drop   <= '0;
    slice_drop <= 1'b0;
  endtask

  // A first update takes the snapshot, a second copies it to positions 1, 0
  task automatic read_status(output logic [15:0] value);
    logic [63:0] bytes;
    ring_update();
    ring_idle(SETTLE_RING);
    ring_update();
    ring_idle(2);
    read_ring(bytes);
    expect_equal("positions 7 to 2 after a status read", bytes[63:16], ring_config());
    value = bytes[15:0];
  endtask

  task automatic test_status();
    logic [15:0] value;
    read_status(value);
    drop_events(37, 3, 4'b1010);
    read_status(value);
    expect_equal("status 37 hits, 3 slices, links 1010", value, {8'd37, 4'd3, 4'b1010});
    drop_events(300, 20, 4'b0001);
    read_status(value);
    expect_equal("status saturated", value, {8'hFF, 4'hF, 4'b0001});
    link_silent <= 4'b0000;
    read_status(value);
    expect_equal("status cleared", value, 16'h0000);
  endtask

  // An update while a transfer runs leaves positions 1 and 0 alone, so a
  // shift in the same cycle moves them as it would without the update
  task automatic test_status_hold();
    logic [7:0]  low;
    logic [7:0]  fresh = 8'hA5;
    logic [15:0] value;
    logic [63:0] bytes;
    link_silent <= 4'b0110;
    read_status(value);
    link_silent <= 4'b0000;
    expect_equal("status links 0110", value, 16'h0006);
    low = value[7:0];
    ring_update();
    wait (transfer_request);
    @(negedge ring_clk);
    ring_in_valid  <= 1'b1;
    ring_in_data   <= fresh;
    ring_in_update <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid  <= 1'b0;
    ring_in_update <= 1'b0;
    ring_idle(SETTLE_RING);
    read_ring(bytes);
    expect_equal("positions 1, 0 held during a transfer", bytes[15:0], {low, fresh});
    configure("after the hold", CONFIG_A);
  endtask

  // A ring reset in each ring cycle from the one after the update to the
  // end of the handshake. While the ring holds its request the core keeps A.
  // Later it has taken B. It never holds a mix.
  task automatic test_ring_reset_in_transfer();
    int   offset;
    bit   finished;
    bit   request_seen;
    logic request_at_reset;
    offset   = -1;
    finished = 0;
    while (!finished) begin
      request_seen = 0;
      if (offset < 0) begin
        ring_burst_open({CONFIG_B, 16'h0000}, 1);
      end else begin
        send_config(CONFIG_B);
      end
      fork
        begin
          repeat (offset) begin
            @(negedge ring_clk);
            request_seen |= transfer_request;
          end
        end
      join
      request_at_reset = transfer_request || !request_seen;
      finished         = !transfer_request && !transfer_acknowledge && !u_ring.running && request_seen;
      ring_reset(4);
      ring_idle(SETTLE_RING);
      close_slice();
      if (core_config() != CONFIG_A && core_config() != CONFIG_B)
        fail($sformatf("ring reset in ring cycle %0d after the update: core holds a mix %h", offset + 2, core_config()));
      else if (request_at_reset && core_config() != CONFIG_A)
        fail($sformatf("ring reset in ring cycle %0d after the update, request high: core took the new values", offset + 2));
      expect_equal("cell time after a ring reset in a transfer", cell_time, reference_cell_time(core_config()[47:32]));
      expect_equal("ring reset values", ring_config(), RESET_CONFIG);
      $display("ring reset in ring cycle %0d after the update, request %b: core holds %s",
               offset + 2, request_at_reset, core_config() == CONFIG_A ? "A" : "B");
      configure("restore A", CONFIG_A);
      offset++;
      if (offset > 40)
        fail("ring reset sweep did not reach the end of the handshake");
      finished |= offset > 40;
    end
  endtask

  // Core resets alone, in quiet and in every clk cycle of a transfer
  task automatic test_core_reset();
    for (int k = 0; k < 8; k++) begin
      core_reset_and_reload($sformatf("core reset %0d", k), 8 + random_word() % 8);
      check_core("reload", CONFIG_A);
      repeat (random_word() % 20) @(negedge clk);
    end
    for (int offset = 0; offset < 40; offset += 2) begin
      fork
        send_config(CONFIG_B);
        begin
          wait (transfer_request);
          repeat (offset) @(negedge clk);
          core_reset_and_reload($sformatf("core reset %0d cycles into a transfer", offset), 8);
        end
      join
      ring_idle(SETTLE_RING);
      close_slice();
      check_core("core reset in a transfer", CONFIG_B);
      configure("restore A", CONFIG_A);
    end
  endtask

  // Both resets: the core reloads the ring's reset values
  task automatic test_both_resets();
    fork
      ring_reset(4);
      core_reset_and_reload("both resets", 8);
    join
    ring_idle(SETTLE_RING);
    check_core("both resets", RESET_CONFIG);
    configure("restore A", CONFIG_A);
  endtask

  task automatic test_cell_time();
    logic [15:0] velocity [$] = '{16'h0000, 16'h0001, 16'h6F9E, 16'hFFFF, 16'd2688, 16'd2689};
    repeat (24)
      velocity.push_back(16'(random_word()));
    foreach (velocity[i]) begin
      logic [47:0] value = {velocity[i], CONFIG_A[31:0]};
      configure($sformatf("v %04h", velocity[i]), value);
      if (i < 4)
        $display("cell time for v = 0x%04h: %0d", velocity[i], cell_time);
    end
    configure("restore A", CONFIG_A);
  endtask

  // ---- Main -----------------------------------------------------------------
  initial begin
    logic [63:0] seed;
    real         ring_phase;

    errors         = 0;
    checks         = 0;
    ring_bytes     = 0;
    reload_worst   = 0;
    ring_model_on  = 0;
    clk            = 1'b0;
    ring_clk       = 1'b0;
    rst_n          = 1'b1;
    ring_rst_n     = 1'b1;
    ring_in_data   = '0;
    ring_in_valid  = 1'b0;
    ring_in_update = 1'b0;
    hit_drop       = '0;
    slice_drop     = 1'b0;
    link_silent    = '0;
    slice_close    = 1'b0;
    ring_model_reset();

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 64'h2545_f491_4f6c_dd1d + 64'h1234_5678;
    ring_phase   = real'(random_word() % 25000) / 1000.0;
    $display("config bench, seed %0d, ring_clk phase %0.3f ns", seed, ring_phase);

    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // Power-up: both resets twice, because a two-state simulator starts the
    // synchronizer outputs low and sees no falling edge in the first
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_model_on = 1;

    test_shift();
    test_first_load();
    test_apply_at_close();
    test_status();
    test_status_hold();
    test_cell_time();
    test_ring_reset_in_transfer();
    test_core_reset();
    test_both_resets();

    $display("checks %0d, ring bytes compared %0d, longest reload %0d cycles", checks, ring_bytes, reload_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
