# ============================================================================
# cts.tcl
# Clock trees and repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
source flow/segment_fitter/capture_delay.tcl
source flow/lib/eco.tcl
read_timing_views {slow fast}
read_db $build/3_2_place.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ---- Test signal trees -----------------------------------------------------
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
}
buffer_test_signals
global_connect
detailed_placement

# ---- Clock buffers placed by hand -----------------------------------------
proc place_clock_buffer {cell name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A delay buffer in front of the given loads of one clock net.
proc delay_loads {name loads} {
  global clock_delay_buffer
  lassign [pin_centre [lindex $loads 0]] x y
  set net [place_clock_buffer $clock_delay_buffer $name $x $y [[lindex $loads 0] getNet]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# ---- Clock trees -----------------------------------------------------------
# The tile clock pins are taken off clk here and get taps of their own
# below. The ring_clk tree stays in the south band with its registers.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set tile_clock_pins {}
set south_top Inf
set north_bottom -Inf
foreach tile [instances_of $tile_master] {
  set iterm [$tile findITerm clk]
  $iterm disconnect
  lappend tile_clock_pins $iterm
  set box [$tile getBBox]
  set south_top [expr {min($south_top, [microns [$box yMin]])}]
  set north_bottom [expr {max($north_bottom, [microns [$box yMin]])}]
}

# The column and the south band get a tree each. The column's root sits at
# the dispatcher, in the middle of the column across the channel between
# the tile rows, and a feed from there drives the south band's root under
# the column, since one tree for both had its branch points between the
# bands and clocked part of one band through the other.
set core [$block getCoreArea]
set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [expr {$south_top}]
set tile_height [microns [[[lindex [instances_of $tile_master] 0] getMaster] getHeight]]
set channel_y [expr {($south_top + $tile_height + $north_bottom) / 2}]
set band_sinks [dict create column {} south {}]
foreach iterm [$clock_port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [pin_centre $iterm] x y
  dict lappend band_sinks [expr {$y >= $middle_y ? "column" : "south"}] $iterm
}
set column_net [place_clock_buffer $cts_root_buffer clock_column_root $middle_x $channel_y $clock_port_net]
set south_feed_net [place_clock_buffer $cts_root_buffer clock_south_feed $middle_x $channel_y $clock_port_net]
set band_y [expr {([microns [$core yMin]] + $middle_y) / 2}]
set south_net [place_clock_buffer $cts_root_buffer clock_south_root $middle_x $band_y $south_feed_net]
foreach iterm [dict get $band_sinks column] {
  $iterm disconnect
  $iterm connect $column_net
}

# The readout stages at the band's two ends are the farthest sinks, about
# 1.9 mm from the column's foot on either side. The band's root at the foot
# drives two legs of equal length and equal repeaters, one to each end,
# and the tree of each end's sinks starts at its leg's last repeater, so
# both stages see the same delay from the root. Sinks under the column
# hang on a buffer of their own at the root.
set column_left -Inf
set column_right Inf
foreach tile [instances_of $tile_master] {
  set box [$tile getBBox]
  if {[microns [$box xMax]] < $middle_x} {
    set column_left [expr {max($column_left, [microns [$box xMax]])}]
  } else {
    set column_right [expr {min($column_right, [microns [$box xMin]])}]
  }
}
set south_ends [dict create west {} middle {} east {}]
foreach iterm [dict get $band_sinks south] {
  lassign [pin_centre $iterm] x y
  dict lappend south_ends [expr {$x < $column_left ? "west" : ($x > $column_right ? "east" : "middle")}] $iterm
}
set reach 0.0
foreach side {west east} {
  set sum 0.0
  foreach iterm [dict get $south_ends $side] {
    set sum [expr {$sum + abs([lindex [pin_centre $iterm] 0] - $middle_x)}]
  }
  set reach [expr {$reach + $sum / max(1, [llength [dict get $south_ends $side]]) / 2}]
}
set leg_stages [expr {max(1, int(ceil($reach / $south_leg_step)))}]
set tree_nets [list [$column_net getName] ring_clk]
foreach side {west east} sign {-1 1} {
  set net $south_net
  for {set stage 1} {$stage <= $leg_stages} {incr stage} {
    set net [place_clock_buffer $tile_tap_buffer clock_south_${side}_$stage \
      [expr {$middle_x + $sign * $reach * $stage / $leg_stages}] $band_y $net]
  }
  foreach iterm [dict get $south_ends $side] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
}
if {[llength [dict get $south_ends middle]]} {
  set net [place_clock_buffer $cts_root_buffer clock_south_middle $middle_x $band_y $south_net]
  foreach iterm [dict get $south_ends middle] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
}
puts [format "clock bands: column %d, south band %d west, %d middle, %d east sinks, legs of %.1f um in %d stages" \
  [llength [dict get $band_sinks column]] [llength [dict get $south_ends west]] \
  [llength [dict get $south_ends middle]] [llength [dict get $south_ends east]] $reach $leg_stages]

# The tool's latency balancer aims every sink at the latest one. On one tree
# for two bands it put 225 delay buffers into the tree (3.36 ns mean), so
# it is turned off and the groups are balanced on their means below. The
# clock gates count as macro sinks, so they are clustered by eight within
# 100 um like registers, since the tool's default put four gates up to
# 2.5 mm apart on one leaf.
build_clock_tree \
  -clk_nets $tree_nets \
  -delay_buffer_derate 0 \
  -macro_clustering_size $cts_macro_cluster \
  -macro_clustering_max_diameter $cts_macro_diameter
split_clock_fanout $cts_cluster_size
global_connect
detailed_placement

# ---- Buffers below the clock gates -----------------------------------------
# The tool builds no tree below a clock gate when it is given the root nets,
# so each gate drove its registers itself, and 4,845 register clock pins saw
# more than 150 ps of slew at typical. Every gate that drives registers gets
# one buffer at their centre.
proc buffer_gated_clocks {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach instance [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$instance getMaster] getName]]} {
      continue
    }
    set net [[$instance findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set name gated_clock_buffer_$count
    set buffer [odb::dbInst_create $block $master $name]
    set buffered_net [odb::dbNet_create $block ${name}_net]
    $buffered_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $loads]}]] [ord::microns_to_dbu [expr {$sum_y / [llength $loads]}]]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "buffer_gated_clocks: $count clock gates given a buffer"
}

