# ============================================================================
# floorplan.tcl
# Die, pins, SRAM rows and tile row of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/lib/floorplan.tcl
read_physical_views
read_timing_views slow
read_verilog $build/1_synth.v
link_design $design_top
set block [ord::get_db_block]

# ---- Scan flops ------------------------------------------------------------
# Flops become scan flops before the grid exists, since scan_replace fails
# once it does. The chains are stitched after global placement.
scan_replace

# ---- Ties ------------------------------------------------------------------
# Flops without a reset have their reset pin tied high, since the kit has
# only flops with one. Synthesis leaves one tie to a module, which drove 721
# reset pins in the merger at a slew of 22.8 ns (top-signoff-1), so a tie
# serves up to the fanout limit of 8.
remove_constant_buffers
lassign $tie_high cell pin
set ties [share_ties $cell $pin $tie_fanout tie_high]
lassign $tie_low cell pin
incr ties [share_ties $cell $pin $tie_fanout tie_low]

# Each macro pin gets a tie of its own. A shared tie sat between A_BM[8]
# and A_DLY of one SRAM and gave them 1.65 ns of slew against the SRAM's
# 0.595 ns (top-signoff-2).
proc split_macro_ties {cells prefix} {
  set block [ord::get_db_block]
  set created 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[lsearch -exact $cells [$master getName]] < 0} {
      continue
    }
    set output [lindex [$instance getITerms] 0]
    foreach iterm [$instance getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      }
    }
    foreach iterm [lrange $macro_pins [expr {[llength [$net getITerms]] == [llength $macro_pins] + 1}] end] {
      set name ${prefix}_$created
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      incr created
    }
  }
  puts "split_macro_ties: $created ties added at macro pins"
  return $created
}
incr ties [split_macro_ties [list [lindex $tie_high 0] [lindex $tie_low 0]] tie_macro]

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
# The die is W = 2H, fixed at RTL freeze, where the own area at the target
# utilization and the tile row across the core gave the same height. Its
# height is the larger of the tile row and the band stack. The height that
# the own area would need at the target is reported, since the deferral of
# windows and the second write port added cells after the freeze.
set core_needed  [expr {$own_area / $utilization + $tile_area}]
set m            $core_margin
set from_area    [expr {(6 * $m + sqrt(36 * $m * $m - 8 * (4 * $m * $m - $core_needed))) / 4}]
set tile_row     [expr {$tile_count * $tile_width + ($tile_count - 1) * $tile_channel + 2 * $tile_edge_space}]
set from_row     [expr {($tile_row + 2 * $m) / $aspect_ratio}]
set north_band   [expr {$logic_band + $sram_height + $link_band}]
set from_bands   [expr {$south_band + $tile_height + $north_band + 2 * $m}]
set die_height   [expr {ceil(max($from_row, $from_bands, $die_height_goal))}]
set die_width    [expr {$aspect_ratio * $die_height}]
if {$die_width * $die_height > $die_area_limit} {
  puts [format "OUTLINE MISS: die %.1f x %.1f um, %.0f um2, exceeds the outline of %.0f um2" \
    $die_width $die_height [expr {$die_width * $die_height}] $die_area_limit]
}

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
# Four tiles in R0 above the south band, centred, with equal plain channels
# on the site grid and never wider than the channel setting.
set tile_y     [expr {$core_bottom + [snap $south_band $row_height]}]
set tile_pitch [expr {floor(($tile_width + $tile_channel) / $site_width) * $site_width}]
set tile_x     [snap [expr {$core_centre - ($tile_count * $tile_pitch - ($tile_pitch - $tile_width)) / 2}] $site_width]
foreach tile $tiles {
  place_macro -macro_name [$tile getName] -location [list $tile_x $tile_y] -orientation R0 -exact
  set tile_x [expr {$tile_x + $tile_pitch}]
}
set tile_top [expr {$tile_y + $tile_height}]

