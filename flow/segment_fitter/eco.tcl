# ============================================================================
# eco.tcl
# Hold ECO of the routed top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/segment_fitter/report.tcl
source flow/lib/route.tcl
read_timing_views {slow fast}
read_db $build/5_2_droute.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ---- Extracted parasitics --------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# ---- Repair ----------------------------------------------------------------
# This stage does not finish yet: on the routes of top-route-7 the router
# stopped with DRT-1010 (non-orthogonal wire) on untouched nets at tile
# pins, ports and SRAM pins, so the layouts are finished from the detailed
# route. Only hold buffers are added, since setup is met after extraction. The
# extracted clock wires moved the SRAMs' clock arrivals against their input
# registers by up to 0.3 ns at fast (top-route-7). Unchanged cells are
# locked while the new ones are legalised.
set block [ord::get_db_block]
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

global_route -start_incremental
repair_timing -hold -hold_margin 0.03 -max_utilization 95 -skip_pin_swap

set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
    $instance setPlacementStatus LOCKED
  } else {
    lappend changed $instance
  }
}
detailed_placement
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "LOCKED"} {
    $instance setPlacementStatus PLACED
  }
}
global_connect

# The wires of every net that touches a changed cell are removed, so that
# the router connects them again.
set nets [dict create]
foreach instance $changed {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# The router cannot read back the short jogs that it wrote on some pin
# access wires at the SRAM pins (DRT-1010, non-orthogonal wire), so every
# net with an SRAM pin is routed again too.
foreach instance [instances_of $sram_master] {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
destroy_wires $nets
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion
route_details $build/reports/5_3_eco 24

write_db $build/5_3_eco.odb
