# ============================================================================
# floorplan.tcl
# Die, pins, tile cluster and SRAM stacks of the top level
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
# The die is the frozen outline. The own area's utilization in it is
# reported with the tile width that would give the target, since the tile's
# width follows from its own cell area.
set die_height [expr {$die_height_goal}]
set die_width  [expr {$aspect_ratio * $die_height}]
if {$die_width * $die_height > $die_area_limit} {
  puts [format "OUTLINE MISS: die %.1f x %.1f um, %.0f um2, exceeds the outline of %.0f um2" \
    $die_width $die_height [expr {$die_width * $die_height}] $die_area_limit]
}
set m $core_margin
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

# The core snaps to the site and row grid, so its edges are read back.
set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_centre [snap [expr {($core_left + $core_right) / 2}] $site_width]

# ---- Tracks ----------------------------------------------------------------
# Tracks on the cells' grid, so that pins of cells and macros lie on them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---- Tile cluster ----------------------------------------------------------
# The tiles stand in scan order: tile 0 north-west, 1 north-east, 2
# south-west and 3 south-east. East tiles are mirrored about the vertical
# axis and south tiles about the horizontal one (R0, MY, MX, R180), so that
# every tile's pins face the column next to the channel. The north row
# reaches the core top and the south row stands on the south band.
set south_top  [expr {$core_bottom + [snap $south_band $row_height]}]
set north_y    [expr {$core_top - $tile_height}]
set channel    [expr {$north_y - ($south_top + $tile_height)}]
if {$channel < 0 || $channel > $channel_limit + 0.005} {
  error [format "tiles of %.2f um leave a channel of %.2f um, limit %.1f" $tile_height $channel $channel_limit]
}
set column_left  [expr {$core_left + $tile_width}]
set column_right [expr {$core_right - $tile_width}]
set channel_y    [expr {$north_y - $channel / 2}]

# Each tile's halo is written in the tile's own coordinates, whose pin side
# is the east edge, and it keeps the rows beside the pins free. The
# channel's rows are cut below, since a halo on the channel side would be
# mirrored onto the south band in MX and R180: with 15 um on both ends, the
# south band kept 13 of its 17 rows under the south tiles, and the
# legalizer found no site for 25 readout port and hold buffers at its west
# end after the clock tree (DPL-0036, top-route-46).
proc set_halo {inst left bottom right top} {
  odb::dbBox_create $inst [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}

set index 0
foreach tile $tiles {
  set north [expr {$index < 2}]
  set east  [expr {$index % 2}]
  set x [expr {$east ? $column_right : $core_left}]
  set y [expr {$north ? $north_y : $south_top}]
  set orientation [lindex {R180 MX MY R0} [expr {2 * $north + !$east}]]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation -exact
  set_halo $tile 0 0 $tile_pin_halo 0
  incr index
}

# ---- SRAM stacks -----------------------------------------------------------
# Stack A holds groups 0 to 3 under the link band, in R0 with the pins on
# their south edge, and stack B groups 4 to 7 on the south band, in MX with
# the pins on their north edge, group 4 nearest the channel. Both stand
# against the column's east side, a lane away from the east tiles' halo.
# Each SRAM is centred on its slot of rows, and the pin rows follow it on
# its pin side.
set slot     [expr {$sram_slot_rows * $row_height}]
set pitch    [expr {($sram_slot_rows + $sram_pin_rows) * $row_height}]
set offset   [expr {($slot - $sram_height) / 2}]
set sram_x   [expr {floor(($column_right - $tile_pin_halo - $stack_lane - $sram_width - $core_left) / $site_width) * $site_width + $core_left}]
set stack_a_top    [expr {$core_top - $link_band_rows * $row_height}]
set stack_a_bottom [expr {$stack_a_top - 4 * $pitch}]
set stack_b_bottom $south_top
set stack_b_top    [expr {$stack_b_bottom + 4 * $pitch}]
set index 0
foreach sram $srams {
  if {$index < 4} {
    set slot_bottom [expr {$stack_a_top - $index * $pitch - $slot}]
    set orientation R0
  } else {
    set slot_bottom [expr {$stack_b_bottom + (7 - $index) * $pitch}]
    set orientation MX
  }
  set y [snap [expr {$slot_bottom + $offset}] 0.01]
  place_macro -macro_name [$sram getName] -location [list $sram_x $y] -orientation $orientation -exact
  set_halo $sram $macro_halo $sram_end_halo $macro_halo $sram_end_halo
  incr index
}

foreach inst [concat $srams $tiles] {
  $inst setPlacementStatus FIRM
}

# ---- Keep-outs -------------------------------------------------------------
# Rows are cut under every macro and its own halo. The channel's rows are
# then cut to the column, less the halo beside the tile pins, so that the
# channel between the tiles holds none.
cut_rows

set channel_bottom [expr {$south_top + $tile_height}]
set row_left  [expr {$core_left + ceil(($column_left + $tile_pin_halo - $core_left) / $site_width - 1e-6) * $site_width}]
set row_right [expr {$column_right - $tile_pin_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $channel_bottom - 0.005 || [microns [$box yMax]] > $north_y + 0.005} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [ord::microns_to_dbu $row_left] $y $orient HORIZONTAL \
    [expr {int(floor(($row_right - $row_left) / $site_width + 1e-6))}] [$site getWidth]
}

set channel_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] > $north_y - $channel + 0.01 && [microns [$box yMin]] < $north_y - 0.01 \
      && ([microns [$box xMin]] < $column_left || [microns [$box xMax]] > $column_right)} {
    incr channel_sites [$row getSiteCount]
  }
}
if {$channel_sites} {
  error "$channel_sites sites of rows are left in the channel between the tile rows"
}

