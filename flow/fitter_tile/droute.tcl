# ============================================================================
# droute.tcl
# Fitter tile detailed routing
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl
source flow/lib/route.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage 5_1_groute

route_details $report_dir/5_2_droute
save_stage 5_2_droute
