# ============================================================================
# grepair.tcl
# Timing repair of the top level on global routes
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/segment_fitter/report.tcl
source flow/segment_fitter/channel.tcl
source flow/lib/eco.tcl
read_timing_views {slow fast}
read_db $build/5_1_route.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates
set_top_routing_layers
open_channel_metal3

# ---- Setup and hold repair -------------------------------------------------
# With the SRAMs in one row the detours are short, and in a trial on the
# routes of top-route-7 these passes took under a minute: -0.683 to
# -0.135 ns setup and -0.783 to -0.109 ns hold at fast. Stacked rows had
# left them unfinished after 20 minutes (top-route-3 to 5).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
# Buffer removal is left out, since its slew estimate crashed the tool
# (signal 11 in Resizer::stitchTrees) on the routes of top-route-9. The
# rebuffering move is left out too, since it strung 24 sg13g2_buf_1 in
# series on the dispatcher's tile-assignment path (top-route-31, -1.816 ns).
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization $repair_utilization \
  -sequence "sizeup,swap,clone,split"

# Single-size gates on long wires
# The feeder-to-dispatcher loop crossed the column through a
# sg13g2_a22oi_1 and a sg13g2_nand4_1 that drove 0.17 and 0.07 pF in 1.3
# and 1.0 ns, and left -1.001 ns here (top-route-58). Neither comes in a
# larger size, so each such driver gets a buffer beside it, as in the ECO.
if {[buffer_slow_drivers sg13g2_buf_8 0.1 0.4]} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization $repair_utilization \
    -sequence "sizeup,swap,clone,split"
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
global_route -end_incremental -allow_congestion
global_connect
check_placement -verbose

report_top_stage 5_1_groute global_routing
write_db $build/5_1_groute.odb
