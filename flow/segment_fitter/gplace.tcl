# ============================================================================
# gplace.tcl
# Global placement and electrical repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/lib/place.tcl
source flow/segment_fitter/scan.tcl
read_timing_views {slow fast}
read_db $build/2_2_pdn.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates

# ---- Routing layers --------------------------------------------------------
set_top_routing_layers

# ---- Port buffers ----------------------------------------------------------
buffer_ports -inputs -outputs

# ---- Global placement ------------------------------------------------------
global_placement -density $place_density -timing_driven

# ---- Scan chains -----------------------------------------------------------
# Stitched in placement order. The ties and port buffers that the scan
# outputs leave are removed, and the scan ports get buffers of their own.
stitch_top_chains
remove_dangling_cells
buffer_remaining_inputs sg13g2_buf_2
buffer_scan_outputs sg13g2_buf_2 scan_out*
global_connect

# ---- Electrical repair -----------------------------------------------------
estimate_parasitics -placement
repair_design

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
set summary $build/reports/3_1_gplace.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_design_area >> $summary
puts [exec cat $summary]

write_db $build/3_1_gplace.odb
