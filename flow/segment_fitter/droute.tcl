# ============================================================================
# droute.tcl
# Detailed routing of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl
source flow/lib/route.tcl
read_timing_views {slow fast}
read_db $build/5_1_groute.odb
set_parasitic_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

route_details $build/reports/5_2_droute
write_db $build/5_2_droute.odb
