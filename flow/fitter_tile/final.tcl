# ============================================================================
# final.tcl
# Fitter tile fill, netlist and layout files
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage $::env(ROUTED_STAGE)

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ---- Files -----------------------------------------------------------------
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ---- Report ----------------------------------------------------------------
read_extracted_parasitics $build_dir/6_final.spef
set parasitics_source none
report_stage 6_final
report_clock_fanout $report_dir/6_final.rpt
