# ============================================================================
# tile_views.tcl
# Stand-in tile abstract and timing view for the top
# ============================================================================

# Serves the top until the tile flow writes its own views. Runs once for
# each corner, since a session with several corners gives every view the
# slow corner's clock-to-output.
source flow/lib/kit.tcl

set corner     $::env(CORNER)
set tile_odb   $::env(TILE_ODB)
set views      $::env(TILE_VIEWS)
file mkdir $views

read_liberty $liberty($corner)
read_db $tile_odb
source $kit_dir/setRC.tcl

# ---- Placement -------------------------------------------------------------
# A tile database that is not placed yet gets a quick global placement and
# electrical repair, so that its arcs see buffered wire loads.
set block [ord::get_db_block]
set unplaced 0
foreach instance [$block getInsts] {
  if {![$instance isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  # The tile's fences are dropped here, since this placement only serves
  # the top's estimate of wire loads.
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  buffer_ports
  global_placement -density 0.64
  estimate_parasitics -placement
  repair_design
  write_db $views/fitter_tile.placed.odb
}

# ---- Constraints -----------------------------------------------------------
# Only the clock is set, and it is ideal because the tile has no tree yet.
# A driving cell on the clock port would be counted into every arc.
create_clock -name clk -period 7.27 [get_ports clk]
estimate_parasitics -placement

# ---- Views -----------------------------------------------------------------
write_timing_model -library_name fitter_tile_$corner $views/fitter_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fitter_tile.lef
}
