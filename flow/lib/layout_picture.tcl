# ============================================================================
# layout_picture.tcl
# Picture of a routed layout
# ============================================================================

read_db $::env(PICTURE_ODB)

# Display controls work only inside the viewer, so the picture is drawn by a
# procedure that the viewer runs without a window. Signal wires are shown on
# every layer, and the supply grid and fill are left out.
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}

gui::show draw_layout false
