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
# tile outlines. The four tiles stand in two rows, flush with the core's
# west and east edges, and the column between the tile pairs holds the
# memory hub, so the dispatcher's nets run north to south in the column.
# The tiles are mirrored so that their pins face the column next to the
# channel between the rows, beside the dispatcher. With the pins at the
# middle of the tile edge, in R0 and MY, the tile nets made 259 of the
# 1,295 nets across the column beside stack A (top-route-44), where the
# feeder, the links and the SRAM outputs need the tracks.
# From the south core edge up: the south band, the south tile row, a plain
# channel and the north tile row up to the core top.
#
# The die is the frozen outline, 3906 x 1953 um, whose core is 511 rows
# (1931.58 um) high. The south band is 17 rows (64.26 um), the fewest whole
# rows that hold the 129 readout pins of each side one track apart on
# alternating layers, so two tracks apart on each of Metal3 and Metal5
# (129 x 0.42 = 54.2 um plus clearances). The tile is 244 rows (922.32 um),
# the fewest that leave the channel at most 30 um: 1931.58 - 64.26 -
# 2 x 922.32 = 22.68 um. The tile's width follows from its own area, and the
# column takes what the tiles leave: 3885.6 - 2 x W, 1111.2 um at W =
# 1387.2 um, the recovered tile at 54%. The floorplan reports the own
# area's utilization and the tile width that the target would need.
#
# The east edge is free only at the south band and at the channel's mouth.
# The mouth is 22.68 um, 54 tracks on each of Metal3 and Metal5. The 81
# seg_ pins stand in pairs on the same track of both layers, one track
# apart on each (17.2 um), centred on the mouth. One track apart in turn on
# the two layers (33.6 um) put 26 pins beside the east tiles' corners,
# which global routing left only through cells over the south-east tile
# that have no capacity (3,074 overflowing edges, top-route-51). The south
# band's east edge (153 tracks) keeps 24 tracks beside the 129 rdo_out_
# pins.
set utilization       0.52
set aspect_ratio      2.0
set die_area_limit    7640000
set die_height_goal   1953.0
set core_margin       10.0
set south_band        64.26
set channel_limit     30.0

# Keep-outs are halos of each macro's own, in the macro's coordinates. The
# rows are cut 10 um beside the tile pins, and in the channel between the
# tile rows outside the column. SRAMs keep 10 um at their sides and 4.0 um
# at their ends, which cuts the row next to each end and leaves the other rows
# between stacked SRAMs to the A_DOUT registers, the pin buffers and the
# ties beside their pins. With 1 um, cells stood 0.7 um from the SRAMs'
# n-wells, which the sign-off deck reads without the macro's well taps, and
# it reported 132 NW.b1 markers (top-signoff-13).
set tile_pin_halo     10.0
set macro_halo        10.0
set sram_end_halo     4.0

# The column from the north: the link band under the hit_ pins, SRAM stack A
# (groups 0 to 3 in R0, pins facing south), the configuration crossing, the
# dispatcher across the channel with the merger at its east mouth and the
# tile pins on both sides, and SRAM stack B (groups 4 to 7 in MX, pins
# facing north) down to the south band. Both stacks stand against the
# column's east side, and the link receivers and all eight group slices
# stand on its west side. With the stacks centred and the slices on
# alternating sides, the link heads and write data of every slice crossed
# a stack, and 2,673 of the 3,550 overflowing edges lay over the SRAMs, in
# global routing cells with no capacity (top-route-49). A lane of 30 um
# between the stacks and the east tiles carries the tile pins that face
# the outer SRAMs, up to 400 um from the tile's corner, to the middle of
# the column.
#
# Each SRAM has a slot of 32 rows (120.96 um for its 118.78 um) and 7 rows
# at its pins, between it and its neighbour in the stack, so a stack is
# 4 x 39 rows (589.68 um). All of an SRAM's nets now leave its gap on the
# west side, about 80 against the 60 tracks of Metal3 and Metal5 that 5 rows
# give after the global router's adjustments, and 7 rows give about 85.
# Gaps of 10 rows left 578 um between the stacks, the dispatcher spread
# beside stack B, and global routing overflowed on 11,345 edges against
# 7,451 with 5 rows (top-route-44 and 43).
#
# The group slices are held at 70% of their rows, so that they and the
# link receivers fit beside stack A (about 340 and 295 um of its 634 um).
# At 60% the link receivers reached 270 um below the stack, the dispatcher
# filled the SRAM gaps and the lane, and its wires crossed the SRAMs where
# global routing has no capacity (432 overflowing edges at the first global
# route of the placed top against 34, top-route-77 and 78).
set stack_lane        30.0
set link_band_rows    5
set sram_slot_rows    32
set sram_pin_rows     7
set group_density     0.70
set memory_density    0.40
set merger_density    0.60
set sync_density      0.60
set link_density      0.70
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
# own area to its target instead. With the record of newest hits the
# column's rows are used at 59% at placement, so a target of 60% spread
# every unit over the whole column and pushed the dispatcher under stack A
# and into the lane east of it, and the SRAM nets crossed the stack
# (top-route-63 and 64). At 70% the units keep about the room that 60%
# left them at 46% in release 1.2.
set place_density      0.70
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
set south_leg_step           500
set capture_delay_margin     0.10
set capture_delay_limit      20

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
