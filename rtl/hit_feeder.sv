// ============================================================================
// hit_feeder.sv
// Link head arbitration over the eight group rings
// ============================================================================

module hit_feeder #(
  parameter int RUNS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       head_valid,
  input  logic [3:0][5:0]  head_cell,
  input  logic [3:0][16:0] head_time,
  output logic [3:0]       head_pop,
  input  logic             open_valid,
  input  logic [12:0]      open_slice,
  input  logic             slice_close,
  input  logic [12:0]      close_slice,
  output logic             hits_pending,
  output logic [3:0][63:0] slice_map,
  output logic [7:0][8:0]  write_pointer,
  output logic [7:0][8:0]  oldest_pointer,
  input  logic [1:0]       oldest_update,
  input  logic [2:0]       oldest_update_group,
  input  logic [1:0][8:0]  oldest_update_pointer,
  input  logic [1:0]       read_request,
  input  logic [2:0]       read_group,
  input  logic [1:0][7:0]  read_address,
  output logic [1:0]       read_grant,
  input  logic             dispatch_idle,
  input  logic [12:0]      threshold_base,
  input  logic [7:0][12:0] read_slice,
  input  logic [7:0][8:0]  read_link,
  output logic [7:0]       group_emptied,
  output logic [7:0][8:0]  start_pointer,
  output logic [7:0]       memory_enable,
  output logic [7:0]       memory_write,
  output logic [7:0]       memory_link,
  output logic [7:0][7:0]  memory_address,
  output logic [7:0][31:0] memory_data,
  output logic [3:0]       late_drop,
  output logic [3:0]       ring_drop
);

  localparam int LINKS  = 4;
  localparam int GROUPS = 8;

  logic [3:0][12:0]     head_delta;
  logic [3:0]           head_late;
  logic [3:0]           head_ahead;
  logic [3:0]           head_eligible;
  logic [3:0][2:0]      head_group;
  logic [3:0]           head_waiting;
  logic [3:0]           head_waiting_next;
  logic [7:0]           ring_full;
  logic [3:0]           write_grant;
  logic [3:0]           full_drop;
  logic [7:0]           stage_valid;
  logic [1:0]           open_previous;
  logic [1:0][2:0]      port_group;
  logic                 pending_now;
  logic                 pending_next;
  logic                 open_seen;
  logic [7:0][3:0][7:0] group_map;

  // ---- Head classification --------------------------------------------------
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      head_delta[l]        = head_time[l][16:4] - open_slice;
      head_late[l]         = head_valid[l] && open_valid && head_delta[l][12];
      head_ahead[l]        = !head_delta[l][12] && (head_delta[l][11:2] != 10'd0);
      head_eligible[l]     = head_valid[l] && open_valid && !head_delta[l][12] && !head_ahead[l];
      head_group[l]        = head_cell[l][5:3];
      head_waiting[l]      = head_valid[l] && (head_delta[l][12] || (head_delta[l] == 13'd0));
      head_waiting_next[l] = head_valid[l] && (head_delta[l][12] || (head_delta[l] <= 13'd1));
    end
  end

  // ---- Write arbitration ----------------------------------------------------
  // The oldest slice wins a group, and the lower layer among heads of one
  // slice. A full ring drops every hit that asks for it. Each group takes
  // the same decision for its own ring from the link heads.
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      full_drop[l]   = head_eligible[l] && ring_full[head_group[l]];
      write_grant[l] = head_eligible[l] && !ring_full[head_group[l]];
      for (int other = 0; other < LINKS; other++) begin
        if (head_eligible[other] && (head_group[other] == head_group[l]) &&
            ((head_delta[other][1:0] < head_delta[l][1:0]) ||
             ((head_delta[other][1:0] == head_delta[l][1:0]) && (other < l)))) begin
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

  // ---- Read grant -----------------------------------------------------------
  // Read port 0 serves group read_group and port 1 the group above it.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_group[p] = read_group + 3'(p);
      read_grant[p] = read_request[p] && !stage_valid[port_group[p]];
    end
  end

  // ---- Slice-close hold -----------------------------------------------------
  // Registered to keep the buffer heads off the close path. Both the open
  // slice and the one after it are tracked, because a close in the previous
  // cycle has moved the open slice on since the flags were taken. The first
  // cycle after the open slice is set holds the close for the same reason.
  // The write stage does not hold the close. A granted hit is written in the
  // next cycle, so before the close, and the map is read after the close.
  // The map read select is the open slice of the previous cycle, held here so
  // that the map mux does not wait for close_slice from the dispatcher.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_previous <= 2'd0;
      pending_now   <= 1'b0;
      pending_next  <= 1'b0;
      open_seen     <= 1'b0;
    end else begin
      open_previous <= open_slice[1:0];
      pending_now   <= |head_waiting;
      pending_next  <= |head_waiting_next;
      open_seen     <= open_valid;
    end
  end

  assign hits_pending = !open_seen || (slice_close ? pending_next : pending_now);

  // ---- Group rings ----------------------------------------------------------
  for (genvar g = 0; g < GROUPS; g++) begin : g_ring
    ring_group #(
      .GROUP (g),
      .RUNS  (RUNS)
    ) u_ring (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .test_enable           (test_enable),
      .head_eligible         (head_eligible),
      .head_cell             (head_cell),
      .head_time             (head_time),
      .open_slice_low        (open_slice[2:0]),
      .open_previous         (open_previous),
      .slice_close           (slice_close),
      .close_slice_low       (close_slice[1:0]),
      .oldest_update         (oldest_update),
      .oldest_update_group   (oldest_update_group),
      .oldest_update_pointer (oldest_update_pointer),
      .read_request          (read_request),
      .read_group            (read_group),
      .read_address          (read_address),
      .dispatch_idle         (dispatch_idle),
      .threshold_base        (threshold_base),
      .read_slice            (read_slice[g]),
      .read_link             (read_link[g]),
      .ring_full             (ring_full[g]),
      .stage_valid           (stage_valid[g]),
      .write_pointer         (write_pointer[g]),
      .oldest_pointer        (oldest_pointer[g]),
      .memory_enable         (memory_enable[g]),
      .memory_write          (memory_write[g]),
      .memory_link           (memory_link[g]),
      .memory_address        (memory_address[g]),
      .memory_data           (memory_data[g]),
      .group_emptied         (group_emptied[g]),
      .start_pointer         (start_pointer[g]),
      .slice_map             (group_map[g])
    );
  end

  // Map bytes by cell
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        slice_map[l][8 * g +: 8] = group_map[g][l];
      end
    end
  end

endmodule
