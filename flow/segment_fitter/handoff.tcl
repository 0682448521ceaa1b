# ============================================================================
# handoff.tcl
# Abstract, timing models and files of the routed top level
# ============================================================================

source flow/segment_fitter/views.tcl
set view $::env(VIEW)
set output $build/handoff
file mkdir $output

# ---- Abstract --------------------------------------------------------------
if {$view eq "lef"} {
  read_physical_views
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $output/$design_top.lef
  exit
}

# ---- Netlist, parasitics and constraints -----------------------------------
if {$view eq "files"} {
  read_timing_views typ
  read_db $build/6_final.odb
  set ::clock_tree_built 1
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  read_extracted_parasitics $output/$design_top.spef
  write_verilog -remove_cells $fill_cells $output/$design_top.v
  write_sdc -no_timestamp $output/$design_top.sdc
  exit
}

# ---- Timing model ----------------------------------------------------------
# One corner per session, since with several loaded every model took the
# slow corner's clock-to-output.
read_timing_views $view
read_db $build/6_final.odb
set_parasitic_estimates
read_sdc constraints/segment_fitter.views.sdc
read_extracted_parasitics $build/views_$view.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $output/${design_top}_$view.lib
