# ============================================================================
# eco.tcl
# Extraction and detailed routing of a timing ECO
# ============================================================================

# Extraction puts every wire in the order of its RC network. The new form
# has multi-point paths, junctions and no patch rectangles, and the router
# reads it back wrongly (DRT-1010 after a turn into an end with an
# extension, later segments of a path on the wrong layer, patches lost). A
# copy of each signal wire is kept in the net's global wire, and the wires
# are put back as the router wrote them once the extraction is read.
proc read_parasitics_keeping_wires {spef} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getGlobalWire] ne "NULL"} {
      error "read_parasitics_keeping_wires: net [$net getName] already has a global wire"
    }
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    lappend kept $net
  }

  read_extracted_parasitics $spef

  foreach net $kept {
    set copy [$net getGlobalWire]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
  }
  puts "read_parasitics_keeping_wires: [llength $kept] wires put back"
}

# Pins of every signal net by net name, to find the nets that a repair
# created, split or joined.
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Nets to route again after a repair: every net that touches a changed
# cell, and every net whose pins changed, since a removed buffer leaves a
# joined net among unchanged cells.
proc nets_to_route_again {changed connections} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach instance $changed {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set nets $name [$block findNet $name]
    }
  }
  return $nets
}

# Detailed route of an ECO. The nets that lost their wires are routed again
# and the others kept. The stage fails unless the router ends without
# markers and the antenna check is clean. The incremental global route ends
# with congestion allowed, and the diodes' guides must be saved the same
# way, since the router refuses guides marked as congested (DRT-0352 after
# the first antenna round of top-route-33).
proc route_changed_nets {report_prefix end_iteration} {
  global routing_bottom routing_top antenna_cell antenna_rounds
  set_routing_layers -signal $routing_bottom-$routing_top
  detailed_route -output_drc $report_prefix.drc.rpt -verbose 1 -droute_end_iter $end_iteration
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set faults [check_antennas -report_file $report_prefix.antenna_$round.rpt]
    puts "antenna round $round: $faults nets"
    if {$faults == 0} {
      break
    }
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30 -allow_congestion
    connect_supplies
    detailed_route -output_drc $report_prefix.drc.rpt -verbose 1 -droute_end_iter $end_iteration
  }
  set markers [drt::detailed_route_num_drvs]
  set faults [check_antennas -report_file $report_prefix.antenna_final.rpt]
  puts "route_changed_nets: $markers markers, $faults antenna nets"
  if {$markers != 0 || $faults != 0} {
    error "route_changed_nets: $markers markers and $faults antenna nets remain"
  }
}

# A buffer beside each gate that drives a long wire on a failing setup
# path. Gates such as sg13g2_o21ai_1 and sg13g2_a221oi_1 come in one size
# only, so sizing cannot help them, and rebuffering is off since it strung
# buffers in series. A driver is taken when its stage takes longer than the
# delay limit. Buffers and macros are left to the electrical repair, and
# delay cells are slow on purpose (on top-route-33 the ECO buffered the hold
# delay cells of rdo_in_data[21] and took its setup to -0.613 ns).
proc buffer_slow_drivers {buffer_cell slack_limit delay_limit} {
  set drivers [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit]
  foreach path_end $paths {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && $arrival - $previous > $delay_limit \
            && [get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]] \
              && ![string match sg13g2_dly* [$master getName]]} {
          set net [get_nets -of_objects $pin]
          dict set drivers [get_full_name $net] [list $net $cell]
        }
      }
      set previous $arrival
    }
  }
  set count 0
  dict for {name driver} $drivers {
    lassign $driver net cell
    set box [[sta::sta_to_db_inst $cell] getBBox]
    insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name eco_drive \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr count
  }
  puts "buffer_slow_drivers: [llength $paths] paths under $slack_limit ns, $count drivers buffered"
  return $count
}

# Outputs over their capacitance limit on the extracted wires. The repair
# rounds estimate changed nets on their placement, and on top-route-33 the
# electrical repair then left eight buffers that drive long channel wires
# up to 8% over the limit, so these are taken before the estimate.
proc overloaded_drivers {report_file} {
  report_check_types -max_capacitance -violators -digits 4 > $report_file
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && $name ni $drivers} {
      lappend drivers $name
    }
  }
  return $drivers
}

# A buffer on each overloaded net. A repeater's wire is split at the middle
# of the way to its loads, and any other driver gets the buffer beside it.
proc split_overloaded_nets {buffer_cell drivers} {
  foreach name $drivers {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$driver getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {[$iterm isInputSignal]} {
          set load_box [[$iterm getInst] getBBox]
          set sum_x [expr {$sum_x + [ord::dbu_to_microns [$load_box xMin]]}]
          set sum_y [expr {$sum_y + [ord::dbu_to_microns [$load_box yMin]]}]
          incr loads
        }
      }
      if {$loads} {
        set x [expr {($x + $sum_x / $loads) / 2}]
        set y [expr {($y + $sum_y / $loads) / 2}]
      }
    }
    insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name eco_split -location [list $x $y]
  }
  puts "split_overloaded_nets: [llength $drivers] nets"
}
