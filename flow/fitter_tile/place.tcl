# ============================================================================
# place.tcl
# Fitter tile global placement and electrical repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl
source flow/lib/reports.tcl

load_stage 2_2_pdn

# ---- Port buffers ----------------------------------------------------------
buffer_ports -buffer_cell sg13g2_buf_2
buffer_remaining_inputs sg13g2_buf_2

# ---- Global placement ------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ---- Scan chains -----------------------------------------------------------
# Four chains are stitched in placement order onto the tile's own scan
# ports. The scan outputs move to the chains' last flops, so their old ties
# and buffers are removed and new port buffers added.
set_dft_config -max_chains 4 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
execute_dft_plan
remove_dangling_cells
buffer_scan_outputs sg13g2_buf_2 scan_out*

# ---- Electrical repair -----------------------------------------------------
estimate_parasitics -placement
repair_design
join_regions
connect_supplies

report_stage 3_1_gplace
save_stage 3_1_gplace
