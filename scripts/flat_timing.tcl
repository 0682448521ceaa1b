# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its tiles
# ============================================================================

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# A missing input stops the session at once, before any timing is done.
proc stop {message} {
  puts stderr "flat_timing: FAIL: $message"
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
set top_netlist   [setting FLAT_TOP_NETLIST]
set tile_netlist  [setting FLAT_TILE_NETLIST]
set top_spef      [setting FLAT_TOP_SPEF]
set tile_spef     [setting FLAT_TILE_SPEF]
set corner        [setting FLAT_CORNER]
set sdc_file      [setting FLAT_SDC]
set report_file   [setting FLAT_REPORT]
set top_name      [setting FLAT_TOP segment_fitter]
set tile_master   [setting FLAT_TILE_MASTER fitter_tile]
set tiles         [setting FLAT_TILES "u_tile0 u_tile1 u_tile2 u_tile3"]
set sram_masters  [setting FLAT_SRAMS RM_IHPSG13_1P_256x32_c2_bm_bist]
set clock_mode    [setting FLAT_CLOCKS propagated]
set path_count    [setting FLAT_PATHS 5]
set mode          [setting FLAT_MODE [lindex [split [file tail $sdc_file] .] end-1]]

foreach file [list $top_netlist $tile_netlist $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Each level's parasitics are a SPEF file or "none", in which case that
# level's wires are ideal and the report says so.
foreach file [list $top_spef $tile_spef] {
  if {$file ne "none" && ![file readable $file]} {
    stop "cannot read $file"
  }
}

if {$clock_mode ni {propagated ideal}} {
  stop "FLAT_CLOCKS is $clock_mode, not propagated or ideal"
}

# ---- Libraries -------------------------------------------------------------
array set corner_suffix {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
if {![info exists corner_suffix($corner)]} {
  stop "FLAT_CORNER is $corner, not slow, typ or fast"
}
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_suffix($corner).lib]

# The SRAM views name their own temperatures (fast is at -55 C), so each is
# found by its corner word.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach master $sram_masters {
  set found [glob -nocomplain $sram_dir/${master}_${corner}_*.lib]
  if {[llength $found] != 1} {
    stop "expected one $corner Liberty file of $master in $sram_dir, found [llength $found]"
  }
  lappend liberty_files [lindex $found 0]
}
foreach file $liberty_files {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  read_liberty $file
}

# ---- Netlists --------------------------------------------------------------
# The tile's own netlist replaces its Liberty view, so every tile register is
# timed in the same session as the top.
# OpenROAD builds a database from the netlists, so it needs the abstracts
# and keeps the hierarchy only when asked to. OpenSTA links as it reads.
if {[llength [info commands ord::get_db]]} {
  set kit_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $kit_lef/sg13g2_tech.lef
  read_lef $kit_lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
  }
  set link_options -hier
} else {
  set link_options -no_black_boxes
}
read_verilog $top_netlist
read_verilog $tile_netlist
if {[catch {link_design {*}$link_options $top_name} message]} {
  stop "link_design $top_name: $message"
}

foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {![llength $instance]} {
    stop "no instance $tile in $top_name"
  }
  # OpenROAD gives every copy but the first a module of its own name.
  set module [get_property $instance ref_name]
  if {($module ne $tile_master && $module ne "${tile_master}_$tile") || ![get_property $instance is_hierarchical]} {
    stop "$tile is not a linked $tile_master"
  }
}

