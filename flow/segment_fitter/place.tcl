# ============================================================================
# place.tcl
# Legal placement and setup repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
read_timing_views {slow fast}
read_db $build/3_1_gplace.odb
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ---- Legalisation ----------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# ---- Setup repair ----------------------------------------------------------
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"

# Repair can string dozens of single buffers along a side path and then fail
# on it. The chains are taken out and the paths repaired again without new
# buffers. An empty list would make remove_buffers strip every buffer.
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
puts "removing [llength $chains] rebuffer cells"
if {[llength $chains]} {
  remove_buffers {*}$chains
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering
}
detailed_placement
check_placement -verbose

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
set paths $build/reports/3_2_place.paths.rpt
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout capacitance slew input_pin} -digits 3 > $paths
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $paths

set summary $build/reports/3_2_place.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_design_area >> $summary
puts [exec cat $summary]

write_db $build/3_2_place.odb
