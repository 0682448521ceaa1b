# ============================================================================
# cts.tcl
# Lockup latches, clock tree and repair after it
# ============================================================================

# ---- Lockup latches --------------------------------------------------------
# A latch open while the clock is low sits between a chain's last flop and the
# cell that carries the chain on, so that the next segment, on another tree,
# gets half a period of hold margin. The latch takes the clock net of the
# flop that it follows, and its reset is tied high.
proc insert_lockup_latch {driver_net load_iterm clock_net name} {
  global lockup_cell tie_high
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
  lassign $tie_high tie_cell tie_pin
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm $tie_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net

  set out_net [odb::dbNet_create $block ${name}_q]
  $load_iterm disconnect
  $load_iterm connect $out_net
  [$latch findITerm D] connect $driver_net
  [$latch findITerm Q] connect $out_net
  [$latch findITerm GATE_N] connect $clock_net

  set core [$block getCoreArea]
  set box [$load_iterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set group [[$load_iterm getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
    $group addInst $tie
  }
  return $latch
}

# The clock net that reaches a flop's clock pin, named by the flop.
proc clock_net_of {instance} {
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return [$iterm getNet]
    }
  }
  error "no clock pin on [$instance getName]"
}

# ---- Test signal trees -----------------------------------------------------
# Both modes hold scan_en and test_mode constant by case analysis, so repair
# leaves their nets unbuffered, scan_en with a load on every scan flop. They
# are buffered here with the case analysis lifted, and the SDC is read again.
proc buffer_test_signals {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  repair_design
  read_constraints
}

# ---- Clock tree ------------------------------------------------------------
# Leaves are clustered by eight and buffers placed at most cts_buffer_distance
# apart, because the kit's Liberty limits every output, clock buffers too,
# to a fanout of 8. Further options, such as the clustering of clock gates
# and macros, are passed on as given.
proc build_clock_tree {args} {
  global cts_buffers cts_root_buffer cts_cluster_size cts_cluster_diameter cts_buffer_distance
  clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets \
    -apply_ndr none \
    {*}$args
}

# Clock nets with their driving pin, as a flat list of pairs.
proc driven_clock_nets {} {
  set pairs {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pairs $net $driver
    }
  }
  return $pairs
}

# The tool's first level below a clock gate can take more than eight
# clusters (16 below one fit unit's result gate in tile-route-8). Such a
# buffer is copied at the same level, each copy drives up to the limit of
# its loads, taken in order along x, and sits at their centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach {net driver} [driven_clock_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      puts "split_clock_fanout: [$net getName] has [llength $loads] loads and no buffer driver"
      continue
    }
    set source [$input getNet]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set source_loads [expr {[llength [$source getITerms]] - 1}]
    if {$source_loads + $groups - 1 > $limit} {
      puts "split_clock_fanout: [$net getName] left, its source would drive [expr {$source_loads + $groups - 1}]"
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set group 1} {$group < $groups} {incr group} {
      set name [$buffer getName]_copy_$group
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $source
      [$copy findITerm X] connect $copy_net
      set sum_x 0
      set sum_y 0
      set members [lrange $loads [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "split_clock_fanout: $copies clock buffers copied"
  return $copies
}

# The tree builder leaves a few registers on trunk nets that span up to a
# millimetre, where their clock pins saw 208 ps of slew (top-signoff-1).
# Each register farther than max_distance from its net's driver gets a
# buffer of its own beside it.
proc buffer_trunk_sinks {buffer_cell max_distance} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set limit  [ord::microns_to_dbu $max_distance]
  set count 0
  foreach {net driver} [driven_clock_nets] {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$instance getMaster] isBlock]} {
        continue
      }
      lassign [$instance getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set name trunk_sink_buffer_$count
      set buffer [odb::dbInst_create $block $master $name]
      set sink_net [odb::dbNet_create $block ${name}_net]
      $sink_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $sink_net
      $iterm disconnect
      $iterm connect $sink_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "buffer_trunk_sinks: $count registers given a buffer"
  return $count
}

# The SDC is read again once the tree exists, so that the port budgets are
# taken from the propagated mean arrival at the registers.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
}

# ---- Clock net fanout ------------------------------------------------------
proc report_clock_fanout {report} {
  set worst 0
  set worst_net ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $worst} {
      set worst $loads
      set worst_net [$net getName]
    }
  }
  set channel [open $report a]
  puts $channel [format "%-28s %10d  %s" "largest clock net fanout" $worst $worst_net]
  close $channel
}
