# ============================================================================
# setup.tcl
# Session setup, libraries and stage databases
# ============================================================================

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

set_thread_count $::env(THREADS)
set build_dir $::env(BLOCK_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# ---- Libraries -------------------------------------------------------------
# Setup is judged at the slow corner and hold at both, so every session keeps
# the slow and fast views side by side.
proc read_libraries {} {
  global liberty
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $liberty($corner)
  }
}

proc read_netlist {netlist} {
  global tech_lef cell_lef design_name
  read_lef $tech_lef
  read_lef $cell_lef
  read_libraries
  read_verilog $netlist
  link_design $design_name
}

# ---- Session settings ------------------------------------------------------
proc apply_session_settings {} {
  global kit_dir dont_use_cells routing_layers layer_adjustment
  source $kit_dir/setRC.tcl
  set_corner_wire_rc
  set_dont_use $dont_use_cells
  set_routing_layers -signal $routing_layers
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc read_constraints {} {
  global flow_sdc
  read_sdc $flow_sdc
}

# ---- Stage databases -------------------------------------------------------
proc load_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints
  apply_session_settings
}

# Writes to a side file first, so that a failed run never leaves a stage
# database that make would take as finished.
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.part
  file rename -force $build_dir/$stage.odb.part $build_dir/$stage.odb
}
