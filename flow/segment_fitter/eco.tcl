# ============================================================================
# eco.tcl
# Timing ECO of the routed top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/segment_fitter/report.tcl
source flow/lib/pdn.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/segment_fitter/capture_delay.tcl
read_timing_views {slow fast}
read_db $build/5_2_droute.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# ---- Extracted parasitics --------------------------------------------------
read_parasitics_keeping_wires $build/5_3_eco_start.spef
report_top_stage 5_3_eco_start none

# ---- South band clock ------------------------------------------------------
# The tree step balanced the south band with the logic band on placement
# estimates. Once routed, the south band's readout registers were clocked
# 0.5 to 0.9 ns before the mean of the top's registers (top-signoff-6), and
# the port registers must stay within 0.5 ns of it. One delay for the whole
# band (top-route-34) left the first readout stage at the west edge 0.519 ns
# late, since the band's two readout stages were clocked 0.7 ns apart
# (top-signoff-7). Delays for the port registers' drivers alone
# (top-route-35) left tile_reset_stage, a port register only in shift,
# 0.92 ns early. So every clock driver of the band's registers is balanced
# on its own: the band's root first gets the delay that brings the latest
# driver's registers to the mean of every top register, and then each
# driver, upstream ones first, gets delay buffers in front of it until the
# mean late arrival of its registers is within half a step of that mean,
# each measured on the extracted wires.
proc balance_south_band {} {
  global block tile_master clock_delay_buffer clock_delay_step clock_delay_limit
  set tile_bottom Inf
  foreach tile [instances_of $tile_master] {
    set tile_bottom [expr {min($tile_bottom, [ord::dbu_to_microns [[$tile getBBox] yMin]])}]
  }
  set all_pins {}
  set groups [dict create]
  set drivers [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_tile* [get_full_name $cell]]} {
      continue
    }
    lappend all_pins $pin
    set box [[sta::sta_to_db_inst $cell] getBBox]
    if {[ord::dbu_to_microns [$box yMax]] >= $tile_bottom} {
      continue
    }
    set driver ""
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver [get_cells -of_objects $net_pin]
      }
    }
    if {$driver eq ""} {
      error "balance_south_band: no driver on the clock net of [get_full_name $pin]"
    }
    dict set drivers [get_full_name $driver] $driver
    dict lappend groups [get_full_name $driver] $pin
  }
  set target [late_arrival $all_pins]

  # The band's root
  set latest -Inf
  dict for {name pins} $groups {
    set latest [expr {max($latest, [late_arrival $pins])}]
  }
  set root_stages [expr {max(0, min($clock_delay_limit, int(floor(($target - $latest) / $clock_delay_step + 0.5))))}]
  set root [$block findInst clock_south_root]
  insert_clock_delay [get_pins clock_south_root/A] [$root getBBox] $root_stages
  puts [format "south band balance: %d stages at the root, latest driver %.3f ns, top registers %.3f ns" \
    $root_stages $latest $target]

  # Each driver, in the order of its clock input's arrival
  set order {}
  dict for {name pins} $groups {
    set pin [clock_input [dict get $drivers $name] {CLK A}]
    lappend order [list [get_property $pin arrival_max_rise] $name $pin]
  }
  set added 0
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry arrival name pin
    set pins [dict get $groups $name]
    set box [[sta::sta_to_db_inst [dict get $drivers $name]] getBBox]
    set stages 0
    while {$target - [late_arrival $pins] >= $clock_delay_step / 2 && $stages < $clock_delay_limit} {
      insert_clock_delay $pin $box 1
      incr stages
    }
    incr added $stages
    puts [format "south band balance: %s, %d registers at %.3f ns after %d stages" \
      $name [llength $pins] [late_arrival $pins] $stages]
  }
  puts [format "south band balance: %d stages at the root and %d on %d drivers, top registers at %.3f ns" \
    $root_stages $added [dict size $groups] [late_arrival $all_pins]]
}

# The clock input of a register, clock buffer, inverter or gate: the first
# of the given Liberty pin names that the cell has.
proc clock_input {cell names} {
  foreach name $names {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $name} {
        return $pin
      }
    }
  }
  error "clock_input: [get_full_name $cell] has none of $names"
}

