# ============================================================================
# final.tcl
# Fill, netlist and layout files of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/segment_fitter/report.tcl
read_timing_views {slow fast}
read_db $build/$::env(ROUTED_STAGE).odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---- Files -----------------------------------------------------------------
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

read_extracted_parasitics $build/6_final.spef
report_top_stage 6_final none
