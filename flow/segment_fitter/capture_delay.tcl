# ============================================================================
# capture_delay.tcl
# Registers chosen for capture clock delay
# ============================================================================

# Each register with a setup endpoint at or under slack_limit is given the
# delay steps that bring its slack to stage_target. It is chosen when the
# paths it launches and its hold slack both cover those steps and the
# margin. The hold slack is read at every data input (hold_at inputs) or at
# the failing endpoint alone (hold_at endpoint), or not at all (hold_at
# none) where a hold repair follows. Nothing is changed here,
# and the caller inserts the delays. Each entry is the STA cell, its
# database instance and the stage count.
proc choose_capture_delays {prefix slack_limit stage_target margin max_stages path_count hold_at} {
  global clock_delay_step

  # Endpoints under the limit
  # The paths are read in full before any change, since a change to the
  # netlist ends the paths that the timer returned.
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    lappend failing [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }

  set chosen {}
  foreach entry $failing {
    lassign $entry name slack
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq "" || [string match u_tile* $name]} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    set instance [sta::sta_to_db_inst $cell]
    if {[[$instance getMaster] isBlock] || [$instance findITerm CLK] eq "NULL"} {
      continue
    }

    set stages [expr {int(ceil(($stage_target - $slack) / $clock_delay_step))}]
    set needed [expr {$stages * $clock_delay_step + $margin}]

    # Paths it launches
    set launch Inf
    foreach from [find_timing_paths -from $cell -path_delay max -group_path_count 1] {
      set launch [expr {min($launch, [get_property $from slack])}]
    }

    # Hold slack
    if {$hold_at eq "inputs"} {
      set hold_pins {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          lappend hold_pins $pin
        }
      }
    } elseif {$hold_at eq "endpoint"} {
      set hold_pins [list $endpoint]
    } else {
      set hold_pins {}
    }
    set hold Inf
    foreach pin $hold_pins {
      foreach to [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
        set hold [expr {min($hold, [get_property $to slack])}]
      }
    }

    set verdict skipped
    if {$stages <= $max_stages && $launch > $needed && $hold > $needed} {
      lappend chosen [list $cell $instance $stages]
      set verdict delayed
    }
    puts [format "%s: %s slack %.3f ns, %d stages, launch side %.3f ns, hold %.3f ns: %s" \
      $prefix $name $slack $stages $launch $hold $verdict]
  }
  return $chosen
}
