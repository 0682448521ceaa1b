# ============================================================================
# model_tables.tcl
# Clock-to-output tables and clock tree paths of a written timing model,
# measured again with sta on the routed level
# ============================================================================

# write_timing_model builds each clock-to-output table from the port's
# driving cell alone: it evaluates the driver's Liberty table along the load
# axis and adds the difference to the arrival at the port. The resistance
# of the wire between the driver and the port is left out, so at the
# table's larger loads the model reads early. On top-route-37 it read
# rdo_out_data[104] 57 ps early at 0.518 pF at slow, where sta on the same
# extraction puts about 110 ohm of wire and vias between the port buffer
# and the pin. The same writer gave the top's clk a max_clock_tree_path
# below its min at typical and fast (0.718 against 1.420 ns at typical),
# since it leaves the tiles' own clock tree paths out of the max side.
#
# So every value of every clock-to-output table is measured again: the
# load of the table's axis is set on every output, the extracted parasitics
# are read again (a load set after them is timed wrongly until then), and
# the latest arrival at the port from the arc's clock edge and the port's
# slew replace the written values. The clock tree paths become the earliest
# and latest clock arrival at any register, SRAM or tile clock pin, a tile's
# pin with the tile model's own clock tree path added, each counted from
# the clock edge at the port.

proc model_read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc model_write_lines {file lines} {
  set channel [open $file.part w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  file rename -force $file.part $file
}

# Every table of a Liberty text: {line pin related_pin timing_type table
# loads values}, with the line index of its values.
proc model_tables {lines} {
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set loads {}
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> name]} {
      set table $name
      set loads {}
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\("([^"]+)"\)} $line -> values]} {
      set loads [split [string map {" " ""} $values] ,]
    } elseif {$table ne "" && [regexp {^\s*values\s*\("([^"]+)"\)} $line -> values]} {
      lappend tables [list $index $pin $related $type $table $loads [split [string map {" " ""} $values] ,]]
      set table ""
    }
    incr index
  }
  return $tables
}

# The value of one clock tree path table of a tile model.
proc model_tile_clock_path {tables pin type edge} {
  foreach entry $tables {
    lassign $entry index name related kind table loads values
    if {$name eq $pin && $kind eq $type && $table eq "cell_$edge"} {
      return [lindex $values 0]
    }
  }
  error "model_tables: the tile model has no $type $edge table on $pin"
}

proc model_edge_time {clock edge} {
  set waveform [$clock waveform]
  if {[llength $waveform] != 2} {
    error "model_tables: clock [get_name $clock] has the waveform {$waveform}, not one rise and one fall"
  }
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

# Earliest and latest clock arrival at the clock's sinks, from its edge.
proc model_clock_tree_paths {clock tile_master tile_tables tile_clock_pin} {
  set result [dict create]
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    error "model_tables: clock [get_name $clock] reaches no register"
  }
  foreach edge {rise fall} {
    set edge_time [model_edge_time $clock $edge]
    set early Inf
    set late -Inf
    foreach pin $pins {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      if {$min eq "" || $max eq ""} {
        error "model_tables: no $edge clock arrival at [get_full_name $pin]"
      }
      set min [expr {$min - $edge_time}]
      set max [expr {$max - $edge_time}]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} {
        set min [expr {$min + [model_tile_clock_path $tile_tables $tile_clock_pin min_clock_tree_path $edge]}]
        set max [expr {$max + [model_tile_clock_path $tile_tables $tile_clock_pin max_clock_tree_path $edge]}]
      }
      set early [expr {min($early, $min)}]
      set late [expr {max($late, $max)}]
    }
    if {$early < 0} {
      error "model_tables: clock [get_name $clock] reaches a sink before its $edge edge"
    }
    dict set result min_clock_tree_path $edge $early
    dict set result max_clock_tree_path $edge $late
  }
  return $result
}

# The latest arrival at a port from a clock's edge, and the port's slew.
proc model_port_arrival {port clock edge out_edge} {
  set edge_time [model_edge_time $clock $edge]
  set arrival ""
  foreach path_end [find_timing_paths -${edge}_from $clock -${out_edge}_to $port -path_delay max \
                      -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set value [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $edge_time}]
    if {$arrival eq "" || $value > $arrival} {
      set arrival $value
    }
  }
  if {$arrival eq ""} {
    error "model_tables: no path from the $edge edge of [get_name $clock] to [get_full_name $port] ($out_edge)"
  }
  return [list $arrival [get_property $port slew_max_$out_edge]]
}

