# ============================================================================
# floorplan.tcl
# Outline, tracks, pins and unit regions
# ============================================================================

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---- Cells and units -------------------------------------------------------
proc cell_area {instances} {
  set area 0.0
  foreach instance $instances {
    set master [$instance getMaster]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return $area
}

# Reads the unit instances that synthesis listed, as instance/module pairs.
proc unit_instances {} {
  global build_dir
  set channel [open $build_dir/1_synth.units]
  set units [split [string trim [read $channel]] \n]
  close $channel
  return $units
}

# Cells of a flattened unit carry its instance path followed by a dot.
proc unit_cells {unit_instance} {
  set prefix "$unit_instance."
  set cells {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$instance getName]]] == 0} {
      lappend cells $instance
    }
  }
  return $cells
}

proc instances_of_module {module} {
  set found {}
  foreach unit [unit_instances] {
    lassign $unit instance unit_module
    if {$unit_module eq $module} {
      lappend found $instance
    }
  }
  return [lsort -dictionary $found]
}

# ---- Tracks ----------------------------------------------------------------
# Tracks follow the cells' pin grid, 0.48 um across and 0.42 um up, on every
# layer that the tile routes or powers.
proc make_cell_grid_tracks {layers} {
  foreach layer $layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
}

# ---- Pins ------------------------------------------------------------------
# Ports matching the patterns, in pattern order and then in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend matched [$term getName]
      }
    }
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places ports along the north or south edge, one pitch apart from x_start.
proc place_edge_pins {names edge x_start pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [to_microns [$die yMax]] : [to_microns [$die yMin]]}]
  set x $x_start
  foreach name $names {
    if {$x < [to_microns [$die xMin]] || $x > [to_microns [$die xMax]]} {
      error "pin $name at x = $x um lies beyond the $edge edge"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.24 0.96} -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}

# ---- Regions ---------------------------------------------------------------
proc create_region {name type box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "region %-24s %-9s %6d cells  %8.0f um2 box %s" \
    $name $type [llength $cells] [expr {($x2 - $x1) * ($y2 - $y1)}] $box]
  return $region
}

# ---- Ties ------------------------------------------------------------------
# Each tie cell drives up to max_fanout pins, all of one group, so that it is
# placed in that group's region. Loads are taken in name order, which keeps
# the pins of one register on one tie. A tie that drives a port is kept.
proc share_ties {cell pin max_fanout prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads  [dict create]
  set old    {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $cell} {
      continue
    }
    set net [[$instance findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      continue
    }
    lappend old $instance
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $instance} {
        dict lappend loads [[$iterm getInst] getGroup] [list [[$iterm getInst] getName] $iterm]
      }
    }
  }

  set created 0
  dict for {group members} $loads {
    set members [lsort -dictionary -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
      set name ${prefix}_$created
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin] connect $net
      foreach member [lrange $members $first [expr {$first + $max_fanout - 1}]] {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $net
      }
      if {$group ne "NULL"} {
        $group addInst $tie
      }
      incr created
    }
  }

  foreach instance $old {
    set net [[$instance findITerm $pin] getNet]
    odb::dbInst_destroy $instance
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  puts [format "share_ties: %d %s cells replaced by %d" [llength $old] $cell $created]
  return $created
}
