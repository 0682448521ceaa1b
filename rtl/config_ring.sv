// ============================================================================
// config_ring.sv
// Configuration ring, registers and transfer request
// ============================================================================

module config_ring (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             test_enable,

  // ---- Ring ports
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  input  logic             ring_in_update,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,
  output logic             ring_out_update,

  // ---- Transfer to the core
  output logic             transfer_request,
  output logic [5:0][7:0]  transfer_data,
  input  logic             transfer_acknowledge,
  input  logic             reload_request,
  input  logic [15:0]      status
);

  // Configuration bytes 5 to 0 hold ring positions 7 to 2
  localparam logic [47:0] CONFIGURATION_RESET = 48'h6F9E_00_00_0400;
  localparam logic [63:0] POSITION_RESET      = {CONFIGURATION_RESET, 16'h0000};

  logic [7:0][7:0] position;
  logic [5:0][7:0] configuration;
  logic            acknowledge_sync;
  logic            reload_sync;
  logic            running;
  logic            running_previous;
  logic            status_hold;
  logic            update_pending;
  logic            start;
  logic            status_copy;
  logic [7:0]      position_enable;
  logic [7:0][7:0] position_next;
  logic [5:0][7:0] configuration_next;

  // ---- Core handshake inputs -------------------------------------------------
  sync_cell u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (transfer_acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_cell u_reload_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (reload_request),
    .data_out (reload_sync)
  );

  // ---- Transfer control ------------------------------------------------------
  // A transfer runs from the request until the acknowledge has fallen again.
  // The core changes its status snapshot only inside that span. A core reset
  // that meets the commit can leave the snapshot part loaded until the
  // reload, so the status is also held while the core asks for a reload.
  // The hold lasts one cycle past the transfer, because an acknowledge and a
  // reload request that change at the same core edge can pass their
  // synchronizers one cycle apart.
  assign running     = transfer_request || acknowledge_sync;
  assign status_hold = running || running_previous || reload_sync;
  assign start       = !running && (update_pending || reload_sync);
  assign status_copy = ring_in_update && !status_hold;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      transfer_request <= 1'b0;
      running_previous <= 1'b0;
      update_pending   <= 1'b0;
    end else begin
      if (start) begin
        transfer_request <= 1'b1;
      end else if (acknowledge_sync) begin
        transfer_request <= 1'b0;
      end
      running_previous <= running;
      update_pending   <= ring_in_update || (update_pending && !start);
    end
  end

  // ---- Shift chain -----------------------------------------------------------
  always_comb begin
    for (int k = 7; k > 1; k--) begin
      position_next[k]   = position[k-1];
      position_enable[k] = ring_in_valid;
    end
    position_next[1]   = status_copy ? status[15:8] : position[0];
    position_next[0]   = status_copy ? status[7:0] : ring_in_data;
    position_enable[1] = ring_in_valid || status_copy;
    position_enable[0] = ring_in_valid || status_copy;
  end

  for (genvar k = 0; k < 8; k++) begin : g_position
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (position_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        stored <= POSITION_RESET[8*k +: 8];
      end else begin
        stored <= position_next[k];
      end
    end

    assign position[k] = stored;
  end

  // ---- Configuration registers -----------------------------------------------
  // An update copies the positions as they stand after a shift of the same
  // cycle.
  for (genvar k = 0; k < 6; k++) begin : g_configuration
    logic       gated_clk;
    logic [7:0] stored;

    assign configuration_next[k] = ring_in_valid ? position[k+1] : position[k+2];

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (ring_in_update),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        stored <= CONFIGURATION_RESET[8*k +: 8];
      end else begin
        stored <= configuration_next[k];
      end
    end

    assign configuration[k] = stored;
  end

  // ---- Held transfer data ----------------------------------------------------
  // Loaded with the request and stable until the next one, which waits for
  // the acknowledge of this one to fall.
  for (genvar k = 0; k < 6; k++) begin : g_transfer
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (start),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= configuration[k];
    end

    assign transfer_data[k] = stored;
  end

  // ---- Ring output -----------------------------------------------------------
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
    end else begin
      ring_out_data <= position[7];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid  <= 1'b0;
      ring_out_update <= 1'b0;
    end else begin
      ring_out_valid  <= ring_in_valid;
      ring_out_update <= ring_in_update;
    end
  end

endmodule