# ---- SRAM row --------------------------------------------------------------
# Groups 0 to 7 from west to east in R0 under the link band, pins facing
# south onto the logic band. Each SRAM is centred in an eighth of the core,
# so two stand over each tile and the gaps between them carry the link pins.
set row_y      [expr {$core_bottom + [snap [expr {$core_top - $link_band - $sram_height - $core_bottom}] $row_height]}]
set eighth     [expr {($core_right - $core_left) / $sram_count}]
set sram_gap   [expr {$eighth - $sram_width}]
set index 0
foreach sram $srams {
  set x [snap [expr {$core_left + ($index + 0.5) * $eighth - $sram_width / 2}] $site_width]
  place_macro -macro_name [$sram getName] -location [list $x $row_y] -orientation R0 -exact
  incr index
}

foreach inst [concat $srams $tiles] {
  $inst setPlacementStatus FIRM
}

# ---- Keep-outs -------------------------------------------------------------
# Rows under each macro and its halo are cut. The tile halos on both sides
# of a channel cover it, and the halo of an outer tile covers the strip to
# the core edge, so neither holds cells. With a strip wider than the halo,
# the placer had filled the west one with link buffer registers down to
# half the tile height, where no legal site was left (top-place-12).
cut_rows -halo_width_x $channel_halo -halo_width_y $macro_halo

# ---- Unit regions ----------------------------------------------------------
# The regions guide global placement only, which removes them once it has
# placed the cells, so they are inclusive: other cells, port and repair
# buffers among them, may stand in them too. Exclusive south-band regions
# had pushed the readout port buffers across the tile row into the logic
# band, and global routing overflowed on 28,278 edges (top-route-12). Each
# region lies on whole rows.
proc cells_of_units {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc on_rows {y direction} {
  global core_bottom row_height
  set rows [expr {($y - $core_bottom) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows) : floor($rows)}]
  return [expr {$core_bottom + $rows * $row_height}]
}

# The merger takes one segment a cycle from four tiles spread over 3.4 mm
# and drives seg_data at the east edge. Left to the placer, its slots sat
# between the tile pins and the output register, so the grant and the
# 80-bit select crossed the die in one cycle and missed setup by 0.63 ns
# (top-place-12). The merger is held at the east end of the logic band
# instead, so the long wires run from the tile pins into the slot
# registers and the select stays local. It takes the lower half of the band,
# under the group region of SRAM 7, since legalization failed where the two
# regions overlapped (DPL-0036, grpB clock tree).
set merger_cells [cells_of_units {u_merger.*}]
set band_bottom  [on_rows [expr {$tile_top + $macro_halo}] up]
set band_top     [on_rows [expr {$row_y - $macro_halo}] down]
set group_top    $band_top
set group_bottom [on_rows [expr {($band_top + $band_bottom) / 2}] up]
set merger_width [snap [expr {[cell_area $merger_cells] / $merger_density / ($group_bottom - $band_bottom)}] $site_width]
create_region merger INCLUSIVE \
  [list [expr {$core_right - $merger_width}] $band_bottom $core_right $group_bottom] $merger_cells

# The feeder's slice of each group holds the ring pointers, the write stage
# and the hit maps of its eight cells, and reads and writes only its own
# SRAM. It is held in the upper half of the band under its SRAM, so that
# the band carries the four link heads from west to east rather than each
# group's write data (top-route-15). A region is at most one SRAM pitch
# wide, less a halo on each side, so that neighbours never overlap.
set index 0
foreach sram $srams {
  set cells  [cells_of_units [list "u_feeder.g_ring\\\[$index\\\].*"]]
  set centre [expr {[microns [[$sram getBBox] xMin]] + $sram_width / 2}]
  set area   [cell_area $cells]
  set width  [snap [expr {min($area / $group_density / ($group_top - $group_bottom), $eighth - 2 * $macro_halo)}] $site_width]
  create_region group_$index INCLUSIVE \
    [list [expr {$centre - $width / 2}] $group_bottom [expr {$centre + $width / 2}] $group_top] $cells
  puts [format "group region %d: %d cells, %.1f x %.1f um, %.0f%% of its rows" $index [llength $cells] \
    $width [expr {$group_top - $group_bottom}] [expr {100 * $area / $width / ($group_top - $group_bottom)}]]
  incr index
}