# Measures and rewrites the model file. reread is a command that reads the
# extracted parasitics again.
proc measure_model_tables {model_file tile_liberty tile_master tile_clock_pin reread} {
  set lines [model_read_lines $model_file]
  set tables [model_tables $lines]
  set tile_tables [model_tables [model_read_lines $tile_liberty]]

  # Each clock by the port that it enters at, as the model names it.
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }

  # Every output is timed against every clock with zero delay outside.
  set add {}
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock {*}$add [all_outputs]
    set add -add_delay
  }

  # Clock tree paths, before any load is set.
  set clock_paths [dict create]
  set output_loads {}
  set other 0
  foreach entry $tables {
    lassign $entry index pin related type table loads values
    switch $type {
      min_clock_tree_path - max_clock_tree_path {
        if {![dict exists $clock_of $pin]} {
          error "model_tables: clock tree path on $pin, which no clock enters at"
        }
        if {![dict exists $clock_paths $pin]} {
          dict set clock_paths $pin [model_clock_tree_paths [dict get $clock_of $pin] $tile_master \
                                       $tile_tables $tile_clock_pin]
        }
      }
      rising_edge {
        foreach load $loads {
          if {$load ni $output_loads} {
            lappend output_loads $load
          }
        }
      }
      falling_edge {
        error "model_tables: falling_edge arc on $pin is not measured by this step"
      }
      default {
        incr other
      }
    }
  }

  # Clock-to-output, one load at a time.
  set measured [dict create]
  foreach load [lsort -real $output_loads] {
    set_load $load [all_outputs]
    uplevel #0 $reread
    foreach entry $tables {
      lassign $entry index pin related type table loads values
      if {$type ne "rising_edge" || $load ni $loads} {
        continue
      }
      set out_edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set key [list $pin $related $out_edge $load]
      if {![dict exists $measured $key]} {
        if {![dict exists $clock_of $related]} {
          error "model_tables: $pin is related to $related, which no clock enters at"
        }
        dict set measured $key [model_port_arrival [get_ports $pin] [dict get $clock_of $related] rise $out_edge]
      }
    }
  }

  # New values, written as the model writer formats them.
  set changed 0
  set largest 0.0
  foreach entry $tables {
    lassign $entry index pin related type table loads values
    set new {}
    switch $type {
      min_clock_tree_path - max_clock_tree_path {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set new [list [dict get $clock_paths $pin $type $edge]]
      }
      rising_edge {
        set out_edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
        set position [expr {[string match cell_* $table] ? 0 : 1}]
        foreach load $loads {
          lappend new [lindex [dict get $measured [list $pin $related $out_edge $load]] $position]
        }
      }
      default {
        continue
      }
    }
    set formatted {}
    foreach value $new old $values {
      lappend formatted [format %.5f $value]
      if {$type eq "rising_edge" && [string match cell_* $table]} {
        set largest [expr {max($largest, abs($value - $old))}]
      }
    }
    if {$type ne "rising_edge"} {
      puts [format "model_tables: %s %s %s measured %s ns, %s ns as written" $pin $type $table [format %.5f [lindex $new 0]] [lindex $values 0]]
    }
    set line [lindex $lines $index]
    regexp {^(\s*)} $line -> indent
    lset lines $index "${indent}values(\"[join $formatted ,]\");"
    incr changed
  }

  # The file says what rewrote it.
  set header [lsearch -regexp $lines {^\s*library\s*\(}]
  if {$header < 0} {
    error "model_tables: $model_file has no library group"
  }
  set lines [linsert $lines [expr {$header + 1}] \
    "  /* Clock-to-output tables and clock tree paths measured again with sta by flow/lib/model_tables.tcl */"]
  model_write_lines $model_file $lines
  puts [format "model_tables: %d tables rewritten in %s, clock-to-output moved by up to %.5f ns; %d other tables kept" \
          $changed $model_file $largest $other]
}
