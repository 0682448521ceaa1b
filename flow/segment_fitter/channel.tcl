# ============================================================================
# channel.tcl
# Global routing capacity of the channel between the east tiles
# ============================================================================

# The channel between the east tiles holds no cells and no pins, only the
# 81 seg_ wires, so Metal3 keeps all of its 54 tracks there. Elsewhere it
# keeps the share that set_top_routing_layers gives. With half of them the
# channel held about 75 of the wires, and global routing ran the others on
# Metal3 over the tiles, which have no Metal3 capacity (1,360 overflowing
# edges, top-route-74). A region adjustment can only lower a layer, so
# Metal3 is opened and then lowered again around the channel.
proc open_channel_metal3 {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set north_east [$block findInst u_tile1]
  set south_east [$block findInst u_tile3]
  if {$north_east eq "NULL" || $south_east eq "NULL"} {
    error "open_channel_metal3: east tiles u_tile1 and u_tile3 not found"
  }
  set left   [microns [[$north_east getBBox] xMin]]
  set right  [microns [[$north_east getBBox] xMax]]
  set bottom [microns [[$south_east getBBox] yMax]]
  set top    [microns [[$north_east getBBox] yMin]]
  set core_left   [microns [$core xMin]]
  set core_right  [microns [$core xMax]]
  set core_bottom [microns [$core yMin]]
  set core_top    [microns [$core yMax]]

  set_global_routing_layer_adjustment Metal3 0.0
  foreach box [list [list $core_left $core_bottom $core_right $bottom] \
                    [list $core_left $top $core_right $core_top] \
                    [list $core_left $bottom $left $top] \
                    [list $right $bottom $core_right $top]] {
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.5
  }
  puts [format "channel on Metal3: %.2f to %.2f um wide, %.2f to %.2f um high" $left $right $bottom $top]
}
