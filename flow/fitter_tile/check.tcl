# ============================================================================
# check.tcl
# Fitter tile constraint, macro and supply checks
# ============================================================================

source flow/lib/setup.tcl

set failures {}

read_libraries
read_db $build_dir/$::env(CHECK_STAGE).odb
apply_session_settings

# ---- Constraints that match nothing ----------------------------------------
# Object queries without -quiet stop the check when they find nothing, so a
# pattern that no port or pin matches fails here and not only in sign-off.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query checked_$query
  proc $query {args} [format {
    set found [checked_%1$s {*}$args]
    if {"-quiet" ni $args && ![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}

# ---- Unconstrained endpoints, per mode -------------------------------------
foreach sdc {constraints/fitter_tile.func.sdc constraints/fitter_tile.shift.sdc} {
  sta::redirect_string_begin
  set read_error [catch {read_sdc $sdc} message]
  set read_log [sta::redirect_string_end]
  if {$read_error} {
    lappend failures "$sdc: $message"
    continue
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_log [string trim [sta::redirect_string_end]]
  if {$setup_log ne ""} {
    lappend failures "$sdc: check_setup\n$setup_log"
  }
  puts "$sdc: read and checked"
}

# ---- Macros ----------------------------------------------------------------
# Any block or pad master must be fixed and lie wholly inside the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock] && ![$master isPad]} {
    continue
  }
  incr macros
  set box [$instance getBBox]
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$instance getName] is [$instance getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$instance getName] lies outside the core"
  }
}
puts "macros: $macros"
# Standard cells are legal only after detailed placement, so the legality
# check runs on later stages. Macros are checked above at every stage.
if {$::env(CHECK_STAGE) ne "3_1_gplace"} {
  if {[catch {check_placement} message]} {
    lappend failures "check_placement: $message"
  }
}

# ---- Supplies --------------------------------------------------------------
# Every supply pin of every cell joins VDD or VSS, and both nets have a grid
# and a pin.
set open_supplies 0
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "[$instance getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
    lappend failures "supply net $name has no grid or no pin"
  }
}
puts "unconnected supply pins: $open_supplies"

# ---- Verdict ---------------------------------------------------------------
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS tile check on $::env(CHECK_STAGE)"
