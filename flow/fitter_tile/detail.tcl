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

# ---- Scan input buffers ----------------------------------------------------
# The scan inputs drive their chains' first flops directly after stitching.
buffer_remaining_inputs sg13g2_buf_2

# ---- Setup repair ----------------------------------------------------------
# Placement parasitics read the fit units' paths 0.6 to 0.8 ns better than
# global routing and sign-off did (tile-route-3, tile-signoff-1), so repair
# aims that far beyond the period.
set place_setup_margin 0.6
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization 75
remove_buffer_chains rebuffer*
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization 75 -skip_buffering
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

report_stage 3_2_place
save_stage 3_2_place
