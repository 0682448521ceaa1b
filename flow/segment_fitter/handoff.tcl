# ============================================================================
# handoff.tcl
# Abstract, timing models and files of the routed top level
# ============================================================================

source flow/segment_fitter/views.tcl
set view $::env(VIEW)

# The hand-off writes to its own folder and names each model by its
# sign-off corner.
set output $build/handoff
set view_name $view
set view_corners typ
if {[info exists ::env(VIEW_DIR)]} {
  set output $::env(VIEW_DIR)
}
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}
if {[info exists ::env(VIEW_CORNERS)]} {
  set view_corners $::env(VIEW_CORNERS)
}
file mkdir $output

# ---- Abstract --------------------------------------------------------------
if {$view eq "lef"} {
  read_physical_views
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $output/$design_top.lef
  exit
}

# ---- Netlist, parasitics and constraints -----------------------------------
# The mode's SDC is read after the parasitics and with the tree built, so
# that each port budget is written against a register's clock pin.
proc write_constraints {} {
  global output design_top
  set ::clock_tree_built 1
  if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$design_top.$mode.sdc
    write_sdc -no_timestamp $output/$design_top.$mode.sdc
  } else {
    foreach sdc $::env(FLOW_SDC) {
      read_sdc $sdc
    }
    write_sdc -no_timestamp $output/$design_top.sdc
  }
}

if {$view eq "files"} {
  read_timing_views $view_corners
  read_db $build/6_final.odb
  read_extracted_parasitics $output/$design_top.spef
  write_verilog -remove_cells $fill_cells $output/$design_top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $output/$design_top.pg.v
  write_constraints
  exit
}

# Every further mode takes a session of its own on the SPEF that the files
# view wrote, since a second mode read into one session lost the reference
# pins of its port budgets.
if {$view eq "sdc"} {
  read_timing_views $view_corners
  read_db $build/6_final.odb
  foreach corner $view_corners {
    read_spef -corner $corner $output/${design_top}_$corner.spef
  }
  write_constraints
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
write_timing_model -library_name ${design_top}_$view_name -cell_name $design_top $output/${design_top}_$view_name.lib

# The writer leaves out the wire between each output's driver and its pin,
# and the tiles' clock tree paths on the max side, so those tables are
# measured again (flow/lib/model_tables.tcl gives the figures).
source flow/lib/model_tables.tcl
measure_model_tables $output/${design_top}_$view_name.lib $tile_liberty($view) $tile_master clk \
  [list reread_extracted_parasitics $build/views_$view.spef]
