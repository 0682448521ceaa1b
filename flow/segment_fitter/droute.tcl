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

# The overflow that global routing left makes the router's later passes
# slow, so it stops after 24, and what remains is reported.
route_details $build/reports/5_2_droute 24
write_db $build/5_2_droute.odb
