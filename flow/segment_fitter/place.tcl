# ============================================================================
# place.tcl
# Legal placement and setup repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
read_timing_views {slow fast}
read_db $build/3_1_gplace.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ---- Core reset synchronizer input -----------------------------------------
# In shift mode the tester releases rst_n at the mean clock arrival of the
# registers, and the core reset synchronizer sits later on the tree, so
# removal there missed by 0.11 ns at fast (top-signoff-1). A delay cell in
# front of its two stages gives the margin. The functional bound of one core
# period on rst_n keeps over 6 ns to spare.
set reset_pins [get_pins {u_core_reset.*/RESET_B}]
if {[llength $reset_pins] != 2} {
  error "expected the two core reset synchronizer stages, found [llength $reset_pins]"
}

# The long-wire repair in global placement can put the two stages on
# different branches of a buffered rst_n net (top-route-56), so each net
# gets its own delay cell.
set reset_nets [dict create]
foreach pin $reset_pins {
  dict lappend reset_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $reset_nets {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
    -buffer_name rst_n_sync_delay -net_name rst_n_sync_delayed_$index
  incr index
}
foreach pin $reset_pins {
  set delay_cell [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$delay_cell eq "NULL" || [[[$delay_cell getInst] getMaster] getName] ne "sg13g2_dlygate4sd3_1"} {
    error "[get_full_name $pin] is not behind its delay cell"
  }
}

# ---- Legalisation ----------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# ---- Setup repair ----------------------------------------------------------
# The rebuffering move is left out. On the grouped window state it built a
# chain of 50 sg13g2_buf_1 on one window's due path within 60 um, which
# added 7.4 ns (grpB placement). Long wires are buffered by repair_design.
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone"

detailed_placement
check_placement -verbose

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
set paths $build/reports/3_2_place.paths.rpt
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout capacitance slew input_pin} -digits 3 > $paths
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew input_pin} -digits 3 >> $paths

set summary $build/reports/3_2_place.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_design_area >> $summary
puts [exec cat $summary]

write_db $build/3_2_place.odb
