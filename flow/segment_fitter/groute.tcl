# ============================================================================
# groute.tcl
# Global routing, repair and antenna diodes of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/segment_fitter/report.tcl
read_timing_views {slow fast}
read_db $build/4_cts.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---- Global route ----------------------------------------------------------
# Overflow left after ten passes is reported and passed to the detailed
# router. With the stacked SRAM rows it stood at 3,500 to 5,800 edges and
# further passes did not clear it (top-route-3 to 6).
global_route -congestion_iterations 10 -verbose -allow_congestion \
  -congestion_report_file $build/reports/5_1_groute_congestion.rpt

# ---- Repair on routed wires ------------------------------------------------
estimate_parasitics -global_routing
repair_design
# Timing repair is left out here. On routes that detour round the overflow
# the first setup pass had not ended after 20 minutes (top-route-3, -4.5 ns),
# nor the first hold pass after 15 (top-route-5, -2.17 ns on 1,000 ends).
global_connect
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

# ---- Antennas --------------------------------------------------------------
# Diodes go in after detailed routing. Here, the incremental global routes
# of antenna repair on the congested top had not ended 25 minutes after the
# first 273 diodes (top-route-5).
global_connect
check_placement -verbose

report_top_stage 5_1_groute global_routing
write_db $build/5_1_groute.odb
