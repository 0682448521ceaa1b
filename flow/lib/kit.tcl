# ============================================================================
# kit.tcl
# IHP SG13G2 kit files and cell choices
# ============================================================================

set kit_dir        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---- Views -----------------------------------------------------------------
set tech_lef       $kit_dir/lef/sg13g2_tech.lef
set cell_lef       $kit_dir/lef/sg13g2_stdcell.lef
set liberty(slow)  $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set liberty(fast)  $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set liberty(typ)   $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# ---- Cell choices ----------------------------------------------------------
# The clock gate is kept out of mapping and repair because it is only
# placed by hand behind its wrapper.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}
set scan_cells     {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set site           CoreSite
set row_height     3.78
set site_width     0.48

# ---- Parasitics ------------------------------------------------------------
# Sign-off extracts the slow corner at maximum and the fast corner at minimum
# RC, with capacitance 12% above and below nominal. Estimates and extraction
# here take the same scales, so that repair sees the wires that sign-off
# sees. Without them a routed tile read +0.48 ns where sign-off read -0.19.
set rc_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# The kit's nominal layer and wire values, set once for each loaded corner.
proc set_corner_wire_rc {} {
  set channel [open $::kit_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach name [sta::scenes] {
    set scale [dict get $::rc_capacitance_scale $name]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      set index [lsearch -exact $arguments -capacitance]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
      }
      $command {*}$arguments -corner $name
    }
  }
}

# Extracts the routed design once at nominal and reads it into every loaded
# corner with that corner's capacitance scale in the SPEF header.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach name [sta::scenes] {
    set scale [dict get $::rc_capacitance_scale $name]
    set scaled [file rootname $spef]_$name.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $scaled}]} {
      error "no capacitance unit line in $spef"
    }
    read_spef -corner $name $scaled
  }
}

# Reads the scaled files of read_extracted_parasitics again, as a load set
# on a port after them needs.
proc reread_extracted_parasitics {spef} {
  foreach name [sta::scenes] {
    read_spef -corner $name [file rootname $spef]_$name.spef
  }
}
