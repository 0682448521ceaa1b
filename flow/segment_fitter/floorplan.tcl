# ============================================================================
# floorplan.tcl
# Die, pins, SRAM rows and tile row of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
read_physical_views
read_timing_views slow
read_verilog $build/1_synth.v
link_design $design_top
set block [ord::get_db_block]

# ---- Scan flops ------------------------------------------------------------
# Flops become scan flops before the grid exists, since scan_replace fails
# once it does. The chains are stitched after global placement.
scan_replace

proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# ---- Areas from the netlist ------------------------------------------------
set srams [instances_of $sram_master]
set tiles [instances_of $tile_master]
if {[llength $srams] != $sram_count || [llength $tiles] != $tile_count} {
  error "expected $sram_count SRAMs and $tile_count tiles, found [llength $srams] and [llength $tiles]"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width     [microns [$sram_master_db getWidth]]
set sram_height    [microns [$sram_master_db getHeight]]
set tile_master_db [[lindex $tiles 0] getMaster]
set tile_width     [microns [$tile_master_db getWidth]]
set tile_height    [microns [$tile_master_db getHeight]]
set own_area       [expr {$cell_area + $sram_count * $sram_width * $sram_height}]
set tile_area      [expr {$tile_count * $tile_width * $tile_height}]

# ---- Die size --------------------------------------------------------------
# The die is W = 2H. Its height is the largest of three needs: the own area
# at the target utilization, the tile row across the core, and the band stack.
set core_needed  [expr {$own_area / $utilization + $tile_area}]
set m            $core_margin
set from_area    [expr {(6 * $m + sqrt(36 * $m * $m - 8 * (4 * $m * $m - $core_needed))) / 4}]
set tile_row     [expr {$tile_count * $tile_width + ($tile_count - 1) * $tile_channel + 2 * $tile_edge_space}]
set from_row     [expr {($tile_row + 2 * $m) / $aspect_ratio}]
set north_band   [expr {$link_band + 2 * $sram_height + $central_row + $load_band}]
set from_bands   [expr {$south_band + $tile_height + $north_band + 2 * $m}]
set die_height   [expr {ceil(max($from_area, $from_row, $from_bands))}]
set die_width    [expr {$aspect_ratio * $die_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2}]

# ---- Tracks ----------------------------------------------------------------
# Tracks on the cells' grid, so that pins of cells and macros lie on them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---- Tile row --------------------------------------------------------------
# Four tiles in R0 above the south band, centred, with equal plain channels.
set tile_y     [expr {$core_bottom + [snap $south_band $row_height]}]
set tile_pitch [snap [expr {$tile_width + $tile_channel}] $site_width]
set tile_x     [snap [expr {$core_centre - ($tile_count * $tile_pitch - ($tile_pitch - $tile_width)) / 2}] $site_width]
foreach tile $tiles {
  place_macro -macro_name [$tile getName] -location [list $tile_x $tile_y] -orientation R0 -exact
  set tile_x [expr {$tile_x + $tile_pitch}]
}
set tile_top [expr {$tile_y + $tile_height}]

# ---- SRAM rows -------------------------------------------------------------
# Row A (groups 0 to 3) hangs below the link band with its pins facing south.
# Row B (groups 4 to 7) is mirrored about x, pins facing north, so both rows
# face the central logic row between them.
set row_length [expr {4 * $sram_width + 3 * $sram_gap}]
set row_left   [snap [expr {$core_centre - $row_length / 2}] $site_width]
set row_a_y    [expr {$core_bottom + [snap [expr {$core_top - $link_band - $sram_height - $core_bottom}] $row_height]}]
set row_b_y    [expr {$core_bottom + [snap [expr {$row_a_y - $central_row - $sram_height - $core_bottom}] $row_height]}]
set sram_pitch [snap [expr {$sram_width + $sram_gap}] $site_width]
set index 0
foreach sram $srams {
  set x [expr {$row_left + ($index % 4) * $sram_pitch}]
  if {[incr index] <= 4} {
    place_macro -macro_name [$sram getName] -location [list $x $row_a_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$sram getName] -location [list $x $row_b_y] -orientation MX -exact
  }
}

foreach inst [concat $srams $tiles] {
  $inst setPlacementStatus FIRM
}

# ---- Keep-outs -------------------------------------------------------------
# Rows under each macro and its halo are cut. The tile halo on both sides of
# a channel covers it, so the channels stay free of cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- Pins ------------------------------------------------------------------
# Links enter north over the SRAM rows, on both sides of the clock and
# reset at the north centre. Segments leave east in the upper half, beside
# the merger. The readout bus enters west and leaves east within the south
# band, and the ring and test pins sit at the south centre.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
proc span {low high} { return [format "%.2f-%.2f" $low $high] }

set clock_low   [expr {$core_centre - $clock_pin_span / 2}]
set clock_high  [expr {$core_centre + $clock_pin_span / 2}]
set row_right   [expr {$row_left + $row_length}]
set upper_half  [expr {max($die_height / 2, $tile_top)}]
set south_top   [expr {$core_bottom + $south_band}]
set south_low   [expr {$core_centre - $south_pin_span / 2}]
set south_high  [expr {$core_centre + $south_pin_span / 2}]

set_io_pin_constraint -pin_names [ports_matching {clk rst_n}]                       -region top:[span $clock_low $clock_high]
set_io_pin_constraint -pin_names [ports_matching {hit_l0_* hit_l1_*}]               -region top:[span $row_left [expr {$clock_low - $pin_group_gap}]]
set_io_pin_constraint -pin_names [ports_matching {hit_l2_* hit_l3_*}]               -region top:[span [expr {$clock_high + $pin_group_gap}] $row_right]
set_io_pin_constraint -pin_names [ports_matching {seg_*}]                           -region right:[span $upper_half $core_top]
set_io_pin_constraint -pin_names [ports_matching {rdo_in_*}]                        -region left:[span $core_bottom $south_top]
set_io_pin_constraint -pin_names [ports_matching {rdo_out_*}]                       -region right:[span $core_bottom $south_top]
set_io_pin_constraint -pin_names [ports_matching {ring_* scan_* test_mode}]         -region bottom:[span $south_low $south_high]
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 1 -min_distance_in_tracks

# ---- Summary ---------------------------------------------------------------
set own_core [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $tile_area}]
set report [open $build/reports/floorplan.rpt w]
puts $report [format "%-28s %10.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.1f um" "height from area" $from_area]
puts $report [format "%-28s %10.1f um" "height from tile row" $from_row]
puts $report [format "%-28s %10.1f um" "height from bands" $from_bands]
puts $report [format "%-28s %10.0f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.0f um2" "SRAM area" [expr {$own_area - $cell_area}]]
puts $report [format "%-28s %10.1f x %.1f um" "tile" $tile_width $tile_height]
puts $report [format "%-28s %10.1f %%" "utilization of own area" [expr {100 * $own_area / $own_core}]]
close $report
puts [exec cat $build/reports/floorplan.rpt]

write_db $build/2_1_floorplan.odb
