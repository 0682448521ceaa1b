# ============================================================================
# clock_arrival.tcl
# Earliest and latest clock arrival at one corner
# ============================================================================

source flow/lib/kit.tcl
source flow/segment_fitter/setup.tcl

proc stop {message} {
  puts stderr "clock_arrival: FAIL: $message"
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
# Run with sta in one session for each corner, from the repository's root,
# since the paths of the kit files and the SDC start there.
set level    [setting ARRIVAL_LEVEL]
set corner   [setting ARRIVAL_CORNER]
set netlist  [setting ARRIVAL_NETLIST]
set spef     [setting ARRIVAL_SPEF]
set sdc_file [setting ARRIVAL_SDC constraints/$level.func.sdc]

if {![info exists liberty($corner)]} {
  stop "ARRIVAL_CORNER is $corner, not one of [array names liberty]"
}
if {$level ni [list $tile_master $design_top]} {
  stop "ARRIVAL_LEVEL is $level, not $tile_master or $design_top"
}
set views [list $liberty($corner)]
if {$level eq $design_top} {
  set sram_liberty [glob -nocomplain $sram_dir/lib/${sram_master}_${corner}_*.lib]
  if {[llength $sram_liberty] != 1} {
    stop "no single $corner view of $sram_master in $sram_dir/lib"
  }
  lappend views [lindex $sram_liberty 0] [setting ARRIVAL_TILE_LIBERTY]
}
foreach file [concat $views $netlist $spef $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ---- Design ----------------------------------------------------------------
foreach file $views {
  read_liberty $file
}
read_verilog $netlist
if {![link_design $level]} {
  stop "$netlist does not link as $level"
}

# Every loaded net must carry extracted parasitics, or its delay would be
# taken from the pin loads alone and the arrivals would read early. The
# timer also lists drivers without a load (clkload cells, unread inputs),
# which are passed over. Lines indented twice are the loads of a partly
# annotated driver.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net in {{} NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr partial
  }
}

source $sdc_file
set_propagated_clock [all_clocks]

# ---- Arrivals --------------------------------------------------------------
# The rising edge at each clock pin, early with the -5% derate and late with
# the +5%. Macro clock pins are listed apart, since the macro's own
# insertion delay comes on top of them.
set macros [list $tile_master $sram_master]
set earliest {}
set latest {}
set counts {}
set macro_lines {}
set unclocked {}

foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked "$name (no arrival)"
    continue
  }

  if {$master in $macros} {
    lappend macro_lines [format "macro   %-32s %-32s %-8s %7.3f %7.3f" $name $master $clock $early $late]
    continue
  }

  dict incr counts $clock
  if {![dict exists $earliest $clock] || $early < [lindex [dict get $earliest $clock] 0]} {
    dict set earliest $clock [list $early $name]
  }
  if {![dict exists $latest $clock] || $late > [lindex [dict get $latest $clock] 0]} {
    dict set latest $clock [list $late $name]
  }
}

# ---- Report ----------------------------------------------------------------
puts "level   $level"
puts "corner  $corner"
puts "loaded drivers without parasitics $partial"
dict for {clock count} $counts {
  lassign [dict get $earliest $clock] early early_pin
  lassign [dict get $latest $clock] late late_pin
  puts [format "clock   %-8s %5d registers  earliest %7.3f (%s)  latest %7.3f (%s)" \
    $clock $count $early $early_pin $late $late_pin]
}
foreach line [lsort $macro_lines] {
  puts $line
}
report_clock_latency -include_internal_latency -digits 3

if {$partial > 0} {
  stop "$partial loaded drivers have no parasitics in $spef"
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] clock pins have no single clock: [lrange $unclocked 0 4]"
}
if {![dict size $counts]} {
  stop "no register of $level is clocked"
}
