# ============================================================================
# cts.tcl
# Clock trees and repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
read_timing_views {slow fast}
read_db $build/3_2_place.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ---- Test signal trees -----------------------------------------------------
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
}
buffer_test_signals
global_connect
detailed_placement

# ---- Clock trees -----------------------------------------------------------
# The clk tree reaches the top's registers, the SRAMs and the four tile
# clock pins, whose insertion delay the tiles' Liberty gives. The ring_clk
# tree stays in the south band with its registers. The clock gates count as
# macro sinks, so they are clustered by eight within 100 um like registers,
# since the tool's default put four gates up to 2.5 mm apart on one leaf.
build_clock_tree \
  -macro_clustering_size $cts_macro_cluster \
  -macro_clustering_max_diameter $cts_macro_diameter
split_clock_fanout $cts_cluster_size
global_connect
detailed_placement

# Clock wires that legalisation stretched get repeaters.
estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement

buffer_trunk_sinks sg13g2_buf_4 $cts_trunk_sink_distance
global_connect
detailed_placement

# ---- Repair on the propagated clocks ---------------------------------------
# The clock nets are estimated before the SDC is read again, so that the
# mean arrival and its reference register are taken on wired clock nets.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 90
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 90
remove_buffer_chains rebuffer*
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 90 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_utilization 90
global_connect
detailed_placement
check_placement -verbose

# ---- Reports ---------------------------------------------------------------
source flow/segment_fitter/report.tcl
report_top_stage 4_cts placement
write_db $build/4_cts.odb
