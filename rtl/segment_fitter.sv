// ============================================================================
// segment_fitter.sv
// Top level of the drift-tube segment fitter
// ============================================================================

module segment_fitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // ---- Hit links
  input  logic [31:0]  hit_l0_data,
  input  logic         hit_l0_valid,
  input  logic [31:0]  hit_l1_data,
  input  logic         hit_l1_valid,
  input  logic [31:0]  hit_l2_data,
  input  logic         hit_l2_valid,
  input  logic [31:0]  hit_l3_data,
  input  logic         hit_l3_valid,

  // ---- Segment port
  output logic [79:0]  seg_data,
  output logic         seg_valid,

  // ---- Readout bus
  input  logic [127:0] rdo_in_data,
  input  logic         rdo_in_valid,
  output logic [127:0] rdo_out_data,
  output logic         rdo_out_valid,

  // ---- Configuration ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_update,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_update,

  // ---- Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int TILES  = 4;
  localparam int LINKS  = 4;
  localparam int GROUPS = 8;
  localparam int HEAD_RUNS = 3;

  // ---- Resets ----------------------------------------------------------------
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_sync_rst_n)
  );

  // One register per tile carries the core reset across the die. The test
  // mode bypass follows that register, so that no shifting scan register
  // drives a tile reset.
  logic [TILES-1:0] tile_reset_stage;
  logic [TILES-1:0] tile_rst_n;

  for (genvar k = 0; k < TILES; k++) begin : g_tile_reset
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tile_reset_stage[k] <= 1'b0;
      end else begin
        tile_reset_stage[k] <= 1'b1;
      end
    end

    assign tile_rst_n[k] = test_mode ? rst_n : tile_reset_stage[k];
  end

  // ---- Configuration ---------------------------------------------------------
  logic             transfer_request;
  logic [5:0][7:0]  transfer_data;
  logic             transfer_acknowledge;
  logic             reload_request;
  logic [15:0]      status;
  logic [11:0]      hit_drop;
  logic             queue_drop;
  logic             slice_close;
  logic             config_valid;
  logic [3:0][3:0]  time_offset;
  logic             fit_load;
  logic [15:0]      fit_drift_velocity;
  logic [15:0]      fit_cell_time;
  logic [15:0]      fit_chi2_cut;
  logic [LINKS-1:0] link_silent;

  config_ring u_config_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .test_enable          (scan_en),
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

  config_sync u_config_sync (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_enable          (scan_en),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .reload_request       (reload_request),
    .status               (status),
    .hit_drop             (hit_drop),
    .slice_drop           (queue_drop),
    .link_silent          (link_silent),
    .slice_close          (slice_close),
    .config_valid         (config_valid),
    .time_offset          (time_offset),
    .fit_load             (fit_load),
    .fit_drift_velocity   (fit_drift_velocity),
    .fit_cell_time        (fit_cell_time),
    .fit_chi2_cut         (fit_chi2_cut)
  );

  // ---- Tile configuration registers ------------------------------------------
  // One copy in the column drives the cfg_ pins of all four tiles. It loads
  // the fit values at the slice close that applies them.
  logic [5:0][7:0] tile_config_next;
  logic [5:0][7:0] tile_config;

  assign tile_config_next = {fit_drift_velocity, fit_cell_time, fit_chi2_cut};

  for (genvar b = 0; b < 6; b++) begin : g_tile_config
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fit_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= tile_config_next[b];
    end

    assign tile_config[b] = stored;
  end

  // ---- Link receivers --------------------------------------------------------
  logic [LINKS-1:0][31:0] hit_data;
  logic [LINKS-1:0]       hit_valid;
  logic [LINKS-1:0]       link_active;
  logic [LINKS-1:0][16:0] link_time;
  logic [LINKS-1:0]       link_past;
  logic [12:0]            open_slice;
  logic [LINKS-1:0]       head_valid;
  logic [LINKS-1:0][5:0]  head_cell;
  logic [LINKS-1:0][16:0] head_time;
  logic [LINKS-1:0]       head_pop;
  logic [LINKS-1:0]       buffer_drop;
  logic [LINKS-1:0]       late_drop;
  logic [LINKS-1:0]       ring_drop;

  assign hit_data  = {hit_l3_data, hit_l2_data, hit_l1_data, hit_l0_data};
  assign hit_valid = {hit_l3_valid, hit_l2_valid, hit_l1_valid, hit_l0_valid};

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    link_receiver u_receiver (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .hit_data     (hit_data[l]),
      .hit_valid    (hit_valid[l]),
      .config_valid (config_valid),
      .offset       (time_offset[l]),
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

  assign hit_drop = {ring_drop, late_drop, buffer_drop};

  // ---- Feeder and group memories ---------------------------------------------
  logic                     open_valid;
  logic [12:0]              close_slice;
  logic                     hits_pending;
  logic [LINKS-1:0][63:0]   slice_map;
  logic [GROUPS-1:0][8:0]   write_pointer;
  logic [GROUPS-1:0][8:0]   oldest_pointer;
  logic [1:0]               oldest_update;
  logic [2:0]               oldest_update_group;
  logic [1:0][8:0]          oldest_update_pointer;
  logic [1:0]               read_request;
  logic [2:0]               read_group;
  logic [1:0][7:0]          read_address;
  logic [1:0]               read_grant;
  logic                     dispatch_idle;
  logic [12:0]              threshold_base;
  logic [GROUPS-1:0][12:0]  read_slice;
  logic [GROUPS-1:0][8:0]   read_link;
  logic [GROUPS-1:0]        group_emptied;
  logic [GROUPS-1:0][8:0]   start_pointer;
  logic [GROUPS-1:0]        memory_enable;
  logic [GROUPS-1:0]        memory_write;
  logic [GROUPS-1:0]        memory_link;
  logic [GROUPS-1:0][7:0]   memory_address;
  logic [GROUPS-1:0][31:0]  memory_data;
  logic [GROUPS-1:0][31:0]  read_data;

  hit_feeder #(
    .RUNS (HEAD_RUNS)
  ) u_feeder (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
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

  // The memories keep their own names, which the floorplan places by.
  hit_memory u_memory0 (.clk(clk), .memory_enable(memory_enable[0]), .write_enable(memory_write[0]), .link_only(memory_link[0]), .address(memory_address[0]), .write_data(memory_data[0]), .read_data(read_data[0]));
  hit_memory u_memory1 (.clk(clk), .memory_enable(memory_enable[1]), .write_enable(memory_write[1]), .link_only(memory_link[1]), .address(memory_address[1]), .write_data(memory_data[1]), .read_data(read_data[1]));
  hit_memory u_memory2 (.clk(clk), .memory_enable(memory_enable[2]), .write_enable(memory_write[2]), .link_only(memory_link[2]), .address(memory_address[2]), .write_data(memory_data[2]), .read_data(read_data[2]));
  hit_memory u_memory3 (.clk(clk), .memory_enable(memory_enable[3]), .write_enable(memory_write[3]), .link_only(memory_link[3]), .address(memory_address[3]), .write_data(memory_data[3]), .read_data(read_data[3]));
  hit_memory u_memory4 (.clk(clk), .memory_enable(memory_enable[4]), .write_enable(memory_write[4]), .link_only(memory_link[4]), .address(memory_address[4]), .write_data(memory_data[4]), .read_data(read_data[4]));
  hit_memory u_memory5 (.clk(clk), .memory_enable(memory_enable[5]), .write_enable(memory_write[5]), .link_only(memory_link[5]), .address(memory_address[5]), .write_data(memory_data[5]), .read_data(read_data[5]));
  hit_memory u_memory6 (.clk(clk), .memory_enable(memory_enable[6]), .write_enable(memory_write[6]), .link_only(memory_link[6]), .address(memory_address[6]), .write_data(memory_data[6]), .read_data(read_data[6]));
  hit_memory u_memory7 (.clk(clk), .memory_enable(memory_enable[7]), .write_enable(memory_write[7]), .link_only(memory_link[7]), .address(memory_address[7]), .write_data(memory_data[7]), .read_data(read_data[7]));

  // Slice and link fields of each read data register, for the group's run fetch
  for (genvar g = 0; g < GROUPS; g++) begin : g_read_fields
    assign read_slice[g] = read_data[g][16:4];
    assign read_link[g]  = read_data[g][31:23];
  end

  // ---- Dispatcher ------------------------------------------------------------
  logic [TILES-1:0]        load_valid;
  logic [TILES-1:0]        load_header;
  logic [TILES-1:0]        load_last;
  logic [TILES-1:0][1:0]   load_enable;
  logic [TILES-1:0][4:0]   load_address_a;
  logic [TILES-1:0][4:0]   load_address_b;
  logic [TILES-1:0][15:0]  load_data_a;
  logic [TILES-1:0][15:0]  load_data_b;
  logic [TILES-1:0]        load_ready;

  window_dispatcher u_dispatcher (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .link_active           (link_active),
    .link_silent           (link_silent),
    .link_time             (link_time),
    .link_past             (link_past),
    .hits_pending          (hits_pending),
    .slice_map             (slice_map),
    .config_load           (fit_load),
    .config_cell_time      (fit_cell_time),
    .open_valid            (open_valid),
    .open_slice            (open_slice),
    .slice_close           (slice_close),
    .close_slice           (close_slice),
    .write_pointer         (write_pointer),
    .oldest_pointer        (oldest_pointer),
    .start_pointer         (start_pointer),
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

  // ---- Fitter tiles ----------------------------------------------------------
  logic [TILES-1:0]        result_valid;
  logic [TILES-1:0][79:0]  result_data;
  logic [TILES-1:0]        result_ready;
  logic [TILES-1:0][3:0]   tile_scan_out;

  fitter_tile u_tile0 (
    .clk                (clk),
    .rst_n              (tile_rst_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (tile_scan_out[0]),
    .load_valid         (load_valid[0]),
    .load_header        (load_header[0]),
    .load_last          (load_last[0]),
    .load_enable        (load_enable[0]),
    .load_address_a     (load_address_a[0]),
    .load_address_b     (load_address_b[0]),
    .load_data_a        (load_data_a[0]),
    .load_data_b        (load_data_b[0]),
    .load_ready         (load_ready[0]),
    .result_valid       (result_valid[0]),
    .result_data        (result_data[0]),
    .result_ready       (result_ready[0]),
    .cfg_drift_velocity ({tile_config[5], tile_config[4]}),
    .cfg_cell_time      ({tile_config[3], tile_config[2]}),
    .cfg_chi2_cut       ({tile_config[1], tile_config[0]})
  );

  fitter_tile u_tile1 (
    .clk                (clk),
    .rst_n              (tile_rst_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_out[0]),
    .scan_out           (tile_scan_out[1]),
    .load_valid         (load_valid[1]),
    .load_header        (load_header[1]),
    .load_last          (load_last[1]),
    .load_enable        (load_enable[1]),
    .load_address_a     (load_address_a[1]),
    .load_address_b     (load_address_b[1]),
    .load_data_a        (load_data_a[1]),
    .load_data_b        (load_data_b[1]),
    .load_ready         (load_ready[1]),
    .result_valid       (result_valid[1]),
    .result_data        (result_data[1]),
    .result_ready       (result_ready[1]),
    .cfg_drift_velocity ({tile_config[5], tile_config[4]}),
    .cfg_cell_time      ({tile_config[3], tile_config[2]}),
    .cfg_chi2_cut       ({tile_config[1], tile_config[0]})
  );

  fitter_tile u_tile2 (
    .clk                (clk),
    .rst_n              (tile_rst_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_out[1]),
    .scan_out           (tile_scan_out[2]),
    .load_valid         (load_valid[2]),
    .load_header        (load_header[2]),
    .load_last          (load_last[2]),
    .load_enable        (load_enable[2]),
    .load_address_a     (load_address_a[2]),
    .load_address_b     (load_address_b[2]),
    .load_data_a        (load_data_a[2]),
    .load_data_b        (load_data_b[2]),
    .load_ready         (load_ready[2]),
    .result_valid       (result_valid[2]),
    .result_data        (result_data[2]),
    .result_ready       (result_ready[2]),
    .cfg_drift_velocity ({tile_config[5], tile_config[4]}),
    .cfg_cell_time      ({tile_config[3], tile_config[2]}),
    .cfg_chi2_cut       ({tile_config[1], tile_config[0]})
  );

  fitter_tile u_tile3 (
    .clk                (clk),
    .rst_n              (tile_rst_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (tile_scan_out[2]),
    .scan_out           (tile_scan_out[3]),
    .load_valid         (load_valid[3]),
    .load_header        (load_header[3]),
    .load_last          (load_last[3]),
    .load_enable        (load_enable[3]),
    .load_address_a     (load_address_a[3]),
    .load_address_b     (load_address_b[3]),
    .load_data_a        (load_data_a[3]),
    .load_data_b        (load_data_b[3]),
    .load_ready         (load_ready[3]),
    .result_valid       (result_valid[3]),
    .result_data        (result_data[3]),
    .result_ready       (result_ready[3]),
    .cfg_drift_velocity ({tile_config[5], tile_config[4]}),
    .cfg_cell_time      ({tile_config[3], tile_config[2]}),
    .cfg_chi2_cut       ({tile_config[1], tile_config[0]})
  );

  // ---- Segment merger --------------------------------------------------------
  segment_merger u_merger (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .seg_data     (seg_data),
    .seg_valid    (seg_valid)
  );

  // ---- Readout bus -----------------------------------------------------------
  readout_pipe u_readout (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .in_data     (rdo_in_data),
    .in_valid    (rdo_in_valid),
    .out_data    (rdo_out_data),
    .out_valid   (rdo_out_valid)
  );

  // ---- Scan ------------------------------------------------------------------
  // Chains 0 to 3 run through the tiles here. The top's own registers are
  // stitched after synthesis, between tile 3 and the scan outputs, and chain 4
  // through the ring registers.
  assign scan_out = 5'b00000;

endmodule
