# ============================================================================
# groute.tcl
# Global routing and electrical repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/segment_fitter/report.tcl
source flow/segment_fitter/channel.tcl
read_timing_views {slow fast}
read_db $build/4_cts.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates
set_top_routing_layers
open_channel_metal3

# ---- Global route ----------------------------------------------------------
# Overflow left after ten passes is reported and passed to the detailed
# router. With the stacked SRAM rows it stood at 3,500 to 5,800 edges and
# further passes did not clear it (top-route-3 to 6).
global_route -congestion_iterations 10 -verbose -allow_congestion \
  -congestion_report_file $build/reports/5_1_groute_congestion.rpt

# ---- Electrical repair -----------------------------------------------------
# Timing repair follows in a session of its own (grepair.tcl), on routes for
# every net. In this session, after the electrical repair and its
# incremental route, the first hold pass had not ended after five minutes.
# A margin of 10% on slew and load covers the spread of the estimate
# against extraction (median 10% per net on top-route-8).
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_connect
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
global_connect

# ---- Antennas --------------------------------------------------------------
# Diodes go in after detailed routing. Here, the incremental global routes
# of antenna repair on the congested top had not ended 25 minutes after the
# first 273 diodes (top-route-5).
check_placement -verbose

report_top_stage 5_1_route global_routing
write_db $build/5_1_route.odb
