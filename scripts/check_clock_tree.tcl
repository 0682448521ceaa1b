# ============================================================================
# check_clock_tree.tcl
# Clock tree sinks, latency, skew, fanout and slew
# ============================================================================

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc stop {message} {
  puts stderr "check_clock_tree: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "environment variable $name is not set"
  }
  return $default
}

# ---- Inputs ----------------------------------------------------------------
set odb_file      [setting CLOCK_ODB]
set sdc_files     [setting CLOCK_SDC]
set parasitics    [setting CLOCK_SPEF]
set report_file   [setting CLOCK_REPORT]
set corner        [setting CLOCK_CORNER typ]
set extra_liberty [setting CLOCK_LIBERTY none]
set fanout_limit  [setting CLOCK_FANOUT_LIMIT 8]
set slew_limit_ps [setting CLOCK_SLEW_LIMIT_PS 150]

foreach file [concat $odb_file $sdc_files] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {$parasitics ne "estimate" && ![file readable $parasitics]} {
  stop "cannot read $parasitics (CLOCK_SPEF is a SPEF file or estimate)"
}

# ---- Libraries -------------------------------------------------------------
array set corner_suffix {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
if {![info exists corner_suffix($corner)]} {
  stop "CLOCK_CORNER is $corner, not slow, typ or fast"
}
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
if {$extra_liberty ne "none"} {
  lappend liberty_files {*}$extra_liberty
}
foreach file $liberty_files {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  read_liberty $file
}

# ---- Design ----------------------------------------------------------------
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no block"
}

# Every macro needs a timing view, or its clock pins would be missed.
set missing {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  stop "no Liberty view of [lsort -unique $missing]; name it in CLOCK_LIBERTY"
}

# ---- Constraints and parasitics --------------------------------------------
# The SDC measures the mean clock arrival once the tree is marked as built.
set clock_tree_built 1
foreach sdc $sdc_files {
  if {[catch {source $sdc} message]} {
    stop "$sdc: $message"
  }
}
if {![llength [all_clocks]]} {
  stop "the SDC defines no clock"
}
set_propagated_clock [all_clocks]

if {$parasitics eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics_note "estimated from placement"
} else {
  read_spef $parasitics
  set parasitics_note $parasitics
}

# ---- Measures --------------------------------------------------------------
# Each sink's rise arrival at its clock pin is its insertion delay: late
# for the spread, early for the least.
proc arrivals {pins} {
  set late  {}
  set early {}
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
      continue
    }
    lappend late $max
    lappend early $min
  }
  return [list $late $early]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc worst_slew {pins} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

# Registers at the ports: those that take an input's data and those that
# launch an output's.
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -flat -endpoints_only -trace_arcs enabled] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
if {[llength [all_outputs]]} {
  foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled] {
    if {[dict exists $register_cells [get_full_name $cell]]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}

set slew_limit [expr {$slew_limit_ps / 1000.0}]
set clock_rows {}
set net_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    fail "clock $name is not propagated"
    continue
  }

  # Sinks and their spread
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    fail "clock $name reaches no register"
    continue
  }
  lassign [arrivals $sinks] late early
  if {[llength $late] != [llength $sinks]} {
    fail "clock $name: [expr {[llength $sinks] - [llength $late]}] of [llength $sinks] sinks have no arrival"
  }
  if {![llength $late]} {
    continue
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set late_mean [mean $late]

  set port_pins {}
  foreach pin $sinks {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  lassign [arrivals $port_pins] port_late port_early
  if {[llength $port_late]} {
    set port_skew [format %.3f [expr {[tcl::mathfunc::max {*}$port_late] - [tcl::mathfunc::min {*}$port_late]}]]
    set port_offset [format %.3f [expr {max([tcl::mathfunc::max {*}$port_late] - $late_mean, $late_mean - [tcl::mathfunc::min {*}$port_late])}]]
  } else {
    set port_skew -
    set port_offset -
  }

  # Slew at the sinks
  lassign [worst_slew $sinks] slew slew_pin
  if {$slew > $slew_limit} {
    fail [format "clock %s: slew %.0f ps at %s, limit %s ps" $name [expr {$slew * 1000}] $slew_pin $slew_limit_ps]
  }

  # Nets of the tree and their fanout
  set sources [get_property $clock sources]
  set tree [get_fanout -from $sources -flat]
  set drivers {}
  foreach pin $tree {
    if {[get_property $pin direction] in {output inout}} {
      lappend drivers $pin
    }
  }
  set worst_fanout 0
  set worst_net ""
  set nets 0
  foreach pin [concat $sources $drivers] {
    # Dummy loads that balance the tree drive no net, and OpenROAD names
    # that one NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    incr nets
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > $worst_fanout} {
      set worst_fanout $loads
      set worst_net [get_full_name $net]
    }
    if {$loads > $fanout_limit} {
      fail "clock $name: net [get_full_name $net] drives $loads pins, limit $fanout_limit"
    }
  }
  lassign [worst_slew $tree] tree_slew tree_slew_pin

  lappend clock_rows [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %7d %9s %9s %8d %7.0f" \
    $name [llength $sinks] [tcl::mathfunc::min {*}$early] $late_min $late_max $late_mean \
    [expr {$late_max - $late_min}] [llength $port_late] $port_skew $port_offset $worst_fanout [expr {$slew * 1000}]]
  lappend net_rows [format "%-10s %6d  widest net %s (%d pins), worst sink slew at %s, worst tree slew %.0f ps at %s" \
    $name $nets $worst_net $worst_fanout $slew_pin [expr {$tree_slew * 1000}] $tree_slew_pin]
}

if {![llength $clock_rows]} {
  fail "no clock could be measured"
}

sta::redirect_string_begin
report_clock_skew -setup -digits 3
set skew_report [sta::redirect_string_end]

# ---- Report ----------------------------------------------------------------
set channel [open $report_file w]
puts $channel "Clock tree report, generated by scripts/check_clock_tree.tcl"
puts $channel ""
puts $channel [format "%-12s %s" database   $odb_file]
puts $channel [format "%-12s %s" sdc        $sdc_files]
puts $channel [format "%-12s %s" corner     $corner]
puts $channel [format "%-12s %s" liberty    [join $liberty_files "\n             "]]
puts $channel [format "%-12s %s" parasitics $parasitics_note]
puts $channel [format "%-12s %s" limits     "fanout $fanout_limit, sink slew $slew_limit_ps ps"]
puts $channel ""
puts $channel "Times in ns, slew in ps. Port skew is the spread over the port registers, and"
puts $channel "port offset their largest distance from the clock's mean late arrival."
puts $channel ""
puts $channel [format "%-10s %7s %9s %9s %9s %9s %9s %7s %9s %9s %8s %7s" \
  clock sinks "early min" "late min" "late max" "mean" skew ports "port skew" "port off" fanout slew]
puts $channel [join $clock_rows \n]
puts $channel ""
puts $channel [format "%-10s %6s" clock nets]
puts $channel [join $net_rows \n]
puts $channel ""
puts $channel "==== report_clock_skew -setup"
puts $channel [string trim $skew_report]
puts $channel ""
puts $channel "==== Failures"
puts $channel [expr {[llength $failures] ? [join $failures \n] : "none"}]
close $channel

if {[llength $failures]} {
  puts stderr "check_clock_tree: FAIL: [llength $failures] problem(s), see $report_file"
  foreach failure [lrange $failures 0 19] {
    puts stderr "  $failure"
  }
  exit 1
}
puts "check_clock_tree: PASS: $report_file"
exit 0