# ---- Parasitics ------------------------------------------------------------
proc read_parasitics {} {
  global top_spef tile_spef tiles
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  if {$tile_spef ne "none"} {
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
}

read_parasitics

# ---- Constraints -----------------------------------------------------------
# The mode's SDC measures the mean clock arrival once the tree is marked as
# built, so the flag is set before it is read. Every message it prints counts
# as a failure to read it flat.
if {$clock_mode eq "propagated"} {
  set clock_tree_built 1
}
sta::redirect_string_begin
set sdc_error [catch {source $sdc_file} message]
set sdc_log [string trim [sta::redirect_string_end]]
if {$sdc_error} {
  stop "$sdc_file does not read flat: $message"
}
if {$sdc_log ne ""} {
  stop "$sdc_file prints messages when read flat:\n$sdc_log"
}
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# A load set after the parasitics is timed wrongly until they are read again.
read_parasitics

if {![llength [all_clocks]]} {
  stop "$sdc_file defines no clock"
}

# ---- Register groups -------------------------------------------------------
# Each register belongs to the top or to the tile whose path it is under.
# SRAMs count as top registers for paths, and apart for clock arrival.
proc owner {name} {
  global tiles
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}

set groups [concat top $tiles]
foreach group $groups {
  set registers($group) {}
}
foreach cell [all_registers -cells -edge_triggered] {
  lappend registers([owner [get_full_name $cell]]) $cell
}
foreach group $groups {
  if {![llength $registers($group)]} {
    stop "no registers in $group"
  }
}

# ---- Slack -----------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    stop "slack is not a number ($value): nothing is timed"
  }
}
if {$setup_wns < 0} {
  fail [format "setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  fail [format "hold WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  fail "unconstrained endpoints:\n$unconstrained"
}

# ---- Paths across the tile boundary ----------------------------------------
# One path comes back for each path group, so the worst is their least.
proc path_slack {from to side} {
  set slacks {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
    lappend slacks [sta::time_sta_ui [$end slack]]
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc path_report {from to side} {
  global path_count
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay $side -group_path_count $path_count -format end
  report_checks -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout capacitance slew}
  return [sta::redirect_string_end]
}

set crossing_rows {}
set crossing_reports {}

# The worst paths of the whole design on each side, so that a miss inside
# the top or a tile can be read from the report as well.
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $path_count -format end
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout capacitance slew}
  lappend crossing_reports "==== whole design, [expr {$side eq "max" ? "setup" : "hold"}]" [sta::redirect_string_end]
}
foreach tile $tiles {
  foreach direction {in out} {
    if {$direction eq "in"} {
      set from $registers(top)
      set to   $registers($tile)
      set label "top -> $tile"
    } else {
      set from $registers($tile)
      set to   $registers(top)
      set label "$tile -> top"
    }
    set setup [path_slack $from $to max]
    set hold  [path_slack $from $to min]
    if {$setup eq "none" || $hold eq "none"} {
      fail "no timed path $label"
    }
    lappend crossing_rows [format "%-18s %10s %10s" $label $setup $hold]
    foreach side {max min} {
      lappend crossing_reports "==== $label, [expr {$side eq "max" ? "setup" : "hold"}]" [path_report $from $to $side]
    }
  }
}

# ---- Clock arrival ---------------------------------------------------------
# Every register of the kit and of the SRAM takes the rising clock edge, so
# the rise arrival at its clock pin is its insertion delay. Late arrivals
# give the spread, early ones the least.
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

proc spread {late early} {
  set count [llength $late]
  if {!$count} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  return [list $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] \
            [tcl::mathfunc::max {*}$late] $mean]
}

proc is_sram {pin} {
  global sram_masters
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters}]
}

set arrival_rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach group [concat $groups srams] {
    set pins($group) {}
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set group [owner [get_full_name $pin]]
    if {$group eq "top" && [is_sram $pin]} {
      set group srams
    }
    lappend pins($group) $pin
  }
  foreach group [concat $groups srams] {
    if {![llength $pins($group)]} {
      continue
    }
    set row [spread {*}[arrivals $pins($group)]]
    if {![llength $row]} {
      fail "clock $clock_name reaches no register clock pin of $group with an arrival"
      continue
    }
    lassign $row count early_min late_min late_max mean
    lappend arrival_rows [format "%-10s %-8s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" \
      $clock_name $group $count $early_min $late_min $late_max $mean [expr {$late_max - $late_min}]]
  }
}

# ---- Interface registers ---------------------------------------------------
# The top's registers that drive a tile input or take a tile output, and the
# tile's registers behind the same pins. Only data pins count at the far end
# of a fan-out, so the clock and reset pins of the tile select nothing.
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_cells [get_full_name $cell] 1
}
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

proc fanin_registers {pins group} {
  global register_cells
  set found {}
  foreach cell [get_fanin -to $pins -flat -startpoints_only -only_cells -trace_arcs enabled] {
    set name [get_full_name $cell]
    if {[dict exists $register_cells $name] && [owner $name] eq $group} {
      lappend found $name
    }
  }
  return $found
}