buffer_gated_clocks $gated_clock_buffer

# ---- Buffers at the SRAM clock pins ----------------------------------------
# The tool clusters the SRAM clock pins with the clock gates, and on
# top-route-57 a leaf buffer 309 um away drove the A_CLK of u_memory2 with
# 225 ps of slew at typical, against the 150 ps of the clock tree check.
# Each SRAM clock pin gets a buffer of its own at the pin.
set index 0
foreach sram [instances_of $sram_master] {
  delay_loads sram_clock_$index [list [$sram findITerm A_CLK]]
  incr index
}
global_connect
detailed_placement

# Clock wires that legalisation stretched get repeaters.
estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement

# Nets that the wire repair adds in the clock network are no clock nets to
# the database, so the trunk sink buffers skipped six registers of a clock
# gate whose loads span 2 mm, at up to 344 ps of slew at typical. Every net
# reached from a clock port through buffers and clock gates is marked.
proc mark_clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk ring_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set marked 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([string match sg13g2_buf* $master] && $pin eq "A") && !([string match sg13g2_slgcp* $master] && $pin eq "CLK")} {
        continue
      }
      set output [$instance getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        lappend pending [$output getNet]
      }
    }
  }
  puts "mark_clock_nets: $marked nets marked"
}

mark_clock_nets
buffer_trunk_sinks sg13g2_buf_4 $cts_trunk_sink_distance
global_connect
detailed_placement

# ---- Tile clock taps -------------------------------------------------------
# A root at the column's centre on the channel feeds a branch buffer at each
# side of the column, and each branch feeds the taps beside the clock pins
# of its two tiles, one north and one south of the channel. The legs of
# each level have equal length, so the four tile pins see the same delay.
# Each tap stands in the column beside its tile's clock pin and drives only
# that pin.
set taps {}
foreach iterm $tile_clock_pins {
  lassign [pin_centre $iterm] x y
  set inward [expr {$x < $middle_x ? 1 : -1}]
  lappend taps [list [expr {$x + $inward * ($tile_pin_halo + 4 * $row_height)}] $y $iterm]
}
set branch_points {}
foreach side {west east} {
  set side_taps {}
  foreach tap $taps {
    if {([lindex $tap 0] < $middle_x) == ($side eq "west")} {
      lappend side_taps $tap
    }
  }
  set sum_y 0.0
  foreach tap $side_taps {
    set sum_y [expr {$sum_y + [lindex $tap 1]}]
  }
  lappend branch_points [list $side [lindex $side_taps 0 0] [expr {$sum_y / [llength $side_taps]}] $side_taps]
}
set root_x [expr {([lindex $branch_points 0 1] + [lindex $branch_points 1 1]) / 2}]
set root_y [expr {([lindex $branch_points 0 2] + [lindex $branch_points 1 2]) / 2}]
set root_net [place_clock_buffer $tile_tap_buffer tile_clock_root $root_x $root_y $clock_port_net]
set index 0
foreach point $branch_points {
  lassign $point side x y side_taps
  set branch_net [place_clock_buffer $tile_tap_buffer tile_clock_$side $x $y $root_net]
  foreach tap $side_taps {
    lassign $tap tap_x tap_y iterm
    set net [place_clock_buffer $tile_tap_buffer tile_clock_tap_$index $tap_x $tap_y $branch_net]
    $iterm connect $net
    incr index
  }
}
global_connect
detailed_placement

