# ============================================================================
# route.tcl
# Detailed routing, antenna rounds and fill
# ============================================================================

# The unit regions serve placement. Antenna diodes join no group, and the
# legaliser keeps cells without a group out of every region, so a diode for
# a pin deep inside a fit unit's region found no site (tile-route-5,
# tile-route-7), and the regions are taken down before the diodes go in.
proc remove_regions {} {
  set block [ord::get_db_block]
  set removed 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr removed
  }
  puts "remove_regions: $removed regions removed"
}

# Antenna faults left by the router are repaired with diodes and routed
# again, up to antenna_rounds times. The router stops after end_iteration
# passes, 64 being its own default.
proc route_details {report_prefix {end_iteration 64}} {
  global routing_bottom routing_top antenna_cell antenna_rounds
  set_routing_layers -signal $routing_bottom-$routing_top
  detailed_route -output_drc $report_prefix.drc.rpt -verbose 1 -droute_end_iter $end_iteration
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set faults [check_antennas -report_file $report_prefix.antenna_$round.rpt]
    puts "antenna round $round: $faults nets"
    if {$faults == 0} {
      break
    }
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    connect_supplies
    detailed_route -output_drc $report_prefix.drc.rpt -verbose 1 -droute_end_iter $end_iteration
  }
}

# Removes the wires of the given nets, so that the next global and detailed
# route connects them again.
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed route of an ECO. The router cannot read back some short jogs that
# it wrote at off-grid pins of ports, tiles and SRAMs in an earlier run
# (DRT-1010, non-orthogonal wire), though the database holds none, and stops
# on them. The nets that it names lose their wires and the route is run
# again, up to four times.
proc route_eco {report_prefix end_iteration} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    utl::teeStringBegin
    set failed [catch {route_details $report_prefix $end_iteration} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets [dict create]
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $output] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "route_eco: no net $name"
      }
      dict set nets [$net getName] $net
    }
    if {![dict size $nets]} {
      error $message
    }
    destroy_wires $nets
    puts "route_eco: round $round stopped on DRT-1010, [dict size $nets] nets lose their wires"
  }
  error "route_eco: the router still stops after four rounds"
}
