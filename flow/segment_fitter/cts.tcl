# ============================================================================
# cts.tcl
# Clock trees and repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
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
set tile_bottom Inf
set tile_top -Inf
foreach tile [instances_of $tile_master] {
  set iterm [$tile findITerm clk]
  $iterm disconnect
  lappend tile_clock_pins $iterm
  set box [$tile getBBox]
  set tile_bottom [expr {min($tile_bottom, [microns [$box yMin]])}]
  set tile_top [expr {max($tile_top, [microns [$box yMax]])}]
}

# One tree for both bands had its branch points in the tile row, and the
# legaliser put half of them into the south band, so the east half of the
# logic band was clocked through the south band up to 2.1 ns after the west
# half. Each band is therefore a tree of its own, with its root under the
# middle channel. The registers in the strips beside the outer tiles go to
# the nearer band, and those of the lower half get a branch in each strip,
# since a sink 400 um up a strip pulled the south tree into the tile row.
set core [$block getCoreArea]
set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [expr {($tile_bottom + $tile_top) / 2}]
set band_sinks [dict create north {} south {} west {} east {}]
foreach iterm [$clock_port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [pin_centre $iterm] x y
  if {$y >= $middle_y} {
    dict lappend band_sinks north $iterm
  } elseif {$y < $tile_bottom} {
    dict lappend band_sinks south $iterm
  } else {
    dict lappend band_sinks [expr {$x < $middle_x ? "west" : "east"}] [list $iterm $x $y]
  }
}
set north_net [place_clock_buffer $cts_root_buffer clock_north_root $middle_x \
  [expr {$tile_top + $macro_halo + 8 * $row_height}] $clock_port_net]
set south_feed_net [place_clock_buffer $cts_root_buffer clock_south_feed $middle_x \
  [expr {$tile_top + $macro_halo + 8 * $row_height}] $clock_port_net]
set south_net [place_clock_buffer $cts_root_buffer clock_south_root $middle_x \
  [expr {$tile_bottom - $macro_halo - 2 * $row_height}] $south_feed_net]
set tree_nets [list [$north_net getName] [$south_net getName] ring_clk]
foreach {band net} [list north $north_net south $south_net] {
  foreach iterm [dict get $band_sinks $band] {
    $iterm disconnect
    $iterm connect $net
  }
}
foreach strip {west east} {
  set sinks [dict get $band_sinks $strip]
  if {![llength $sinks]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set net [place_clock_buffer $cts_root_buffer clock_${strip}_strip \
    [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $south_net]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
}
puts [format "clock bands: logic band %d, south band %d, west strip %d, east strip %d sinks" \
  {*}[lmap band {north south west east} {llength [dict get $band_sinks $band]}]]

# The tool's latency balancer aims every sink at the latest one. On one tree
# for both bands it put 225 delay buffers into the tree (3.36 ns mean), so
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
# A root above the middle channel feeds two branch buffers at the centres of
# the tile pairs, and each feeds the taps above its two tiles. The legs of
# each level have equal length, so the four tile pins see the same delay.
# Each tap sits beside its tile's clock pin and drives only that pin.
set taps {}
foreach iterm $tile_clock_pins {
  lassign [pin_centre $iterm] x y
  lappend taps [list $x $y $iterm]
}
set taps [lsort -real -index 0 $taps]
set tap_y [expr {[lindex $taps 0 1] + $macro_halo + 4 * $row_height}]
set west_x [expr {([lindex $taps 0 0] + [lindex $taps 1 0]) / 2}]
set east_x [expr {([lindex $taps 2 0] + [lindex $taps 3 0]) / 2}]
set root_net [place_clock_buffer $tile_tap_buffer tile_clock_root [expr {($west_x + $east_x) / 2}] $tap_y $clock_port_net]
set west_net [place_clock_buffer $tile_tap_buffer tile_clock_west $west_x $tap_y $root_net]
set east_net [place_clock_buffer $tile_tap_buffer tile_clock_east $east_x $tap_y $root_net]
set index 0
foreach tap $taps {
  lassign $tap x y iterm
  set net [place_clock_buffer $tile_tap_buffer tile_clock_tap_$index $x $tap_y [expr {$index < 2 ? $west_net : $east_net}]]
  $iterm connect $net
  incr index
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

# Top register clock pins of one band, above or below the tile row's middle.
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

set north_pins [band_register_pins north]
set south_pins [band_register_pins south]

# The tool builds the free registers' tree and the tree of the clock gates
# and SRAMs side by side under the logic band's root, and a gated register
# sits a gate and its buffer deeper. With the tool's balancer off, the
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
foreach pin $north_pins {
  if {[behind_gate [sta::sta_to_db_pin $pin]]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
set register_tree_net [$block findNet "[$north_net getName]_regs"]
if {$register_tree_net eq "NULL"} {
  error "no register tree below [$north_net getName]"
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
  set north [mean_arrival $north_pins]
  set south [mean_arrival $south_pins]
  puts [format "band balance: %d stages, logic band %.3f ns, south band %.3f ns" $band_stages $north $south]
  if {$band_stages == 0} {
    set north_first [expr {$north < $south}]
  }
  if {abs($north - $south) < $clock_delay_step / 2 || ($north < $south) != $north_first || $band_stages >= $clock_delay_limit} {
    break
  }
  if {$north < $south} {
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
  set arrival [mean_arrival [concat $north_pins $south_pins]]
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
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_connect
detailed_placement
check_placement -verbose

# ---- Reports ---------------------------------------------------------------
source flow/segment_fitter/report.tcl
report_top_stage 4_cts placement
write_db $build/4_cts.odb