# Delay buffers in front of a clock pin, each in the free row gap nearest
# to the given box. Placed at the box itself, the buffers were spread by
# the legalizer over the crowded south band: on top-route-37 the four in
# front of gated_clock_buffer_718 stood up to 80 um from it and from each
# other, and in the trial top-route-39 the legalizer chose other places, so
# that the chain's wires carried 70 fF each and u_readout.first_data[44]
# was clocked 0.49 ns later at sign-off than the balance had measured
# (port skew 0.643 ns against 0.5). A buffer put on a free legal place is
# not moved, and the balance measures its wires as they will be.
proc insert_clock_delay {pin box stages} {
  global clock_delay_buffer
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  row_spans
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -location $location -buffer_name clock_delay
    set buffer ""
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $net_pin direction] eq "output"} {
        set buffer [sta::sta_to_db_inst [get_cells -of_objects $net_pin]]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $clock_delay_buffer} {
      error "insert_clock_delay: no new $clock_delay_buffer drives [get_full_name $pin]"
    }
    place_in_free_gap $buffer $x $y
  }
}

# ---- Free row gaps ---------------------------------------------------------
# Occupied spans of each row, built once a round from every instance and
# hard placement blockage, and updated as cells are put into gaps.
set ::row_spans ""

proc row_spans {} {
  if {$::row_spans ne ""} {
    return $::row_spans
  }
  set block [ord::get_db_block]
  set rows [dict create]
  set first Inf
  set height 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set first [expr {min($first, [$bbox yMin])}]
    set height [expr {[$bbox yMax] - [$bbox yMin]}]
    dict set rows [$bbox yMin] [list $row [$bbox xMin] [$bbox xMax] {}]
  }
  set boxes {}
  foreach instance [$block getInsts] {
    lappend boxes [$instance getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach bbox $boxes {
    set low [expr {int(floor(double([$bbox yMin] - $first) / $height))}]
    set high [expr {int(ceil(double([$bbox yMax] - $first) / $height)) - 1}]
    for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
      set key [expr {$first + $index * $height}]
      if {[dict exists $rows $key]} {
        set entry [dict get $rows $key]
        lset entry 3 [concat [lindex $entry 3] [list [list [$bbox xMin] [$bbox xMax]]]]
        dict set rows $key $entry
      }
    }
  }
  set ::row_spans $rows
  return $rows
}

# Puts an instance at the legal place nearest to (x, y), in dbu, where its
# width fits between the occupied spans of a row, first within 150 um. The
# south band has no free place within 40 um of some drivers (top-route-40),
# and at its west end the readout inputs' hold delays can fill the rows for
# more than 150 um. The nearest place at any distance is then taken and
# reported, since the balance measures each buffer's wires as placed.
proc place_in_free_gap {instance x y} {
  set best [nearest_free_gap $instance $x $y [ord::microns_to_dbu 150]]
  if {$best eq ""} {
    set best [nearest_free_gap $instance $x $y Inf]
    if {$best eq ""} {
      error "place_in_free_gap: no free place in any row for [$instance getName]"
    }
    puts [format "place_in_free_gap: %s placed %.1f um from (%.1f, %.1f), beyond 150 um" [$instance getName] \
      [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  lassign $best cost key place row
  set width [[$instance getMaster] getWidth]
  $instance setOrient [$row getOrient]
  $instance setLocation $place $key
  $instance setPlacementStatus PLACED
  set entry [dict get $::row_spans $key]
  lset entry 3 [concat [lindex $entry 3] [list [list $place [expr {$place + $width}]]]]
  dict set ::row_spans $key $entry
}

# The free place nearest to (x, y) within reach, as {cost row_y x row}, or
# an empty list.
proc nearest_free_gap {instance x y reach} {
  set rows [row_spans]
  set width [[$instance getMaster] getWidth]
  set best ""
  dict for {key entry} $rows {
    if {abs($key - $y) > $reach} {
      continue
    }
    lassign $entry row xmin xmax spans
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set edge $xmin
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $xmax $xmax]]] {
      lassign $span start end
      if {$start > $edge} {
        set low [expr {$origin + int(ceil(double($edge - $origin) / $site)) * $site}]
        set high [expr {$origin + int(floor(double($start - $width - $origin) / $site)) * $site}]
        if {$high >= $low} {
          set place [expr {$x - $width / 2}]
          set place [expr {$origin + int(round(double($place - $origin) / $site)) * $site}]
          set place [expr {min(max($place, $low), $high)}]
          set cost [expr {abs($place + $width / 2 - $x) + abs($key - $y)}]
          if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $key $place $row]
          }
        }
      }
      set edge [expr {max($edge, $end)}]
    }
  }
  return $best
}

