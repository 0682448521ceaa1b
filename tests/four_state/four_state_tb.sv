// ============================================================================
// four_state_tb.sv
// Control outputs stay known after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ---- Settings -------------------------------------------------------------
  // A reset length below 0 leaves that reset unasserted.
  int core_reset_cycles = 8;
  int ring_reset_cycles = 4;
  int run_cycles        = 600;
  int stim_start        = 70;
  int stim_cycles       = 300;
  int max_reports       = 20;
  int ring_update       = 1;
  string stim_file      = "";

  // ---- Ports ----------------------------------------------------------------
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [31:0]  hit_data [4];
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

  always #3.635 clk = ~clk;
  always #12.5 ring_clk = ~ring_clk;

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
    .scan_in         (5'b00000),
    .scan_out        (scan_out)
  );

  // ---- Bookkeeping ----------------------------------------------------------
  int  core_cycle;
  int  ring_cycle;
  bit  core_released;
  bit  ring_released;
  int  checks;
  int  failures;
  int  segments;
  int  readout_words;
  int  ring_words;

  task automatic check(input string name, input logic [127:0] value, input string domain, input int cycle);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= max_reports) begin
        $display("FOUR STATE FAIL: %s is %h at %t, %s cycle %0d after reset", name, value, $realtime, domain, cycle);
      end
    end
  endtask

  initial $timeformat(-9, 2, " ns", 0);

  // ---- Resets ---------------------------------------------------------------
  // Each reset starts high for three rising edges of its clock, so that the
  // synchronizer and the tile reset stages release before it is asserted.
  // A two-state simulator starts their outputs low, and the registers behind
  // them would see no falling edge and keep their initial values. The reset
  // is asserted and released at falling clock edges, the release after the
  // given number of rising edges.
  initial begin
    rst_n = 1'b1;
    #1;
    if (core_reset_cycles >= 0) begin
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (core_reset_cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    core_released = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b1;
    #1;
    if (ring_reset_cycles >= 0) begin
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (ring_reset_cycles) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    ring_released = 1'b1;
  end

  // ---- Core stimulus --------------------------------------------------------
  // Hit words come from a case file of the functional testbench, one 132-bit
  // line per cycle with link l in bits 33l+32 to 33l.
  logic [131:0] stimulus [16384];

  initial begin
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset=%d", ring_reset_cycles));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("stim_start=%d", stim_start));
    void'($value$plusargs("stim_cycles=%d", stim_cycles));
    void'($value$plusargs("ring_update=%d", ring_update));
    if ($value$plusargs("stim=%s", stim_file)) begin
      if (stim_cycles > 16384) begin
        $display("FOUR STATE FAIL: at most 16384 stimulus lines");
        $finish;
      end
      $readmemh(stim_file, stimulus);
    end else begin
      stim_cycles = 0;
    end
    for (int link = 0; link < 4; link++) begin
      hit_data[link]  = 32'h0;
      hit_valid[link] = 1'b0;
    end
    rdo_in_data  = '0;
    rdo_in_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (core_released) begin
      core_cycle <= core_cycle + 1;
    end
  end

  // Inputs change at the falling edge, away from the sampling edge
  always @(negedge clk) begin
    int index;
    index = core_cycle - stim_start;
    for (int link = 0; link < 4; link++) begin
      if (core_released && index >= 0 && index < stim_cycles) begin
        {hit_valid[link], hit_data[link]} = stimulus[index][33*link +: 33];
        if ($isunknown({hit_valid[link], hit_data[link]})) begin
          $display("FOUR STATE FAIL: stimulus line %0d of %s unreadable", index, stim_file);
          failures++;
        end
      end else begin
        hit_valid[link] = 1'b0;
        hit_data[link]  = 32'h0;
      end
    end
    rdo_in_valid = core_released && (core_cycle % 5 == 2);
    rdo_in_data  = {4{32'(core_cycle)}};
  end

  // ---- Ring stimulus --------------------------------------------------------
  // Eight bytes of the reset configuration and an update, 40 ring cycles
  // after the ring reset
  logic [7:0] ring_bytes [8] = '{8'h6F, 8'h9E, 8'h00, 8'h00, 8'h04, 8'h00, 8'hA5, 8'h5A};

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  initial begin
    ring_in_data   = 8'h00;
    ring_in_valid  = 1'b0;
    ring_in_update = 1'b0;
  end

  always @(negedge ring_clk) begin
    ring_in_valid  = ring_update != 0 && ring_released && ring_cycle >= 40 && ring_cycle < 48;
    ring_in_data   = ring_in_valid ? ring_bytes[ring_cycle - 40] : 8'h00;
    ring_in_update = ring_update != 0 && ring_released && ring_cycle == 48;
  end

  // ---- Checks ---------------------------------------------------------------
  always @(negedge clk) begin
    if (core_released) begin
      check("seg_valid", seg_valid, "clk", core_cycle);
      check("rdo_out_valid", rdo_out_valid, "clk", core_cycle);
      check("scan_out", scan_out, "clk", core_cycle);
      if (seg_valid === 1'b1) begin
        segments++;
        $display("segment %0d %h", core_cycle, seg_data);
        check("seg_data while seg_valid", seg_data, "clk", core_cycle);
      end
      if (rdo_out_valid === 1'b1) begin
        readout_words++;
        check("rdo_out_data while rdo_out_valid", rdo_out_data, "clk", core_cycle);
      end

      // Tile load and result handshakes
      check("u_tile0 load_ready", dut.u_tile0.load_ready, "clk", core_cycle);
      check("u_tile1 load_ready", dut.u_tile1.load_ready, "clk", core_cycle);
      check("u_tile2 load_ready", dut.u_tile2.load_ready, "clk", core_cycle);
      check("u_tile3 load_ready", dut.u_tile3.load_ready, "clk", core_cycle);
      check("u_tile0 result_valid", dut.u_tile0.result_valid, "clk", core_cycle);
      check("u_tile1 result_valid", dut.u_tile1.result_valid, "clk", core_cycle);
      check("u_tile2 result_valid", dut.u_tile2.result_valid, "clk", core_cycle);
      check("u_tile3 result_valid", dut.u_tile3.result_valid, "clk", core_cycle);
      check("u_tile0 load_valid", dut.u_tile0.load_valid, "clk", core_cycle);
      check("u_tile1 load_valid", dut.u_tile1.load_valid, "clk", core_cycle);
      check("u_tile2 load_valid", dut.u_tile2.load_valid, "clk", core_cycle);
      check("u_tile3 load_valid", dut.u_tile3.load_valid, "clk", core_cycle);
      check("load_header", dut.load_header, "clk", core_cycle);
      check("load_last", dut.load_last, "clk", core_cycle);
      check("result_ready", dut.result_ready, "clk", core_cycle);

      // Status of the interface specification, section 10.3, and the core
      // side of the transfer
      check("link_silent", dut.link_silent, "clk", core_cycle);
      check("status", dut.status, "clk", core_cycle);
      check("hit_drop", dut.hit_drop, "clk", core_cycle);
      check("queue_drop", dut.queue_drop, "clk", core_cycle);
      check("transfer_acknowledge", dut.transfer_acknowledge, "clk", core_cycle);
      check("reload_request", dut.reload_request, "clk", core_cycle);
      check("config_valid", dut.config_valid, "clk", core_cycle);
      check("fit_load", dut.fit_load, "clk", core_cycle);
      check("slice_close", dut.slice_close, "clk", core_cycle);
      check("open_valid", dut.open_valid, "clk", core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      check("ring_out_valid", ring_out_valid, "ring_clk", ring_cycle);
      check("ring_out_update", ring_out_update, "ring_clk", ring_cycle);
      check("transfer_request", dut.transfer_request, "ring_clk", ring_cycle);
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        check("ring_out_data while ring_out_valid", ring_out_data, "ring_clk", ring_cycle);
      end
    end
  end

  // ---- End ------------------------------------------------------------------
  initial begin
    wait (core_released && ring_released);
    wait (core_cycle == run_cycles);
    @(negedge clk);
    $display("checks %0d, failures %0d, core cycles %0d, ring cycles %0d, segments %0d, readout words %0d, ring bytes %0d",
             checks, failures, core_cycle, ring_cycle, segments, readout_words, ring_words);
    if (failures == 0 && checks > 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown values", failures);
    end
    $finish;
  end

endmodule
