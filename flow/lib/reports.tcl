# ============================================================================
# reports.tcl
# Timing, area and unit reports per stage
# ============================================================================

proc read_report {name} {
  global report_dir
  set channel [open $report_dir/$name]
  set text [read $channel]
  close $channel
  return $text
}

# The flattened unit that a pin or cell belongs to, by its first name part.
proc unit_of {name} {
  foreach unit [unit_instances] {
    set instance [lindex $unit 0]
    if {[string first "$instance." [string map {\\ {}} $name]] == 0} {
      return $instance
    }
  }
  return top
}

proc design_utilisation {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
  return [expr {[cell_area [$block getInsts]] / $core_area}]
}

# ---- Stage report ----------------------------------------------------------
# Setup is read at the slow corner, hold at both, with parasitics estimated
# from placement or global routes, or as extracted before the call (none).
set parasitics_source placement

proc report_stage {stage {path_count 40}} {
  global report_dir parasitics_source
  if {$parasitics_source ne "none"} {
    estimate_parasitics -$parasitics_source
  }
  set block [ord::get_db_block]

  set channel [open $report_dir/$stage.rpt w]
  puts $channel [format "%-28s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
  puts $channel [format "%-28s %10.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -corner slow]]
  puts $channel [format "%-28s %10.3f ns" "hold WNS (slow)" [sta::worst_slack -min -corner slow]]
  puts $channel [format "%-28s %10.3f ns" "hold TNS (slow)" [sta::total_negative_slack -min -corner slow]]
  puts $channel [format "%-28s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
  puts $channel [format "%-28s %10d" "cells" [llength [$block getInsts]]]
  puts $channel [format "%-28s %10.1f um2" "cell area" [cell_area [$block getInsts]]]
  puts $channel [format "%-28s %10.3f" "utilisation" [design_utilisation]]
  close $channel

  report_unit_paths $stage $path_count
  sta::redirect_file_begin $report_dir/$stage.paths.rpt
  report_checks -path_delay max -corner slow -group_path_count $path_count \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3
  sta::redirect_file_end
  puts [read_report $stage.rpt]
}

# Tallies the worst setup endpoints by the units that they start and end in.
proc report_unit_paths {stage path_count} {
  global report_dir
  set tally [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow \
                  -group_path_count $path_count -endpoint_path_count 1] {
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to   [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set key "$from -> $to"
    if {![dict exists $tally $key]} {
      dict set tally $key [list 0 $slack]
    }
    lassign [dict get $tally $key] count worst
    dict set tally $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  set channel [open $report_dir/$stage.units.rpt w]
  puts $channel [format "%-64s %6s %10s" "start unit -> end unit" "paths" "worst ns"]
  dict for {key value} $tally {
    puts $channel [format "%-64s %6d %10.3f" $key {*}$value]
  }
  close $channel
}
