# ============================================================================
# route.tcl
# Detailed routing, antenna rounds and fill
# ============================================================================

# Antenna diodes and other cells that repair adds join no group, and an
# exclusive region refuses them. Its type is lifted while the script runs,
# each new cell joins the region that holds it, and the type is restored.
proc with_regions_open {script} {
  set exclusive {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match *EXCLUSIVE* [$region getRegionType]]} {
      lappend exclusive $region
      $region setRegionType INCLUSIVE
    }
  }
  uplevel 1 $script
  join_regions
  foreach region $exclusive {
    $region setRegionType EXCLUSIVE
  }
}

# Antenna faults left by the router are repaired with diodes and routed
# again, up to antenna_rounds times.
proc route_details {report_prefix} {
  global routing_bottom routing_top antenna_cell antenna_rounds
  set_routing_layers -signal $routing_bottom-$routing_top
  detailed_route -output_drc $report_prefix.drc.rpt -verbose 1
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set faults [check_antennas -report_file $report_prefix.antenna_$round.rpt]
    puts "antenna round $round: $faults nets"
    if {$faults == 0} {
      break
    }
    with_regions_open {
      repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    }
    connect_supplies
    detailed_route -output_drc $report_prefix.drc.rpt -verbose 1
  }
}
