# ============================================================================
# pdn.tcl
# Fitter tile power grid on Metal1, Metal4 and Metal5
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/pdn.tcl

load_stage 2_1_floorplan
connect_supplies

# ---- Grid ------------------------------------------------------------------
# Metal1 rails are joined by sparse Metal4 straps, since Metal4 also carries
# the tile's signals. Metal5 straps carry the supply pins, where the top's
# TopMetal1 straps join the tile.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
add_straps tile Metal4 $strap4_width $strap4_pitch
add_straps tile Metal5 $strap5_width $strap5_pitch
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

save_stage 2_2_pdn