proc fanout_registers {pins group} {
  global data_pins
  set found {}
  foreach pin [get_fanout -from $pins -flat -endpoints_only -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {[dict exists $data_pins $name] && [owner $name] eq $group} {
      lappend found [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return $found
}

proc clock_pins_of {names} {
  set found {}
  foreach name [lsort -unique $names] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}

set skew_rows {}
foreach tile $tiles {
  set inputs  [get_pins -of_objects [get_cells $tile] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $tile] -filter "direction == output"]
  set top_side  [concat [fanin_registers $inputs top] [fanout_registers $outputs top]]
  set tile_side [concat [fanout_registers $inputs $tile] [fanin_registers $outputs $tile]]

  set top_row  [spread {*}[arrivals [clock_pins_of $top_side]]]
  set tile_row [spread {*}[arrivals [clock_pins_of $tile_side]]]
  if {![llength $top_row] || ![llength $tile_row]} {
    fail "no clocked interface registers found on both sides of $tile"
    continue
  }
  lassign $top_row top_count top_early top_min top_max top_mean
  lassign $tile_row tile_count tile_early tile_min tile_max tile_mean
  set worst [expr {max($top_max - $tile_min, $tile_max - $top_min)}]
  lappend skew_rows [format "%-8s %7d %9.3f %7d %9.3f %9.3f %9.3f" \
    $tile $top_count $top_mean $tile_count $tile_mean [expr {$tile_mean - $top_mean}] $worst]
}

# ---- Report ----------------------------------------------------------------
set channel [open $report_file w]
puts $channel "Flat timing report, generated by scripts/flat_timing.tcl"
puts $channel ""
puts $channel [format "%-16s %s" top       "$top_name ($top_netlist)"]
puts $channel [format "%-16s %s" tile      "$tile_master ($tile_netlist) as $tiles"]
puts $channel [format "%-16s %s" mode      "$mode ($sdc_file)"]
puts $channel [format "%-16s %s" corner    $corner]
puts $channel [format "%-16s %s" liberty   [join $liberty_files "\n                 "]]
foreach {level file} [list top $top_spef tile $tile_spef] {
  if {$file eq "none"} {
    puts $channel [format "%-16s %s" "$level SPEF" "none read: the ${level}'s wires are ideal"]
  } else {
    puts $channel [format "%-16s %s" "$level SPEF" $file]
  }
}
if {$clock_mode eq "ideal"} {
  puts $channel [format "%-16s %s" clocks "ideal: checks take no clock network delay, while the arrivals below still add the cells on the clock nets"]
} else {
  puts $channel [format "%-16s %s" clocks "propagated"]
}
puts $channel ""
puts $channel "==== Slack (ns)"
puts $channel [format "%-16s %10.3f" "setup WNS" $setup_wns]
puts $channel [format "%-16s %10.3f" "setup TNS" $setup_tns]
puts $channel [format "%-16s %10.3f" "hold WNS"  $hold_wns]
puts $channel [format "%-16s %10.3f" "hold TNS"  $hold_tns]
puts $channel [format "%-16s %10s" "unconstrained" [expr {$unconstrained eq "" ? "none" : "see failures"}]]
puts $channel ""
puts $channel "==== Worst slack across the tile boundary (ns)"
puts $channel [format "%-18s %10s %10s" path setup hold]
puts $channel [join $crossing_rows \n]
puts $channel ""
puts $channel "==== Clock arrival at register clock pins (ns, rise)"
puts $channel [format "%-10s %-8s %7s %9s %9s %9s %9s %9s" clock group sinks "early min" "late min" "late max" "late mean" spread]
puts $channel [join $arrival_rows \n]
puts $channel ""
puts $channel "==== Interface registers, top against tile (ns, late arrival)"
puts $channel [format "%-8s %7s %9s %7s %9s %9s %9s" tile "top" "top mean" "tile" "tile mean" "mean skew" "worst"]
puts $channel [join $skew_rows \n]
puts $channel ""
puts $channel "==== Failures"
if {[llength $failures]} {
  puts $channel [join $failures \n]
} else {
  puts $channel none
}
puts $channel ""
foreach {title text} $crossing_reports {
  puts $channel $title
  puts $channel $text
}
close $channel

if {[llength $failures]} {
  puts stderr "flat_timing: FAIL ($mode, $corner): [llength $failures] problem(s), see $report_file"
  foreach failure $failures {
    puts stderr "  $failure"
  }
  exit 1
}
set wires [expr {$top_spef ne "none" && $tile_spef ne "none" ? "extracted" : "partly ideal"}]
puts "flat_timing: PASS ($mode, $corner, $wires wires, $clock_mode clocks): $report_file"
exit 0
