// ============================================================================
// config_sync.sv
// Core side of the configuration transfer and status
// ============================================================================

module config_sync (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_rst_n,
  input  logic             test_enable,

  // ---- Transfer from the ring
  input  logic             transfer_request,
  input  logic [5:0][7:0]  transfer_data,
  output logic             transfer_acknowledge,
  output logic             reload_request,
  output logic [15:0]      status,

  // ---- Status events
  input  logic [11:0]      hit_drop,
  input  logic             slice_drop,
  input  logic [3:0]       link_silent,

  // ---- Applied configuration
  input  logic             slice_close,
  output logic             config_valid,
  output logic [3:0][3:0]  time_offset,

  // ---- Fit values, taken by the tile copies when fit_load is high
  output logic             fit_load,
  output logic [15:0]      fit_drift_velocity,
  output logic [15:0]      fit_cell_time,
  output logic [15:0]      fit_chi2_cut
);

  logic            request_sync;
  logic            ring_reset_n;
  logic            ring_reset_seen;
  logic            taking;
  logic            capture;
  logic            finish;
  logic            commit;
  logic            abort;
  logic            reload_needed;
  logic [5:0][7:0] shadow;
  logic [5:0][7:0] received;
  logic            divider_start;
  logic            divider_busy;
  logic            divider_done;
  logic [15:0]     divided_cell_time;
  logic            pending;
  logic            apply;
  logic [3:0]      drop_count;
  logic [3:0]      drop_count_next;
  logic            slice_drop_seen;
  logic [8:0]      hits_dropped_sum;
  logic [4:0]      slices_dropped_sum;
  logic [7:0]      hits_dropped;
  logic [3:0]      slices_dropped;

  // ---- Synchronizers ---------------------------------------------------------
  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (transfer_request),
    .data_out (request_sync)
  );

  // The flag is the only clk register that the ring reset reaches without a
  // clock. Scan shift holds the ring reset off it, so that in shift the pin
  // drives ring_clk registers alone and no reset path crosses the clocks.
  assign ring_reset_n = ring_rst_n || test_enable;

  // The flag is set at once by the ring reset and clears two cycles after
  // the ring reset ends. A request dropped by the ring reset takes two
  // cycles to arrive, so it always finds the flag set.
  sync_cell #(
    .RESET_VALUE (1)
  ) u_ring_reset_flag (
    .clk      (clk),
    .rst_n    (ring_reset_n),
    .data_in  (1'b0),
    .data_out (ring_reset_seen)
  );

  // ---- Handshake -------------------------------------------------------------
  // The shadow is taken when the request arrives, and committed only when the
  // request falls with no ring reset seen since the capture. A ring reset at
  // any point while the ring holds its request leaves the core as it was.
  assign capture = !taking && request_sync && !divider_busy;
  assign finish  = taking && !request_sync;
  assign commit  = finish && !abort && !ring_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking               <= 1'b0;
      abort                <= 1'b0;
      transfer_acknowledge <= 1'b0;
    end else begin
      if (capture) begin
        taking               <= 1'b1;
        abort                <= ring_reset_seen;
        transfer_acknowledge <= 1'b1;
      end else if (finish) begin
        taking               <= 1'b0;
        transfer_acknowledge <= 1'b0;
      end else if (taking) begin
        abort <= abort || ring_reset_seen;
      end
    end
  end

  // Reload request from a core reset until a transfer is committed. It is
  // lowered while a transfer runs, so that the ring starts no second one when
  // the acknowledge falls, and raised again when that transfer is aborted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_needed  <= 1'b1;
      reload_request <= 1'b1;
    end else begin
      if (commit) begin
        reload_needed <= 1'b0;
      end
      if (capture) begin
        reload_request <= 1'b0;
      end else if (finish) begin
        reload_request <= reload_needed && !commit;
      end
    end
  end

  // ---- Shadow and received configuration -------------------------------------
  for (genvar k = 0; k < 6; k++) begin : g_received
    logic       shadow_clk;
    logic       received_clk;
    logic [7:0] shadow_byte;
    logic [7:0] received_byte;

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    clock_gate u_received_gate (
      .clk         (clk),
      .enable      (commit),
      .test_enable (test_enable),
      .gated_clk   (received_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_byte <= transfer_data[k];
    end

    always_ff @(posedge received_clk) begin
      received_byte <= shadow[k];
    end

    assign shadow[k]   = shadow_byte;
    assign received[k] = received_byte;
  end

  // ---- Cell drift time -------------------------------------------------------
  assign divider_start = commit;

  drift_time_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (divider_start),
    .drift_velocity ({shadow[5], shadow[4]}),
    .busy           (divider_busy),
    .done           (divider_done),
    .cell_time      (divided_cell_time)
  );

  // ---- Pending and applied configuration -------------------------------------
  // A new commit discards a configuration still pending, and the divider
  // output stays put until the next commit, so it serves as the pending
  // cell time. Without a valid configuration the result applies at once.
  assign apply = (pending || divider_done) && (slice_close || !config_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (commit || apply) begin
        pending <= 1'b0;
      end else if (divider_done) begin
        pending <= 1'b1;
      end
      if (apply) begin
        config_valid <= 1'b1;
      end
    end
  end

  // The offsets are held here. The fit values are held in a copy next to
  // each tile, which loads at the same edge.
  logic [1:0][7:0] offsets;

  for (genvar k = 0; k < 2; k++) begin : g_offsets
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (apply),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= received[k+2];
    end

    assign offsets[k] = stored;
  end

  assign time_offset[0] = offsets[1][3:0];
  assign time_offset[1] = offsets[1][7:4];
  assign time_offset[2] = offsets[0][3:0];
  assign time_offset[3] = offsets[0][7:4];

  assign fit_load           = apply;
  assign fit_drift_velocity = {received[5], received[4]};
  assign fit_cell_time      = divided_cell_time;
  assign fit_chi2_cut       = {received[1], received[0]};

  // ---- Status counters -------------------------------------------------------
  // The drop pulses are counted one cycle late to keep the saturating add
  // inside one stage.
  logic [2:0][2:0] group_drops;

  for (genvar g = 0; g < 3; g++) begin : g_drop_group
    assign group_drops[g] = 3'(hit_drop[4*g]) + 3'(hit_drop[4*g+1]) + 3'(hit_drop[4*g+2]) + 3'(hit_drop[4*g+3]);
  end

  assign drop_count_next = 4'(group_drops[0]) + 4'(group_drops[1]) + 4'(group_drops[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count      <= 4'd0;
      slice_drop_seen <= 1'b0;
    end else begin
      drop_count      <= drop_count_next;
      slice_drop_seen <= slice_drop;
    end
  end

  assign hits_dropped_sum   = (commit ? 9'd0 : {1'b0, hits_dropped}) + {5'd0, drop_count};
  assign slices_dropped_sum = (commit ? 5'd0 : {1'b0, slices_dropped}) + {4'd0, slice_drop_seen};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_dropped   <= 8'd0;
      slices_dropped <= 4'd0;
    end else begin
      hits_dropped   <= hits_dropped_sum[8] ? 8'hFF : hits_dropped_sum[7:0];
      slices_dropped <= slices_dropped_sum[4] ? 4'hF : slices_dropped_sum[3:0];
    end
  end

  // ---- Status snapshot -------------------------------------------------------
  // The snapshot changes only at a commit, while the ring holds positions 1
  // and 0, and while the ring reset flag is set. The flag clears it from the
  // first clk edge of a ring reset, when the ring's own registers are
  // already held in reset, to two edges after the release, so no ring_clk
  // register samples it while it changes. The core reset leaves it alone,
  // because the ring sees a core reset only through its reload synchronizer.
  always_ff @(posedge clk) begin
    if (ring_reset_seen) begin
      status <= 16'h0000;
    end else if (commit) begin
      status <= {hits_dropped, slices_dropped, link_silent};
    end
  end

endmodule