# ---- Unit regions ----------------------------------------------------------
# The regions guide global placement only, which removes them once it has
# placed the cells, so they are inclusive: other cells, port and repair
# buffers among them, may stand in them too. Each region lies on whole rows.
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

# The feeder's slice of each group holds the ring pointers, the write stage
# and the hit maps of its eight cells, and reads and writes only its own
# SRAM and the four link heads. It stands west of its SRAM, over the SRAM's
# slot and pin rows, so that no wire from the link heads or to the SRAM
# crosses a stack, and the link receivers take the rows further west.
set side_left   [expr {$column_left + $tile_pin_halo}]
set side_right  [expr {$column_right - $tile_pin_halo}]
set sram_left   [expr {$sram_x - $macro_halo}]
set index 0
foreach sram $srams {
  set cells [cells_of_units [list "u_feeder.g_ring\\\[$index\\\].*"]]
  set box   [$sram getBBox]
  if {$index < 4} {
    set bottom [on_rows [expr {[microns [$box yMin]] - $sram_pin_rows * $row_height}] down]
    set top    [on_rows [microns [$box yMax]] up]
  } else {
    set bottom [on_rows [microns [$box yMin]] down]
    set top    [on_rows [expr {[microns [$box yMax]] + $sram_pin_rows * $row_height}] up]
  }
  set area  [cell_area $cells]
  set width [snap [expr {min($area / $group_density / ($top - $bottom), $sram_left - $side_left)}] $site_width]
  set x1 [expr {$sram_left - $width}]
  set x2 $sram_left
  create_region group_$index INCLUSIVE [list $x1 $bottom $x2 $top] $cells
  set group_left($index) $x1
  puts [format "group region %d: %d cells, %.1f x %.1f um, %.0f%% of its rows" $index [llength $cells] \
    $width [expr {$top - $bottom}] [expr {100 * $area / $width / ($top - $bottom)}]]
  incr index
}

# Each SRAM's output registers stand in the rows at its pins, since A_DOUT
# comes 5.19 ns after the clock at slow. Left to the placer, those of
# groups 0 to 2 went up to 560 um away under stack A, and their A_DOUT
# wires crossed the SRAMs below on no vertical track (top-route-43). They
# take the west end of the pin rows, where every net of the gap leaves it.
# Sized at the group density, these regions left global placement no room
# to converge (GPL-0305, top-route-48), so they hold their registers at 40%.
set index 0
foreach sram $srams {
  set box   [$sram getBBox]
  set cells {}
  foreach inst [cells_of_units [list "u_memory$index.*"]] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  if {$index < 4} {
    set y2 [on_rows [microns [$box yMin]] down]
    set y1 [expr {$y2 - $sram_pin_rows * $row_height}]
  } else {
    set y1 [on_rows [microns [$box yMax]] up]
    set y2 [expr {$y1 + $sram_pin_rows * $row_height}]
  }
  set width [snap [expr {[cell_area $cells] / $memory_density / ($y2 - $y1)}] $site_width]
  set x1 [microns [$box xMin]]
  set x2 [expr {$x1 + $width}]
  create_region memory_$index INCLUSIVE [list $x1 $y1 $x2 $y2] $cells
  incr index
}

# The merger takes one segment a cycle from the four tiles and drives
# seg_data at the channel's east mouth. It is held at the column's east
# edge across the channel, so that the long wires run from the tile pins
# into its slot registers and from its output registers to the pins.
set middle_bottom [on_rows [expr {$stack_b_top + $sram_end_halo}] up]
set middle_top    [on_rows [expr {$stack_a_bottom - $sram_end_halo}] down]
set merger_cells  [cells_of_units {u_merger.*}]
set merger_bottom [on_rows [expr {$channel_y - 150}] down]
set merger_height [expr {[on_rows [expr {$channel_y + 150}] up] - $merger_bottom}]
set merger_width  [snap [expr {[cell_area $merger_cells] / $merger_density / $merger_height}] $site_width]
create_region merger INCLUSIVE \
  [list [expr {$side_right - $merger_width}] $merger_bottom $side_right [expr {$merger_bottom + $merger_height}]] $merger_cells

