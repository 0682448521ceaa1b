# ============================================================================
# picture.tcl
# Layout picture of the placed top level
# ============================================================================

source flow/segment_fitter/views.tcl
read_db $build/3_2_place.odb

# Cells are far below a pixel at this scale, so they are drawn as
# highlights: flip-flops in one colour, other cells in another. The grid,
# tracks and macro obstructions are left out.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      gui::highlight_inst [$inst getName] 4
    } else {
      gui::highlight_inst [$inst getName] 2
    }
  }

  save_image -width 1000 $::build/top_place.png
}

gui::show draw_placement false
