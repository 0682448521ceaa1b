# ============================================================================
# detail.tcl
# Fitter tile legalisation and setup repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl
source flow/lib/reports.tcl

load_stage 3_1_gplace
set_dont_use $repair_dont_use

# ---- Legalise --------------------------------------------------------------
detailed_placement

# ---- Setup repair ----------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75
remove_buffer_chains rebuffer*
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75 -skip_buffering
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

report_stage 3_2_place
save_stage 3_2_place
