// ============================================================================
// hit_feeder.sv
// Group ring writes, ring pointers and slice hit maps
// ============================================================================

module hit_feeder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][5:0]  head_cell,
  input  logic [3:0][16:0] head_time,
  output logic [3:0]       head_pop,
  input  logic             open_valid,
  input  logic [12:0]      open_slice,
  input  logic             slice_close,
  input  logic [12:0]      close_slice,
  output logic             hits_pending,
  output logic [63:0]      slice_map,
  output logic [7:0][8:0]  write_pointer,
  output logic [7:0][8:0]  oldest_pointer,
  input  logic [1:0]       oldest_update,
  input  logic [2:0]       oldest_update_group,
  input  logic [1:0][8:0]  oldest_update_pointer,
  input  logic [1:0]       read_request,
  input  logic [2:0]       read_group,
  input  logic [1:0][7:0]  read_address,
  output logic [1:0]       read_grant,
  output logic [7:0]       memory_enable,
  output logic [7:0]       memory_write,
  output logic [7:0][7:0]  memory_address,
  output logic [7:0][31:0] memory_data,
  output logic [3:0]       late_drop,
  output logic [3:0]       ring_drop
);

  localparam int LINKS       = 4;
  localparam int GROUPS      = 8;
  localparam int MAP_SLICES  = 8;
  localparam int RETENTION   = 128;

  logic [3:0][12:0] head_delta;
  logic [3:0]       head_late;
  logic [3:0]       head_ahead;
  logic [3:0]       head_eligible;
  logic [3:0][2:0]  head_group;
  logic [3:0]       head_waiting;
  logic [7:0]       ring_full;
  logic [3:0]       write_grant;
  logic [3:0]       full_drop;
  logic [7:0]       stage_valid;
  logic [7:0][7:0]  stage_address;
  logic [7:0][1:0]  stage_layer;
  logic [7:0][2:0]  stage_cell;
  logic [7:0][16:0] stage_time;
  logic [7:0]       stage_waiting;
  logic [7:0][12:0] last_slice;
  logic [7:0][12:0] idle_delta;
  logic [7:0]       ring_expired;
  logic [1:0][2:0]  port_group;
  logic [1:0][2:0]  update_group;
  logic [3:0]       head_waiting_next;
  logic [7:0]       stage_waiting_next;
  logic             pending_now;
  logic             pending_next;
  logic             open_seen;
  logic [1:0][8:0]  update_span;
  logic [1:0][8:0]  fill_span;
  logic [1:0]       update_in_range;
  logic [63:0]      hit_map [MAP_SLICES];

  // ---- Head classification --------------------------------------------------
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      head_delta[l]    = head_time[l][16:4] - open_slice;
      head_late[l]     = head_valid[l] && open_valid && head_delta[l][12];
      head_ahead[l]    = !head_delta[l][12] && (head_delta[l][11:3] != 9'd0);
      head_eligible[l] = head_valid[l] && open_valid && !head_delta[l][12] && !head_ahead[l];
      head_group[l]    = head_cell[l][5:3];
      head_waiting[l]  = head_valid[l] && (head_delta[l][12] || (head_delta[l] == 13'd0));
      head_waiting_next[l] = head_valid[l] && (head_delta[l][12] || (head_delta[l] <= 13'd1));
    end
  end

  // ---- Write arbitration ----------------------------------------------------
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ring_full[g] = (write_pointer[g][8] != oldest_pointer[g][8]) && (write_pointer[g][7:0] == oldest_pointer[g][7:0]);
    end
  end

  // The lower layer wins a group. A full ring drops every hit that asks for it.
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      full_drop[l]   = head_eligible[l] && ring_full[head_group[l]];
      write_grant[l] = head_eligible[l] && !ring_full[head_group[l]];
      for (int lower = 0; lower < l; lower++) begin
        if (head_eligible[lower] && (head_group[lower] == head_group[l])) begin
          write_grant[l] = 1'b0;
        end
      end
    end
  end

  assign head_pop = write_grant | full_drop | head_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_drop <= 4'd0;
      ring_drop <= 4'd0;
    end else begin
      late_drop <= head_late;
      ring_drop <= full_drop;
    end
  end

  // ---- Write stage ----------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 8'd0;
      write_pointer <= '0;
      last_slice    <= '0;
    end else begin
      stage_valid <= 8'd0;
      for (int l = 0; l < LINKS; l++) begin
        if (write_grant[l]) begin
          stage_valid[head_group[l]]   <= 1'b1;
          write_pointer[head_group[l]] <= write_pointer[head_group[l]] + 9'd1;
          last_slice[head_group[l]]    <= head_time[l][16:4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (write_grant[l]) begin
        stage_address[head_group[l]] <= write_pointer[head_group[l]][7:0];
        stage_layer[head_group[l]]   <= 2'(l);
        stage_cell[head_group[l]]    <= head_cell[l][2:0];
        stage_time[head_group[l]]    <= head_time[l];
      end
    end
  end

  // ---- Memory port ----------------------------------------------------------
  // Read port 0 serves group read_group and port 1 the group above it.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_group[p] = read_group + 3'(p);
      read_grant[p] = read_request[p] && !stage_valid[port_group[p]];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      memory_write[g]   = stage_valid[g];
      memory_enable[g]  = stage_valid[g];
      memory_address[g] = stage_address[g];
      memory_data[g]    = {10'd0, stage_layer[g], stage_cell[g], stage_time[g]};
      for (int p = 0; p < 2; p++) begin
        if (!stage_valid[g] && read_request[p] && (port_group[p] == 3'(g))) begin
          memory_enable[g]  = 1'b1;
          memory_address[g] = read_address[p];
        end
      end
    end
  end

  // ---- Slice-close hold -----------------------------------------------------
  // Registered to keep the buffer heads off the close path. Both the open
  // slice and the one after it are tracked, because a close in the previous
  // cycle has moved the open slice on since the flags were taken. The first
  // cycle after the open slice is set holds the close for the same reason.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      stage_waiting[g]      = stage_valid[g] && (stage_time[g][16:4] == open_slice);
      stage_waiting_next[g] = stage_valid[g] && ((stage_time[g][16:4] - open_slice) <= 13'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_now  <= 1'b0;
      pending_next <= 1'b0;
      open_seen    <= 1'b0;
    end else begin
      pending_now  <= (|head_waiting) || (|stage_waiting);
      pending_next <= (|head_waiting_next) || (|stage_waiting_next);
      open_seen    <= open_valid;
    end
  end

  assign hits_pending = !open_seen || (slice_close ? pending_next : pending_now);

  // ---- Oldest pointers ------------------------------------------------------
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      idle_delta[g]   = close_slice - last_slice[g];
      ring_expired[g] = !idle_delta[g][12] && (idle_delta[g] > 13'(RETENTION));
    end
  end

  // A dispatcher update that lies behind the oldest pointer comes from a pass
  // that began before the ring was emptied, so it is ignored.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      update_group[p]    = oldest_update_group + 3'(p);
      update_span[p]     = oldest_update_pointer[p] - oldest_pointer[update_group[p]];
      fill_span[p]       = write_pointer[update_group[p]] - oldest_pointer[update_group[p]];
      update_in_range[p] = update_span[p] <= fill_span[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_pointer <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (slice_close && ring_expired[g]) begin
          oldest_pointer[g] <= write_pointer[g];
        end else begin
          for (int p = 0; p < 2; p++) begin
            if (oldest_update[p] && update_in_range[p] && (update_group[p] == 3'(g))) begin
              oldest_pointer[g] <= oldest_update_pointer[p];
            end
          end
        end
      end
    end
  end

  // ---- Slice hit maps -------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < MAP_SLICES; s++) begin
        hit_map[s] <= 64'd0;
      end
    end else begin
      if (slice_close) begin
        hit_map[close_slice[2:0]] <= 64'd0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (stage_valid[g]) begin
          hit_map[stage_time[g][6:4]][{3'(g), stage_cell[g]}] <= 1'b1;
        end
      end
    end
  end

  assign slice_map = hit_map[open_slice[2:0]];

endmodule
