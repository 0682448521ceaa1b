# ============================================================================
# eco.tcl
# Timing ECO of the routed top level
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
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ---- Extracted parasitics --------------------------------------------------
read_extracted_parasitics $build/5_3_eco_start.spef
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# ---- Repair ----------------------------------------------------------------
# Setup is repaired on the extracted wires, where the global-route estimate
# left buffers that drive 200 to 380 fF (top-signoff-1), and then hold.
# Unchanged cells are locked while the new ones are legalised.
set block [ord::get_db_block]
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

global_route -start_incremental
repair_design -max_utilization 95
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 95 -skip_pin_swap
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
# Nets at the SRAM and tile pins and at the ports are routed again too,
# since the router could not read back its own jogs at those off-grid pins
# and named about 35 new ones in each round (DRT-1010).
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] && ![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}
destroy_wires $nets
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion
route_eco $build/reports/5_3_eco 24

# ---- Reports ---------------------------------------------------------------
read_extracted_parasitics $build/5_3_eco_end.spef
report_top_stage 5_3_eco none
write_db $build/5_3_eco.odb
