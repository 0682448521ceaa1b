# ============================================================================
# views.tcl
# Fitter tile abstract and timing views for the top
# ============================================================================

source flow/lib/setup.tcl

set stage $::env(VIEW_STAGE)
set view  $::env(VIEW)

# ---- Abstract --------------------------------------------------------------
if {$view eq "lef"} {
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef.part
  file rename -force $build_dir/$design_name.lef.part $build_dir/$design_name.lef
  exit
}

# ---- Netlist, parasitics and constraints -----------------------------------
# The routed tile's netlist, its extracted SPEF and the functional SDC as
# read, for integration.
if {$view eq "handoff"} {
  define_corners typ
  read_liberty -corner typ $liberty(typ)
  read_db $build_dir/$stage.odb
  read_sdc $flow_sdc
  read_extracted_parasitics $build_dir/$design_name.spef
  write_verilog -remove_cells $fill_cells $build_dir/$design_name.v
  write_sdc -no_timestamp $build_dir/$design_name.sdc
  exit
}

# ---- Timing model ----------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded every view got the slow corner's clock-to-output.
define_corners $view
read_liberty -corner $view $liberty($view)
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
set_corner_wire_rc
read_sdc constraints/fitter_tile.views.sdc

# A routed tile is extracted, and its clocks are propagated once the tree
# exists, so that the model carries the tile's insertion delay.
if {$stage eq "6_final"} {
  read_extracted_parasitics $build_dir/views_$view.spef
} else {
  estimate_parasitics -placement
}
if {$stage in {4_cts 5_1_groute 5_2_droute 6_final}} {
  set_propagated_clock [all_clocks]
}

set library $build_dir/${design_name}_$view.lib
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $library.part
file rename -force $library.part $library
