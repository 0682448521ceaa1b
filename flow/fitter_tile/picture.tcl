# ============================================================================
# picture.tcl
# Layout picture of the placed fitter tile
# ============================================================================

source flow/lib/setup.tcl

read_db $build_dir/$::env(PICTURE_STAGE).odb

# The long side gets about 800 pixels with the margin that the viewer adds.
set picture_pixels 750

# Display controls work only inside the viewer, so the picture is drawn by a
# procedure that the viewer runs without a window. Cells of each region get
# a highlight colour of their own, and the rest stay grey.
proc draw_picture {} {
  global build_dir picture_pixels
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set colour 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach instance [$group getInsts] {
      gui::highlight_inst [$instance getName] $colour
    }
    incr colour
  }

  set die [[ord::get_db_block] getDieArea]
  set long_side [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
  save_image -resolution [expr {$long_side / $picture_pixels}] $build_dir/tile_place.png
}

gui::show draw_picture false
