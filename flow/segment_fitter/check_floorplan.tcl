# ============================================================================
# check_floorplan.tcl
# Floorplan rules of the top level
# ============================================================================

source flow/segment_fitter/views.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ---- Outline ---------------------------------------------------------------
set die         [$block getDieArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set die_centre  [expr {[microns [$die xMin]] + $die_width / 2}]
if {abs($die_width / $die_height - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fail [format "die %.1f x %.1f um is not %.1f:1" $die_width $die_height $aspect_ratio]
}

# ---- Macros ----------------------------------------------------------------
set srams [instances_of $sram_master]
set tiles [instances_of $tile_master]
if {[llength $srams] != $sram_count} {
  fail "found [llength $srams] SRAMs, expected $sram_count"
}
if {[llength $tiles] != $tile_count} {
  fail "found [llength $tiles] tiles, expected $tile_count"
}

set core [$block getCoreArea]
set macros [concat $srams $tiles]
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box_of [lindex $macros $i]] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_of [lindex $macros $j]] bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ---- Utilization of the top's own area -------------------------------------
# The top's own cells and SRAMs over the core less the tile outlines, fill
# left out. The floorplan is held to the starting target within two points.
# A later stage may read up to 14 points above it, since the tree and repair
# add cells.
set own_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $tile_master} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set own_area [expr {$own_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$own_area / ($core_area - $tile_area)}]
set low  [expr {$utilization - 0.02}]
set high [expr {$utilization + ([string match "*2_1_floorplan*" $::env(CHECK_ODB)] ? 0.02 : 0.14)}]
puts [format "%-32s %8.3f (%.2f to %.2f)" "utilization of own area" $used $low $high]
# A miss listed under the key top_utilization in signoff/pending is reported
# as open and does not fail the check.
if {$used < $low || $used > $high} {
  set message [format "utilization of own area %.3f is outside %.2f to %.2f" $used $low $high]
  if {[pending_row top_utilization]} {
    puts "OPEN $message, listed in signoff/pending"
  } else {
    fail $message
  }
}

# ---- Tile cluster ----------------------------------------------------------
# Tile k stands north for k < 2 and east for odd k, flush with the core's
# west or east edge, in R0 north-west, MY north-east, MX south-west and R180
# south-east, so that every tile's pins face the column next to the channel.
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set column_left  $core_left
set column_right $core_right
set index 0
foreach inst $tiles {
  lassign [box_of $inst] x1 y1 x2 y2
  set name  [$inst getName]
  set east  [expr {($x1 + $x2) / 2 > $die_centre}]
  set north [expr {($y1 + $y2) / 2 > $core_middle}]
  if {$east != $index % 2 || $north != ($index < 2)} {
    fail [format "%s stands %s-%s, expected %s-%s" $name [expr {$north ? "north" : "south"}] \
      [expr {$east ? "east" : "west"}] [expr {$index < 2 ? "north" : "south"}] [expr {$index % 2 ? "east" : "west"}]]
  }
  set expected [lindex {R180 MX MY R0} [expr {2 * $north + !$east}]]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is [$inst getOrient], expected $expected [expr {$north ? "north" : "south"}]-[expr {$east ? "east" : "west"}]"
  }
  if {$east && abs($x2 - $core_right) > 0.005} {
    fail [format "%s ends at %.2f um, not at the core's east edge %.2f um" $name $x2 $core_right]
  }
  if {!$east && abs($x1 - $core_left) > 0.005} {
    fail [format "%s starts at %.2f um, not at the core's west edge %.2f um" $name $x1 $core_left]
  }
  if {$east} {
    set column_right [expr {min($column_right, $x1)}]
  } else {
    set column_left [expr {max($column_left, $x2)}]
  }
  set tile_box($north,$east) [list $x1 $y1 $x2 $y2]
  incr index
}

# The rows of tiles stand level, and the channel between them is plain and
# at most the channel limit wide: no row reaches into it beside a tile.
set south_top [expr {$core_bottom + round($south_band / $row_height) * $row_height}]
if {[llength $tiles] == $tile_count && [array size tile_box] == 4} {
  foreach row {0 1} {
    if {abs([lindex $tile_box($row,0) 1] - [lindex $tile_box($row,1) 1]) > 0.005} {
      fail "tile row [expr {$row ? "north" : "south"}] is not level"
    }
  }
  set channel_bottom [lindex $tile_box(0,0) 3]
  set channel_top    [lindex $tile_box(1,0) 1]
  set channel [expr {$channel_top - $channel_bottom}]
  puts [format "%-32s %8.2f um (limit %.1f)" "channel between the tile rows" $channel $channel_limit]
  if {$channel <= 0 || $channel > $channel_limit + 0.005} {
    fail [format "channel between the tile rows is %.2f um, limit %.1f" $channel $channel_limit]
  }
  set channel_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] > $channel_bottom + 0.005 && [microns [$box yMin]] < $channel_top - 0.005 \
        && ([microns [$box xMin]] < $column_left - 0.005 || [microns [$box xMax]] > $column_right + 0.005)} {
      incr channel_rows
    }
  }
  if {$channel_rows} {
    fail "$channel_rows rows reach into the channel between the tile rows"
  }
  set south_top [lindex $tile_box(0,0) 1]
  if {$south_top - $core_bottom < $south_band - 0.005} {
    fail [format "south band is %.2f um, expected at least %.2f" [expr {$south_top - $core_bottom}] $south_band]
  }
} else {
  set channel_bottom $core_middle
  set channel_top    $core_middle
}
puts [format "%-32s %8.2f um" "column width" [expr {$column_right - $column_left}]]

