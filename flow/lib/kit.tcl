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
