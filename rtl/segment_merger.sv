// ============================================================================
// segment_merger.sv
// Round-robin merge of the tile results
// ============================================================================

module segment_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // ---- Tile result ports
  input  logic [3:0]       result_valid,
  input  logic [3:0][79:0] result_data,
  output logic [3:0]       result_ready,

  // ---- Segment port
  output logic [79:0]      seg_data,
  output logic             seg_valid
);

  localparam int TILES = 4;
  localparam int BYTES = 10;

  logic [TILES-1:0]               valid_seen;
  logic [TILES-1:0]               ready_seen;
  logic [TILES-1:0]               arrival;
  logic [TILES-1:0]               request;
  logic [TILES-1:0]               grant;
  logic [TILES-1:0][1:0]          count;
  logic [TILES-1:0][1:0]          count_next;
  logic [TILES-1:0]               write_slot;
  logic [TILES-1:0]               write_slot_next;
  logic [TILES-1:0]               head_slot;
  logic [TILES-1:0][1:0][79:0]    slot_data;
  logic [TILES-1:0][79:0]         head_data;
  logic [1:0]                     last_tile;
  logic [1:0]                     grant_tile;
  logic                           grant_any;
  logic [79:0]                    merged_data;

  // ---- Tile buffers ----------------------------------------------------------
  // Each tile has two slots that take result_data straight from the pins.
  // A slot is written whenever ready is high and kept only when the valid
  // seen one cycle later says that a segment was taken. Ready is held low
  // whenever the stored segments plus the one that may still arrive could
  // fill both slots, so no taken segment ever lacks a slot, and a tile that
  // is served every cycle keeps ready high.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign arrival[t]         = valid_seen[t] && ready_seen[t];
    assign request[t]         = count[t] != 2'd0 || arrival[t];
    assign count_next[t]      = count[t] + 2'(arrival[t]) - 2'(grant[t]);
    assign write_slot_next[t] = write_slot[t] ^ arrival[t];
    assign head_data[t]       = head_slot[t] ? slot_data[t][1] : slot_data[t][0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_seen[t]   <= 1'b0;
        ready_seen[t]   <= 1'b0;
        result_ready[t] <= 1'b0;
        count[t]        <= 2'd0;
        write_slot[t]   <= 1'b0;
        head_slot[t]    <= 1'b0;
      end else begin
        valid_seen[t]   <= result_valid[t];
        ready_seen[t]   <= result_ready[t];
        result_ready[t] <= 3'(count_next[t]) + 3'(result_ready[t]) <= 3'd1;
        count[t]        <= count_next[t];
        write_slot[t]   <= write_slot_next[t];
        head_slot[t]    <= head_slot[t] ^ grant[t];
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      for (genvar k = 0; k < BYTES; k++) begin : g_byte
        logic       gated_clk;
        logic [7:0] stored;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (result_ready[t] && write_slot_next[t] == 1'(s)),
          .test_enable (test_enable),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          stored <= result_data[t][8*k +: 8];
        end

        assign slot_data[t][s][8*k +: 8] = stored;
      end
    end
  end

  // ---- Round robin -----------------------------------------------------------
  // The search starts at the tile after the one served last.
  // The candidate is an unsigned two-bit sum, so that the index wraps from
  // tile 3 to tile 0. A size cast of a signed sum stays signed, and a strict
  // simulator then reads tiles 2 and 3 as negative indices.
  always_comb begin
    logic [1:0] candidate;
    grant      = '0;
    grant_tile = last_tile;
    grant_any  = 1'b0;
    for (int offset = 1; offset <= TILES; offset++) begin
      candidate = last_tile + 2'(offset);
      if (!grant_any && request[candidate]) begin
        grant_any  = 1'b1;
        grant_tile = candidate;
      end
    end
    grant[grant_tile] = grant_any;
  end

  always_comb begin
    merged_data = '0;
    for (int t = 0; t < TILES; t++) begin
      merged_data = merged_data | (head_data[t] & {80{grant[t]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tile <= 2'd0;
      seg_valid <= 1'b0;
    end else begin
      last_tile <= grant_tile;
      seg_valid <= grant_any;
    end
  end

  // ---- Segment register ------------------------------------------------------
  for (genvar k = 0; k < BYTES; k++) begin : g_segment
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_any),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= merged_data[8*k +: 8];
    end

    assign seg_data[8*k +: 8] = stored;
  end

endmodule
