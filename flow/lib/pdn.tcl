# ============================================================================
# pdn.tcl
# Supply connections and grid helpers
# ============================================================================

# Connects every cell's supply pins, so it is run again after any step that
# adds cells.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Straps at a pitch, with the first one half a pitch in from the core edge.
proc add_straps {grid layer width pitch} {
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -offset [expr {$pitch / 2}] -spacing [expr {$pitch / 2 - $width}]
}