# The crossing into clk and its drift-time divider drive the link
# receivers' offsets and the dispatcher's cell time. Its paths to the
# dispatcher's age test had no margin from 500 um away in the row
# floorplan, so it is held at the column's centre under stack A, within
# about 400 um of the dispatcher and of the link receivers.
set sync_cells  [cells_of_units {u_config_sync.*}]
set sync_height [expr {26 * $row_height}]
set sync_width  [snap [expr {[cell_area $sync_cells] / $sync_density / $sync_height}] $site_width]
create_region config_sync INCLUSIVE \
  [list [expr {$core_centre - $sync_width / 2}] [expr {$middle_top - $sync_height}] \
        [expr {$core_centre + $sync_width / 2}] $middle_top] $sync_cells

# The link receivers take the rows west of the feeder's slices beside stack
# A, under the hit pins. With the record of newest hits the dispatcher grew
# by about 187,000 um2 and pushed a quarter of them under stack A, whose
# wires to the pins and the feeder then crossed the SRAMs: global routing
# overflowed on 1,159 edges there (top-route-63).
set link_cells  [cells_of_units {g_link*}]
set link_right  [expr {min($group_left(0), $group_left(1), $group_left(2), $group_left(3))}]
set link_width  [expr {$link_right - $side_left}]
set link_bottom [on_rows [expr {$core_top - [cell_area $link_cells] / $link_density / $link_width}] down]
if {$link_bottom < $middle_top} {
  set link_right [expr {min($link_right, $core_centre - $sync_width / 2)}]
}
create_region links INCLUSIVE [list $side_left $link_bottom $link_right $core_top] $link_cells
puts [format "link region: %d cells, %.1f x %.1f um" [llength $link_cells] [expr {$link_right - $side_left}] \
  [expr {$core_top - $link_bottom}]]

# The south band holds the readout stages at its two ends, the first beside
# the rdo_in_ pins and the second beside the rdo_out_ pins, so the bus
# crosses the die once, between the stages, under the tiles. The ring, its
# reset and the ring and test port buffers stand under the column.
foreach {name patterns} {readout_first {u_readout.first* u_readout.g_first*} readout_second {u_readout.out_* u_readout.g_second*}} {
  set cells [cells_of_units $patterns]
  set width [snap [expr {[cell_area $cells] / $south_density / ($south_top - $core_bottom)}] $site_width]
  if {$name eq "readout_first"} {
    set box [list $core_left $core_bottom [expr {$core_left + $width}] $south_top]
  } else {
    set box [list [expr {$core_right - $width}] $core_bottom $core_right $south_top]
  }
  create_region $name INCLUSIVE $box $cells
}
set south_cells [cells_of_units {u_config_ring.* u_ring_reset.*}]
create_region south_band INCLUSIVE [list $column_left $core_bottom $column_right $south_top] $south_cells

# ---- Pins ------------------------------------------------------------------
# Links enter north over the column west of stack A, and clock and reset
# at the north centre. Segments leave east at the channel's mouth. The
# readout bus enters west and leaves east within the south band, and the
# ring and test pins sit south under the column. The pin order table fixes
# each pin.
place_pins_from_table $design_top $pin_order_file

# ---- Summary ---------------------------------------------------------------
set core_area  [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set own_core   [expr {$core_area - $tile_area}]
set tile_goal  [expr {floor(($core_area - $own_area / $utilization) / $tile_count / $tile_height / $site_width) * $site_width}]
set report [open $build/reports/floorplan.rpt w]
puts $report [format "%-32s %10.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-32s %10.2f x %.2f um" "core" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "%-32s %10.2f x %.2f um" "tile" $tile_width $tile_height]
puts $report [format "%-32s %10.2f um" "column width" [expr {$column_right - $column_left}]]
puts $report [format "%-32s %10.2f um" "south band" [expr {$south_top - $core_bottom}]]
puts $report [format "%-32s %10.2f um" "channel between tile rows" $channel]
puts $report [format "%-32s %10.2f to %.2f um" "stack A" $stack_a_bottom $stack_a_top]
puts $report [format "%-32s %10.2f to %.2f um" "stack B" $stack_b_bottom $stack_b_top]
puts $report [format "%-32s %10.2f to %.2f um" "stacks, west to east" $sram_x [expr {$sram_x + $sram_width}]]
puts $report [format "%-32s %10.0f um2" "cell area" $cell_area]
puts $report [format "%-32s %10.0f um2" "SRAM area" [expr {$own_area - $cell_area}]]
puts $report [format "%-32s %10.1f %%" "utilization of own area" [expr {100 * $own_area / $own_core}]]
puts $report [format "%-32s %10.2f um" "tile width for the target" $tile_goal]
puts $report [format "%-32s %10d" "tie cells" $ties]
close $report
puts [exec cat $build/reports/floorplan.rpt]

write_db $build/2_1_floorplan.odb
