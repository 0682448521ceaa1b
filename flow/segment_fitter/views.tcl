# ============================================================================
# views.tcl
# Kit, SRAM and tile views read by the top's stages
# ============================================================================

source flow/lib/kit.tcl
source flow/segment_fitter/setup.tcl

# ---- Paths -----------------------------------------------------------------
set build        $::env(BLOCK_BUILD)
set tile_views   $::env(TILE_VIEWS)
file mkdir $build/reports

set sram_lef     $sram_dir/lef/$sram_master.lef
set tile_lef     $tile_views/$tile_master.lef
foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} {
  set sram_liberty($corner) $sram_dir/lib/${sram_master}_$suffix.lib
  set tile_liberty($corner) $tile_views/${tile_master}_$corner.lib
}

# ---- Readers ---------------------------------------------------------------
proc read_physical_views {} {
  foreach file [list $::tech_lef $::cell_lef $::sram_lef $::tile_lef] {
    read_lef $file
  }
}

# One timing corner per name, each with the cells, the SRAM and the tile.
proc read_timing_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [list $::liberty($corner) $::sram_liberty($corner) $::tile_liberty($corner)] {
      read_liberty -corner $corner $file
    }
  }
}

# Layer resistance and capacitance of the kit, then the dont-use list.
proc set_parasitic_estimates {} {
  source $::kit_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# ---- Queries ---------------------------------------------------------------
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Instances of one master, in the order of their names (group or tile index).
proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