# ---- SRAM stacks -----------------------------------------------------------
# Groups 0 to 3 form stack A north of the channel in R0, pins facing south,
# and groups 4 to 7 stack B south of it in MX, pins facing north, each stack
# ordered from north to south and inside the column, with the lane for the
# east tiles' pins between them and the tiles. The rows at each SRAM's pins,
# past its end halo, must hold cells.
set stack_a_west Inf
set stack_a_east -Inf
if {[llength $srams] == $sram_count} {
  set previous_bottom Inf
  set index 0
  foreach inst $srams {
    lassign [box_of $inst] x1 y1 x2 y2
    set name [$inst getName]
    set stack_a [expr {$index < $sram_count / 2}]
    set expected [expr {$stack_a ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "$name is [$inst getOrient], expected $expected in stack [expr {$stack_a ? "A" : "B"}]"
    }
    if {$stack_a && $y1 < $channel_top} {
      fail "$name of stack A lies south of the channel"
    }
    if {!$stack_a && $y2 > $channel_bottom} {
      fail "$name of stack B lies north of the channel"
    }
    if {$x1 < $column_left || $x2 > $column_right} {
      fail "$name lies outside the column"
    }
    if {$x2 > $column_right - $tile_pin_halo - $stack_lane + 0.005} {
      fail [format "%s leaves %.2f um to the east tiles, expected at least %.2f" $name \
        [expr {$column_right - $x2}] [expr {$tile_pin_halo + $stack_lane}]]
    }
    if {$stack_a} {
      set stack_a_west [expr {min($stack_a_west, $x1 - $macro_halo)}]
      set stack_a_east [expr {max($stack_a_east, $x2 + $macro_halo)}]
    }
    if {$index != $sram_count / 2 && $y2 > $previous_bottom} {
      fail "$name is not south of the SRAM before it"
    }
    set previous_bottom $y1
    set pin_edge [expr {$stack_a ? $y1 : $y2}]
    set pin_rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_y [expr {$stack_a ? [microns [$box yMax]] : [microns [$box yMin]]}]
      if {abs($row_y - $pin_edge) < $sram_end_halo + $row_height && [microns [$box xMin]] <= $x1 && [microns [$box xMax]] >= $x2} {
        incr pin_rows
      }
    }
    if {!$pin_rows} {
      fail "$name has no row along its pins"
    }
    incr index
  }
}

# ---- SRAM end halos --------------------------------------------------------
# No standard cell stands within the end halo above or below an SRAM. The
# sign-off deck reads the SRAMs without their well taps, and cells 0.7 um
# from them gave NW.b1 markers (top-signoff-13).
set sram_boxes {}
foreach inst $srams {
  lassign [box_of $inst] x1 y1 x2 y2
  lappend sram_boxes [list [$inst getName] $x1 $y1 $x2 $y2]
}
set near_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [box_of $inst] cx1 cy1 cx2 cy2
  foreach entry $sram_boxes {
    lassign $entry name x1 y1 x2 y2
    if {$cx2 <= $x1 || $cx1 >= $x2} {
      continue
    }
    set gap [expr {max($y1 - $cy2, $cy1 - $y2)}]
    if {$gap < $sram_end_halo - 0.005} {
      if {$near_cells < 5} {
        fail [format "%s stands %.2f um from the end of %s, inside its halo of %.1f um" [$inst getName] $gap $name $sram_end_halo]
      }
      incr near_cells
    }
  }
}
puts [format "%-32s %8d" "cells inside SRAM end halos" $near_cells]

# ---- Pins ------------------------------------------------------------------
# The edge of each port follows from where its pin sits on the die outline.
proc pin_edge {term} {
  global die
  set box [$term getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

# Port pattern, edge, and the span of the edge in um: links over the
# column beside stack A, clock and reset at the north centre, the readout bus within the
# south band, the ring and test pins under the column.
set die_north [microns [$die yMax]]
set pin_rules [list \
  [list clk       north [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]] \
  [list rst_n     north [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]] \
  [list hit_*     north $column_left $column_right] \
  [list seg_*     east  0 $die_north] \
  [list rdo_in_*  west  0 $south_top] \
  [list rdo_out_* east  0 $south_top] \
  [list ring_*    south $column_left $column_right] \
  [list scan_*    south $column_left $column_right] \
  [list test_mode south $column_left $column_right]]
set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no floorplan rule"
    continue
  }
  lassign $rule pattern edge low high
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set found [pin_edge $term]
  set box [$term getBBox]
  if {$edge in {north south}} {
    set position [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  } else {
    set position [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  }
  if {$found ne $edge || $position < $low || $position > $high} {
    fail [format "port %s sits %s at %.2f um, expected %s %.2f to %.2f um" $name $found $position $edge $low $high]
  }
  if {[string match hit_* $name] && $position > $stack_a_west && $position < $stack_a_east} {
    fail [format "port %s sits at %.2f um over stack A (%.2f to %.2f um)" $name $position $stack_a_west $stack_a_east]
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "port $name has a pin on $layer"
      }
    }
  }
  incr checked
}

# ---- Verdict ---------------------------------------------------------------
puts [format "floorplan check: die %.1f x %.1f um, %d macros, %d ports, %d failures" \
  $die_width $die_height [llength $macros] $checked $failures]
if {$failures} {
  exit 1
}
