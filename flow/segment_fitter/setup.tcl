# ============================================================================
# setup.tcl
# Settings of the top level by flow stage
# ============================================================================

# ---- Design ----------------------------------------------------------------
set design_top        segment_fitter
set clock_period_ns   7.27
set planned_cells     13000
set synth_units {
  link_receiver
  hit_feeder
  hit_memory
  window_dispatcher
  segment_merger
  config_ring
  config_sync
  drift_time_divider
  readout_pipe
}

# The feeder's group slices stay modules of their own through mapping, so
# that their cells carry the group's instance path and the floorplan can
# hold each group beside its SRAM.
set kept_modules {ring_group}

# ---- Hardened and kit macros -----------------------------------------------
set sram_master       RM_IHPSG13_1P_256x32_c2_bm_bist
set tile_master       fitter_tile
set tile_count        4
set sram_count        8

# ---- Floorplan -------------------------------------------------------------
# Utilization counts the top's own cells and SRAMs over the core less the
# tile outlines. From the south core edge up: the south band, the tile row,
# the logic band and the SRAM row under the link band (DR-18). The die is
# 2:1, and the logic band takes the height that the tiles, the SRAM row and
# the south band leave. The south band holds the readout stages, the ring
# and the cfg_ registers. The 129 readout pins on each side, two tracks
# apart on each of Metal3 and Metal5, need 54 um of it. It is 98.28 um (26
# rows) in the dies larger than the outline, as in every trial of them.
set utilization       0.52
set aspect_ratio      2.0
set die_area_limit    7640000

# The frozen outline (3906 x 1953 um) holds the final RTL at 64.7% of its
# own area and does not legalize or route (top-route-13 and 21 to 25). The
# die is 4400 x 2200 um until the top's logic fits the outline, the
# smallest of the dies tried in which global routing ends without overflow
# on more than 50 edges (top-route-31). It misses the outline, and the
# floorplan reports that.
set die_height_goal   2200.0
set core_margin       10.0
set tile_channel      30.0
set channel_limit     30.0
set tile_edge_space   10.0
set south_band        98.28
set logic_band        200.0
set link_band         20.0
set macro_halo        10.0
set channel_halo      15.0
set merger_density    0.60
set group_density     0.60
set south_density     0.50
set tie_fanout        8

# ---- Routing ---------------------------------------------------------------
set min_signal_layer  Metal2
set max_signal_layer  Metal5

# ---- Power grid ------------------------------------------------------------
set strap_width       4.0
set strap_pitch       60.0
set sram_strap_width  2.0
set sram_strap_pitch  15.0

# ---- Placement -------------------------------------------------------------
# The resizer counts the tiles and SRAMs in its utilization, 89% of the core
# after placement, so its limit stands near full. The floorplan holds the
# own area to its target instead.
set place_density      0.60
set repair_utilization 99

# ---- Scan and clock tree ---------------------------------------------------
# At 150 um between buffers the trunk to the tiles took 18 buffers, and
# every other sink was padded to a tile pin's arrival plus the tile's own
# insertion delay, over 5 ns at slow (top-cts-3). At 800 um the macro tree
# takes 4 to 5 levels. A sink gets a buffer of its own only beyond 300 um
# from its driver, because at 150 um it caught 153 gates and registers on
# ordinary leaves at 150 to 200 um and clocked them 0.16 to 0.2 ns late,
# while the long trunk nets put their sinks 380 um and more away.
set synchroniser_first_stage {*.first_stage$_DFF*}
set cts_buffers              {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer          sg13g2_buf_16
set cts_cluster_size         8
set cts_cluster_diameter     60
set cts_buffer_distance      800
set cts_macro_cluster        8
set cts_macro_diameter       100
set cts_trunk_sink_distance  300
set hold_margin              0.08
set tile_tap_buffer          sg13g2_buf_16
set gated_clock_buffer       sg13g2_buf_8
set clock_delay_buffer       sg13g2_buf_4
set clock_delay_step         0.10
set clock_delay_limit        40

# ---- Routing and fill ------------------------------------------------------
set routing_bottom           Metal2
set routing_top              Metal5
set antenna_cell             sg13g2_antennanp
set antenna_rounds           3
set fill_cells               {sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules                $kit_dir/IHP_rcx_patterns.rules

# ---- Trial settings --------------------------------------------------------
# Floorplan trials set the die height, the south band, the density of the
# group regions and the pin table from the environment, each in a build
# folder of its own. A trial die may be larger than the outline, which the
# floorplan then reports as a trial.
foreach {variable name} {die_height_goal TOP_DIE_HEIGHT south_band TOP_SOUTH_BAND group_density TOP_GROUP_DENSITY} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set pin_order_file [expr {[info exists ::env(TOP_PIN_ORDER)] ? $::env(TOP_PIN_ORDER) : "flow/pin_order.csv"}]