proc late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ---- Capture clock delay ---------------------------------------------------
# On top-route-34, u_dispatcher.queue_drop missed setup by 0.105 ns after
# repair, its clock arriving 0.28 ns before that of its launch register
# u_feeder.open_previous[0], while the paths that start at queue_drop had
# 6.2 ns to spare. A register under the target slack after repair
# therefore gets delay buffers in front of its clock pin, as many as bring
# it to the target, when the paths from it keep that delay and a margin,
# and its hold slack at the input covers the delay. Every figure is the
# worst of the loaded corners. The target is over zero, since the repair
# times changed nets on their placement: on top-route-58, queue_count[0]
# met there and missed by 0.014 ns once routed and extracted.
proc delay_failing_captures {target margin max_stages} {
  # Repair has added cells since the row spans were read.
  set ::row_spans ""
  set delays {}
  foreach entry [choose_capture_delays delay_failing_captures $target $target $margin $max_stages 100 endpoint] {
    lassign $entry cell instance stages
    lappend delays [list [clock_input $cell CLK] [$instance getBBox] $stages]
  }
  foreach entry $delays {
    lassign $entry pin box stages
    insert_clock_delay $pin $box $stages
  }
  puts "delay_failing_captures: [llength $delays] registers delayed"
}

# ---- Hold delays on paths near a setup miss --------------------------------
# The hold repair at global route can leave more delay on a path than its
# routed hold needs. On the first trial of the per-driver balance
# (top-route-36), rdo_in_data[11] reached u_readout.first_data[11] through
# three sg13g2_dlygate4sd3_1 (2.0 ns at slow) with 0.87 ns of hold slack,
# and missed setup by 0.138 ns once its clock was balanced to the mean.
# Flat timing (top-route-37) then missed setup by 0.132 ns on three such
# readout inputs that sign-off passed, because flat, the input budget counts
# from the mean clock arrival of the tiles' registers and the top's
# together, later than the top's own mean. So the step takes every path
# whose setup slack is under a limit, not only failing ones. With a limit
# of 0.2 ns, trial top-route-39 still missed by 0.047 ns flat on
# rdo_in_data[15], whose sign-off slack was over the limit: flat, the
# budget's reference register is a tile register clocked at 3.11 ns, 0.29 ns
# after the top's mean of 2.825 ns at sign-off. The limit is 0.4 ns.
# The step first replaced a delay cell by a buffer only when the cell's whole delay at slow plus a margin
# fitted within the worst hold slack through it; trial top-route-38 (limit
# 0.2 ns) kept both delay cells on the path to first_data[18] that way
# (0.656 ns at slow against 0.755 ns of hold slack, read at fast, where the
# cell is about half as slow), and flat timing missed there by 0.016 ns.
# Each delay cell is now tried with the cells in replacements that come
# before its own master, from the shortest delay up (a buffer of the same
# function, then shorter delay cells), and the first one under which the
# worst hold slack through the cell, timed again at both corners, stays at
# the margin or above is kept. Otherwise the cell keeps its master. A path
# leaves the step once its setup slack reaches the limit.
proc path_slack {endpoint} {
  set slack Inf
  foreach path_end [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  return $slack
}

proc hold_slack_through {pin_name} {
  set slack Inf
  foreach path_end [find_timing_paths -through [get_pins $pin_name] -path_delay min -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  return $slack
}

proc trim_hold_delays {replacements slack_limit margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    set cells {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_dly* [get_property $cell ref_name]]} {
          lappend cells [list [get_full_name $cell] [get_full_name $pin] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    if {[llength $cells]} {
      lappend paths [list [get_full_name [get_property $path_end endpoint]] $cells]
    }
  }
  set tried [dict create]
  set swapped 0
  foreach entry $paths {
    lassign $entry endpoint cells
    foreach item $cells {
      lassign $item name output delay
      set slack [path_slack $endpoint]
      if {$slack >= $slack_limit} {
        break
      }
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set index [lsearch -exact $replacements $master]
      if {$index < 0} {
        puts "trim_hold_delays: $name ($master) is not in the replacement list: kept"
        continue
      }
      set verdict kept
      foreach candidate [lrange $replacements 0 [expr {$index - 1}]] {
        replace_cell $cell $candidate
        set hold [hold_slack_through $output]
        if {$hold >= $margin} {
          set verdict [format "%s, hold slack %.3f ns, setup slack %.3f to %.3f ns" \
            $candidate $hold $slack [path_slack $endpoint]]
          incr swapped
          break
        }
        replace_cell $cell $master
      }
      puts [format "trim_hold_delays: %s (%s, %.3f ns at slow) on the path to %s: %s" \
        $name $master $delay $endpoint $verdict]
    }
  }
  puts "trim_hold_delays: $swapped delay cells replaced"
}

# ---- Macro outputs ---------------------------------------------------------
# SRAM outputs allow 64 fF, and the ECO's last routing took one from under
# it to 64.2 fF (top-signoff-7). The tile was signed off with 15 fF on each
# output (its port budgets), while the top loaded its sg13g2_buf_2 port
# buffers with up to 0.52 pF, which flat timing read as a setup miss of
# 0.222 ns on a scan connection between two tiles (top-signoff-7). Every
# macro output over its bound gets a buffer at the pin, measured on the
# extracted wires before any change. The bound for an SRAM keeps a margin
# for the routing after the ECO.
set sram_output_load 0.050e-12
set tile_output_load 0.015e-12

proc loaded_macro_outputs {} {
  global sram_master tile_master sram_output_load tile_output_load
  set outputs {}
  foreach {master bound} [list $sram_master $sram_output_load $tile_master $tile_output_load] {
    foreach macro [instances_of $master] {
      foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set name [$macro getName]/[[$iterm getMTerm] getName]
        if {[buffered_at_pin [$iterm getNet]]} {
          continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        if {[$net capacitance [sta::cmd_scene] max] > $bound} {
          lappend outputs $name
        }
      }
    }
  }
  return $outputs
}

# A net whose only load is a buffer that this step put at its pin. The
# measured capacitance counts the macro's own pin and the buffer's input, and
# in the second round of top-route-36 this step buffered 332 such nets
# again.
proc buffered_at_pin {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  return [expr {[llength $loads] == 1 && [string match eco_port* [lindex $loads 0]]}]
}

proc buffer_macro_outputs {buffer_cell outputs} {
  set block [ord::get_db_block]
  foreach name $outputs {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -buffer_name eco_port \
      -location [list $x $y]
  }
  puts "buffer_macro_outputs: [llength $outputs] macro outputs buffered"
}

# ---- Clock fanout ----------------------------------------------------------
# Clock nets drive 8 loads at most, the Liberty's fanout limit. The leaf
# clknet_leaf_24_clock_north_root_net of top-route-34 had 8 and then got an
# antenna diode in the detailed route. The tree's dummy loads
# (clkload*) only add capacitance for balance, so one is removed from
# each clock net that is over the limit.
proc trim_clock_fanout {limit} {
  set block [ord::get_db_block]
  set removed 0
  foreach instance [$block getInsts] {
    if {![string match clkload* [$instance getName]]} {
      continue
    }
    set net [[$instance findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      puts "trim_clock_fanout: [$net getName] has $loads loads, [$instance getName] removed"
      odb::dbInst_destroy $instance
      incr removed
    }
  }
  puts "trim_clock_fanout: $removed dummy loads removed"
}

# ---- Repair rounds ---------------------------------------------------------
# Setup is repaired on the extracted wires, then hold. Unchanged cells are
# locked while the new ones are legalised and then get their own status
# back, since top-route-9 left its macros placed instead of fixed. Only the
# nets that touch a changed cell, or whose pins the repair changed, are
# routed again. Without a parasitics source the electrical repair had no
# wires for the buffers it added and sized them for none, so the first
# round on top-route-8 went from -0.801 to -1.282 ns and the second, on the
# first round's wires, to -0.080 ns. A net that a repair changes is
# therefore estimated with the fitted layer RC, and every other net keeps
# its extracted parasitics. The estimate was first taken on the incremental
# global route, but on top-route-31 the first round stopped on RSZ-0074 at
# a four-pin net within 8 um, whose route from the detailed wires reached
# one of its pins, so the changed nets are estimated on their placement. A
# third round on top-route-9 stopped in setup repair, with buffer removal
# on a crash of the tool (signal 11) and without it on RSZ-0074, so the
# stage runs two, and buffer removal is left out as at global route.
#
# A detailed route that ended with markers is still taken through the ECO,
# so that sign-off judges a whole layout, and each round may leave no more
# markers than it found. The count of the route comes from its marker
# report, which holds one violation type line per marker. The library's
# route of the changed nets fails on any marker, so only that failure, with
# a clean antenna check, is taken back here.
proc route_keeping_markers {report_prefix start_markers} {
  if {[catch {route_changed_nets $report_prefix 24} message]} {
    if {![regexp {^route_changed_nets: ([0-9]+) markers and 0 antenna nets remain$} $message -> markers]} {
      error $message
    }
    if {$markers > $start_markers} {
      error "$message, against $start_markers before the round"
    }
    puts "eco: $markers markers left, against $start_markers before the round"
    return $markers
  }
  return 0
}

set markers 0
set channel [open $build/reports/5_2_droute.drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel
puts "eco: the detailed route left $markers markers"

set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [dict create]
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
  }
  set connections [net_connections]

  global_route -start_incremental
  set macro_outputs [loaded_macro_outputs]
  set overloaded {}
  foreach name [overloaded_drivers $build/reports/5_3_eco_${round}.capacitance.rpt] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getMaster] isBlock]} {
      lappend overloaded $name
    }
  }
  est::set_parasitics_src placement
  set ::row_spans ""
  if {$round == 1} {
    trim_clock_fanout 8
    balance_south_band
  }
  buffer_macro_outputs sg13g2_buf_8 $macro_outputs
  split_overloaded_nets sg13g2_buf_8 $overloaded
  # Without a margin, eight outputs of the extracted top were left up to
  # 11% over their capacitance limit (top-signoff-6). Both modes hold
  # scan_en and test_mode constant, so the repair skipped their trees,
  # which the tree stage built on placement estimates, and ten scan_en
  # buffers were left at 2.83 ns of slew at slow against 2.51 ns
  # (top-signoff-21). The case analysis is lifted for this repair.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_utilization $repair_utilization -cap_margin 15 -slew_margin 10
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  buffer_slow_drivers sg13g2_buf_8 0.02 0.4
  # No rebuffering, which strings single-load buffers in series (top-route-31).
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization $repair_utilization -skip_pin_swap \
    -sequence "sizeup,clone,split"
  trim_hold_delays {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 0.4 0.1
  delay_failing_captures 0.1 0.03 3
  # Flat timing through the tiles' netlists read the hold of tile inputs
  # 35 ps under the tiles' timing models at fast (top-signoff-6), so the
  # margin covers that.
  repair_timing -hold -hold_margin 0.05 -max_utilization $repair_utilization -skip_pin_swap

  set changed {}
  set status [dict create]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
      dict set status $name [$instance getPlacementStatus]
      $instance setPlacementStatus LOCKED
    } else {
      lappend changed $instance
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  global_connect

  set nets [nets_to_route_again $changed $connections]
  set removed 0
  dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  destroy_wires $nets
  puts "eco round $round: [llength $changed] cells changed, $removed removed, [dict size $nets] nets to route again"
  global_route -end_incremental -allow_congestion
  set markers [route_keeping_markers $build/reports/5_3_eco_$round $markers]

  read_parasitics_keeping_wires $build/5_3_eco_$round.spef
  report_top_stage 5_3_eco_$round none

  # Every route of changed nets works again on each marker left in the
  # layout. On top-route-80 the first round took the detailed route's 1,677
  # markers to 1,403, and the second took them to about 2,000, so no round
  # follows one that left markers.
  if {$markers > 0} {
    puts "eco: no further round, since $markers markers remain"
    break
  }
}

# ---- Reports ---------------------------------------------------------------
report_top_stage 5_3_eco none
write_db $build/5_3_eco.odb
