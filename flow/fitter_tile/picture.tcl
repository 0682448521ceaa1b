# ============================================================================
# picture.tcl
# Layout picture of the placed fitter tile
# ============================================================================

source flow/lib/setup.tcl

read_db $build_dir/$::env(PICTURE_STAGE).odb

# Saved without a window, since this machine has no display server
save_image -width 1400 $build_dir/tile_place.png
