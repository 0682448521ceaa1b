# ============================================================================
# place.tcl
# Placement helpers shared by the blocks
# ============================================================================

# Repair buffers join no group, so the legaliser and the placer would push
# those that landed inside a region out of it. Each is added to the group of
# the region that holds its centre. A centre beyond the core edge is taken
# to the edge first, since a buffer left there could not reach the free area
# outside the regions within the legaliser's reach.
proc join_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set regions [$block getRegions]
  set joined 0
  foreach instance [$block getInsts] {
    if {[$instance getGroup] ne "NULL" || [[$instance getMaster] isBlock]} {
      continue
    }
    lassign [$instance getLocation] x y
    set x [expr {$x + [[$instance getMaster] getWidth] / 2}]
    set y [expr {$y + [[$instance getMaster] getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $instance
          incr joined
        }
      }
    }
  }
  puts "join_regions: $joined cells joined a region"
}

# Ports under case analysis get no buffer from buffer_ports, so each input
# that still drives cells directly gets one here.
proc buffer_remaining_inputs {buffer_cell} {
  set block [ord::get_db_block]
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $buffer_cell} {
        set buffered 1
      }
    }
    # Named explicitly, because insert_buffer crashes while making a name
    if {!$buffered} {
      set name [string map {[ _ ] _} [$net getName]]
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -buffer_name ${name}_input_buffer -net_name ${name}_buffered
    }
  }
}

# Cells whose outputs reach nothing, such as the ties and port buffers that
# scan stitching leaves behind, are removed until none is left.
proc remove_dangling_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dangling {}
    foreach instance [$block getInsts] {
      set outputs 0
      set used 0
      foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set used 1
        }
      }
      if {$outputs && !$used} {
        lappend dangling $instance
      }
    }
    if {![llength $dangling]} {
      break
    }
    foreach instance $dangling {
      set nets {}
      foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $instance
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "remove_dangling_cells: $removed cells removed"
}

# Each scan output gets its own port buffer after stitching, placed one row
# inside the core below its pin.
proc buffer_scan_outputs {buffer_cell pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach port [get_ports $pattern] {
    set box [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
    set name [string map {[ _ ] _} [get_name $port]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $port \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_output_buffer -net_name ${name}_buffered
  }
}

# repair_timing strings single-load buffers into chains of up to 30, which
# only add delay. Every one that drives a single cell pin is removed, and a
# later repair without buffering takes over the paths.
proc remove_buffer_chains {pattern} {
  set names {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$instance getName]] || ![[$instance getMaster] isCore]} {
      continue
    }
    foreach iterm [$instance getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        lappend names [$instance getName]
      }
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "remove_buffer_chains: [llength $names] buffers removed"
}

# Nets that the electrical repair leaves over the fanout limit. The loads of
# each, ordered by position, are shared between the driver and new buffers
# placed at the centre of the loads they take.
proc split_fanout_violators {buffer_cell limit report_file} {
  report_check_types -max_fanout -violators > $report_file
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set split 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $x $y $pin]
    }
    set loads [lsort -integer -index 0 $loads]
    set kept [expr {$limit - ([llength $loads] - 1) / $limit}]
    for {set first $kept} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y pin
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name fanout_split -net_name fanout_split
      incr split
    }
  }
  puts "split_fanout_violators: $split buffers added"
}
