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

# ---- Legalisation ----------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# ---- Setup repair ----------------------------------------------------------
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"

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
