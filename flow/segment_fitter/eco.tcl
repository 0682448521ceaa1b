# ============================================================================
# eco.tcl
# Timing ECO of the routed top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/segment_fitter/report.tcl
source flow/lib/pdn.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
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
# the port registers must stay within 0.5 ns of it. Delay buffers go in
# front of the south band's root until its mean is within half a step of
# the mean of every top register, each measured on the extracted wires.
proc balance_south_band {} {
  global block tile_master clock_delay_buffer clock_delay_step clock_delay_limit
  set tile_bottom Inf
  foreach tile [instances_of $tile_master] {
    set tile_bottom [expr {min($tile_bottom, [ord::dbu_to_microns [[$tile getBBox] yMin]])}]
  }
  set all_pins {}
  set south_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match u_tile* [get_full_name $pin]]} {
      continue
    }
    lappend all_pins $pin
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $tile_bottom} {
      lappend south_pins $pin
    }
  }
  set root [$block findInst clock_south_root]
  set box [$root getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set stages 0
  while 1 {
    set target [mean_arrival $all_pins]
    set south [mean_arrival $south_pins]
    puts [format "south band balance: %d stages, south band %.3f ns, top registers %.3f ns" $stages $south $target]
    if {$target - $south < $clock_delay_step / 2 || $stages >= $clock_delay_limit} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins clock_south_root/A] \
      -location $location -buffer_name south_delay
    incr stages
  }
  return $stages
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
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
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [dict create]
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
  }
  set connections [net_connections]

  global_route -start_incremental
  set overloaded [overloaded_drivers $build/reports/5_3_eco_${round}.capacitance.rpt]
  est::set_parasitics_src placement
  if {$round == 1} {
    balance_south_band
  }
  split_overloaded_nets sg13g2_buf_8 $overloaded
  # Without a margin, eight outputs of the extracted top were left up to
  # 11% over their capacitance limit (top-signoff-6).
  repair_design -max_utilization $repair_utilization -cap_margin 15
  buffer_slow_drivers sg13g2_buf_8 0.02 0.4
  # No rebuffering, which strings single-load buffers in series (top-route-31).
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization $repair_utilization -skip_pin_swap \
    -sequence "sizeup,clone,split"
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
  route_changed_nets $build/reports/5_3_eco_$round 24

  read_parasitics_keeping_wires $build/5_3_eco_$round.spef
  report_top_stage 5_3_eco_$round none
}

# ---- Reports ---------------------------------------------------------------
report_top_stage 5_3_eco none
write_db $build/5_3_eco.odb