# The crossing into clk takes the ring's transfers from the south band and
# drives the link receivers' offsets, the dispatcher's cell time and the
# cfg_ registers in the south band. In the south band its cell time reached
# the dispatcher's age test 3.0 ns late (cenE), and left to the placer it
# was split across the tile row and missed by 5.1 ns (cenF). It is held in
# the lower half of the logic band, centred between the middle channel and
# the one west of it, because at the middle its 120 nets to the south band
# exceeded the middle channel and global routing overflowed over tile 1
# (2,133 edges, cenD).
set sync_cells  [cells_of_units {u_config_sync.*}]
set sync_width  [snap [expr {[cell_area $sync_cells] / $group_density / ($group_bottom - $band_bottom)}] $site_width]
set tile_boxes  [lsort -real -index 0 [lmap tile $tiles {list [microns [[$tile getBBox] xMin]] [microns [[$tile getBBox] xMax]]}]]
set sync_centre [expr {([lindex $tile_boxes 0 1] + [lindex $tile_boxes 1 1]) / 2}]
create_region config_sync INCLUSIVE \
  [list [expr {$sync_centre - $sync_width / 2}] $band_bottom [expr {$sync_centre + $sync_width / 2}] $group_bottom] $sync_cells

# The south band holds the readout stages, the ring and the registers that
# drive the tiles' cfg_ pins. Left to the placer, the cfg_ registers went
# into the logic band, and their wires to the tiles' south edges crossed the
# tile row (top-route-12). The crossing into clk is left to the placer, since
# its time offsets feed the link receivers, and from the south band that
# path missed setup by 3.4 ns across the tile row (top-place-14). The first
# readout stage sits at the west end beside the rdo_in_ pins and the second
# at the east end beside the rdo_out_ pins, so the bus crosses the die once,
# between the stages. The ring and the configuration take the middle.
set south_top   [on_rows [expr {$tile_y - $macro_halo}] down]
set south_cells [cells_of_units {u_config_ring.* g_tile_config* u_ring_reset.*}]
foreach {name patterns} {readout_first {u_readout.first* u_readout.g_first*} readout_second {u_readout.out_* u_readout.g_second*}} {
  set cells [cells_of_units $patterns]
  set width [snap [expr {[cell_area $cells] / $south_density / ($south_top - $core_bottom)}] $site_width]
  if {$name eq "readout_first"} {
    set box [list $core_left $core_bottom [expr {$core_left + $width}] $south_top]
    set middle_left [expr {$core_left + $width}]
  } else {
    set box [list [expr {$core_right - $width}] $core_bottom $core_right $south_top]
    set middle_right [expr {$core_right - $width}]
  }
  create_region $name INCLUSIVE $box $cells
}
create_region south_band INCLUSIVE [list $middle_left $core_bottom $middle_right $south_top] $south_cells

# ---- Pins ------------------------------------------------------------------
# Clock and reset enter north in the middle SRAM gap and each link in a gap
# of its own, so that the link wires drop straight into the logic band.
# Segments leave east beside the logic band, next to the merger. The readout
# bus enters west and leaves east within the south band, and the ring and
# test pins sit at the south centre. The pin order table fixes each pin.
place_pins_from_table $design_top $pin_order_file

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
puts $report [format "%-28s %10d" "tie cells" $ties]
close $report
puts [exec cat $build/reports/floorplan.rpt]

write_db $build/2_1_floorplan.odb
