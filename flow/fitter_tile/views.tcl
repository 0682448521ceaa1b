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

# ---- Timing model ----------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded every view got the slow corner's clock-to-output.
read_liberty $liberty($view)
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
read_sdc constraints/fitter_tile.views.sdc
estimate_parasitics -placement

set library $build_dir/${design_name}_$view.lib
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $library.part
file rename -force $library.part $library
