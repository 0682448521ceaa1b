# ============================================================================
# check_floorplan.tcl
# Holds a block's database to its floorplan targets
# ============================================================================

set block_name $::env(CHECK_BLOCK)
set build_dir  build/$block_name
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file $build_dir/$::env(CHECK_STAGE).odb
}

source flow/lib/kit.tcl
source flow/$block_name/setup.tcl
read_db $odb_file
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# ---- Shared measures -------------------------------------------------------
# Fill cells are left out, so that a finished layout reads like a placed one.
proc utilisation {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [expr {$area / [box_area [$block getCoreArea]]}]
}

# Edge of the die that a placed port lies on.
proc port_edge {term} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
  }
  return none
}

proc check_pin_side {patterns side} {
  set matched 0
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr matched
        set edge [port_edge $term]
        if {$edge ne $side} {
          fail "port $name is on the $edge edge, not $side"
        }
        break
      }
    }
  }
  if {!$matched} {
    fail "no port matches $patterns"
  }
  return $matched
}

# Signal layers named as FIRST-LAST in the flow settings lie at or below the
# top layer.
proc check_routing_layers {layers top_layer} {
  set tech [ord::get_db_tech]
  lassign [split $layers -] low high
  set high_layer [$tech findLayer $high]
  set top [$tech findLayer $top_layer]
  if {$high_layer eq "NULL" || [$tech findLayer $low] eq "NULL"} {
    fail "routing layers $layers are not in the technology"
  } elseif {[$high_layer getRoutingLevel] > [$top getRoutingLevel]} {
    fail "routing layers $layers reach above $top_layer"
  }
}

# ---- Fitter tile -----------------------------------------------------------
proc check_fitter_tile {} {
  global block routing_layers core_utilisation fence_core_share
  set core_area [box_area [$block getCoreArea]]

  # Repair buffers add up to 12 points of utilisation after placement.
  set used [utilisation]
  set low  [expr {$core_utilisation - 0.02}]
  set high [expr {$core_utilisation + 0.12}]
  puts [format "%-32s %8.3f (%.2f to %.2f)" "utilisation" $used $low $high]
  if {$used < $low || $used > $high} {
    fail [format "utilisation %.3f is outside %.2f to %.2f" $used $low $high]
  }

  set north [check_pin_side {clk rst_n scan_en test_mode scan_in* scan_out* load_* result_*} north]
  set south [check_pin_side {cfg_*} south]
  puts [format "%-32s %8d north, %d south" "pins on their edge" $north $south]

  set region [$block findRegion register_file]
  if {$region eq "NULL"} {
    fail "no register_file region"
  } else {
    set area 0.0
    set boxes [$region getBoundaries]
    foreach box $boxes {
      set area [expr {$area + [box_area $box]}]
    }
    set share [expr {$area / $core_area}]
    puts [format "%-32s %8.3f (at most %.2f)" "register file share of core" $share $fence_core_share]
    if {$share > $fence_core_share + 1e-6} {
      fail [format "register file region takes %.3f of the core" $share]
    }
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      fail "register file region is not a fence"
    }
    set core [$block getCoreArea]
    foreach box $boxes {
      if {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]} {
        fail "register file region reaches the north or south core edge"
      }
    }
    if {![llength [[lindex [$region getGroups] 0] getInsts]]} {
      fail "register file region holds no cells"
    }
  }

  check_routing_layers $routing_layers Metal4
  puts [format "%-32s %8s" "signal layers" $routing_layers]
  foreach name {VDD VSS} {
    set layers {}
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
          foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    if {![llength $layers] || [lsort -unique $layers] ne "Metal5"} {
      fail "supply $name has pins on {[lsort -unique $layers]}, not Metal5 alone"
    }
  }
}

# ---- Verdict ---------------------------------------------------------------
if {[info procs check_$block_name] eq ""} {
  fail "no floorplan targets for $block_name"
} else {
  check_$block_name
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS floorplan of $block_name in $odb_file"