# ---- Balance against the tiles ---------------------------------------------
# A top register that talks to a tile must be clocked when the tile's own
# registers are, at the tile pin's arrival plus the insertion delay that
# the tile's Liberty gives (the mean of its early and late clock tree path
# at slow). The earlier of the register trees and the tile taps is delayed
# by a chain of buffers after the clock port until the two meet at slow.
# Each such loop stops once the earlier side has passed the other, because
# a stage is longer than the tolerance and the two sides took turns.
proc liberty_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "no $type in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Top register clock pins of one band, the column or the south band.
proc band_register_pins {band} {
  global middle_y
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match u_tile* [get_full_name $pin]]} {
      continue
    }
    lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
    if {($y < $middle_y) == ($band eq "south")} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc mean_tile_arrival {} {
  set sum 0.0
  foreach pin [get_pins u_tile*/clk] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength [get_pins u_tile*/clk]]}]
}

set column_pins [band_register_pins column]
set south_pins [band_register_pins south]

# The tool builds the free registers' tree and the tree of the clock gates
# and SRAMs side by side under the column's root, and a gated register sits
# a gate and its buffer deeper. With the tool's balancer off, the
# earlier of the two trees gets delay buffers in front of its top.
proc behind_gate {iterm} {
  for {set level 0} {$level < 40} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set instance [$driver getInst]
    if {[string match sg13g2_slgcp* [[$instance getMaster] getName]]} {
      return 1
    }
    set iterm [$instance findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

set gated_pins {}
set free_pins {}
foreach pin $column_pins {
  if {[behind_gate [sta::sta_to_db_pin $pin]]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
set register_tree_net [$block findNet "[$column_net getName]_regs"]
if {$register_tree_net eq "NULL"} {
  error "no register tree below [$column_net getName]"
}
set register_tree_top [[$register_tree_net getFirstOutput] getInst]
set group_stages 0
while 1 {
  estimate_parasitics -placement
  set free [mean_arrival $free_pins]
  set gated [mean_arrival $gated_pins]
  puts [format "gate balance: %d stages, free registers %.3f ns, gated registers %.3f ns" $group_stages $free $gated]
  if {$group_stages == 0} {
    set free_first [expr {$free < $gated}]
  }
  if {abs($free - $gated) < $clock_delay_step / 2 || ($free < $gated) != $free_first || $group_stages >= $clock_delay_limit} {
    break
  }
  set top_input [$register_tree_top findITerm A]
  if {$free < $gated} {
    set loads [list $top_input]
  } else {
    set loads {}
    foreach iterm [[$top_input getNet] getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $top_input} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      break
    }
  }
  delay_loads gate_delay_$group_stages $loads
  incr group_stages
}
global_connect
detailed_placement

# The two bands are brought to the same mean arrival, so that the south
# band's port registers stay near the mean that the port budgets are taken
# from. The earlier band gets delay buffers in front of its root.
set band_stages 0
while 1 {
  estimate_parasitics -placement
  set column [mean_arrival $column_pins]
  set south [mean_arrival $south_pins]
  puts [format "band balance: %d stages, column %.3f ns, south band %.3f ns" $band_stages $column $south]
  if {$band_stages == 0} {
    set column_first [expr {$column < $south}]
  }
  if {abs($column - $south) < $clock_delay_step / 2 || ($column < $south) != $column_first || $band_stages >= $clock_delay_limit} {
    break
  }
  if {$column < $south} {
    set loads {}
    foreach iterm [$clock_port_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni {clock_south_feed tile_clock_root}} {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list [[$block findInst clock_south_root] findITerm A]]
  }
  delay_loads band_delay_$band_stages $loads
  incr band_stages
}
global_connect
detailed_placement

set tile_insertion [liberty_insertion $::env(TILE_VIEWS)/fitter_tile_slow.lib]
set register_roots {}
foreach iterm [$clock_port_net getITerms] {
  if {[[$iterm getInst] getName] ne "tile_clock_root"} {
    lappend register_roots $iterm
  }
}
set delay_stages 0
while 1 {
  estimate_parasitics -placement
  set target [expr {[mean_tile_arrival] + $tile_insertion}]
  set arrival [mean_arrival [concat $column_pins $south_pins]]
  puts [format "tile balance: %d stages, registers %.3f ns, tile registers %.3f ns" $delay_stages $arrival $target]
  if {$delay_stages == 0} {
    set registers_first [expr {$arrival < $target}]
  }
  if {abs($arrival - $target) < $clock_delay_step / 2 || ($arrival < $target) != $registers_first || $delay_stages >= $clock_delay_limit} {
    break
  }
  if {$arrival < $target} {
    delay_loads clock_delay_$delay_stages $register_roots
  } else {
    delay_loads tile_delay_$delay_stages [list [[$block findInst tile_clock_root] findITerm A]]
  }
  incr delay_stages
}
global_connect
detailed_placement

# ---- Repair on the propagated clocks ---------------------------------------
# The clock nets are estimated before the SDC is read again, so that the
# mean arrival and its reference register are taken on wired clock nets.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_utilization
remove_buffer_chains rebuffer*
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_utilization -skip_buffering

# ---- Capture clock delay ---------------------------------------------------
# The map read select u_feeder.open_previous drives all eight group slices,
# up to 900 um from the column's centre, and their map bits return to the
# dispatcher's queue (queue_drop, queue_count) in the same cycle, which
# missed by 1.738 ns after the tree (top-route-49). The paths that start at
# those registers had 6.2 ns to spare in release 1.1, whose ECO delayed
# queue_drop's clock for the same loop. A register that still misses setup
# here gets delay buffers in front of its clock pin, as many as cover the
# miss and a margin, when every path from it keeps that delay and the
# margin. Its hold is repaired after the delay, so the hold slack does not
# limit the choice here: with the record of newest hits the loop missed by
# 0.344 ns at queue_drop after the tree, and a hold slack of 0.185 ns at its
# inputs left it undelayed (top-route-65). Every figure is the worst of the
# loaded corners.
proc delay_capture_clocks {margin max_stages} {
  set chosen [choose_capture_delays delay_capture_clocks 0 $margin $margin $max_stages 200 none]
  set index 0
  foreach entry $chosen {
    lassign $entry cell instance stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      delay_loads capture_delay_${index}_$stage [list [$instance findITerm CLK]]
    }
    incr index
  }
  puts "delay_capture_clocks: [llength $chosen] registers delayed"
}

# Single-size gates on long wires
# The loop also crossed the dispatcher through an sg13g2_nand4_1 of the
# any-due tree that drove 0.105 pF in 1.54 ns at global routing
# (top-route-65), so each such driver gets a buffer beside it before the
# capture delay is chosen, as at global routing.
if {[buffer_slow_drivers sg13g2_buf_8 0.1 0.4]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_utilization -skip_buffering
}

delay_capture_clocks $capture_delay_margin $capture_delay_limit
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_connect
detailed_placement
check_placement -verbose

# ---- Clock distances and arrivals ------------------------------------------
# Distance from the tile clock root to each tile's clock pin, and the
# arrival at slow of the registers in the column and at the south band's
# two ends.
estimate_parasitics -placement
set report [open $build/reports/4_cts_clock.rpt w]
lassign [pin_centre [[$block findInst tile_clock_root] findITerm A]] root_x root_y
foreach iterm $tile_clock_pins {
  lassign [pin_centre $iterm] x y
  puts $report [format "%-28s %8.1f um straight, %8.1f um along x and y" "tile_clock_root to [[$iterm getInst] getName]" \
    [expr {hypot($x - $root_x, $y - $root_y)}] [expr {abs($x - $root_x) + abs($y - $root_y)}]]
}
set band_pins [dict create column {} south_west {} south_middle {} south_east {}]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match u_tile* [get_full_name $pin]]} {
    continue
  }
  lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
  if {$y >= $middle_y} {
    dict lappend band_pins column $pin
  } else {
    dict lappend band_pins south_[expr {$x < $column_left ? "west" : ($x > $column_right ? "east" : "middle")}] $pin
  }
}
foreach band {column south_west south_middle south_east} {
  set arrivals {}
  foreach pin [dict get $band_pins $band] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts $report [format "%-28s %8d registers" "arrival, $band" 0]
    continue
  }
  set arrivals [lsort -real $arrivals]
  puts $report [format "%-28s %8d registers, mean %.3f ns, %.3f to %.3f ns" "arrival, $band" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
}
puts $report [format "%-28s %8.3f ns" "tile clock pins, mean" [mean_tile_arrival]]
close $report
puts [exec cat $build/reports/4_cts_clock.rpt]

# ---- Reports ---------------------------------------------------------------
source flow/segment_fitter/report.tcl
report_top_stage 4_cts placement
write_db $build/4_cts.odb
