# ============================================================================
# gplace.tcl
# Global placement and electrical repair of the top level
# ============================================================================

source flow/segment_fitter/views.tcl
source flow/lib/place.tcl
source flow/segment_fitter/scan.tcl
read_timing_views {slow fast}
read_db $build/2_2_pdn.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_parasitic_estimates

# ---- Routing layers --------------------------------------------------------
set_top_routing_layers

# ---- Port buffers ----------------------------------------------------------
# Output ports get strong buffers. The timing model that the chip reads
# indexes each output's delay by the external load alone and leaves out the
# wire from the driver to the pin, which read a sg13g2_buf_1 on
# rdo_out_data up to 166 ps early at slow (top-route-10).
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_8

# Global placement keeps cells out of any region whose group they are not
# in, so the buffer of each port joins the region of the unit that its port
# serves. A port net with more loads than its buffer, such as scan_en, is
# left as it is. Left out, the readout port buffers went across the tile row into
# the logic band (top-route-12).
set block [ord::get_db_block]
set port_regions {rdo_in_* readout_first rdo_out_* readout_second seg_* merger
                  ring_* south_band scan_* south_band test_mode south_band}
set joined 0
foreach term [$block getBTerms] {
  set group ""
  foreach {pattern name} $port_regions {
    if {[string match $pattern [$term getName]]} {
      set group [$block findGroup $name]
      break
    }
  }
  if {$group eq "" || $group eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr joined
  }
}
puts "port buffers joined to regions: $joined"

# ---- Global placement ------------------------------------------------------
# Timing weights cut the overflow of one trial die from 82,079 to 19,305
# edges (top-route-19 and 15). Placed without them, the due loop of main
# after release 1.3 spread out and missed by 3.254 ns at legal placement
# against 0.809 ns for release 1.3 (top-route-71 and 72). Their virtual
# repair can stop the run with RSZ-2008 (wire step options empty) on one
# driver pin. On main after release 1.3 it stopped on four inverters of the
# group slices in turn, each driving five o21ai_1 and a buffer, so every net
# driven inside a group slice is left to the repair after global placement.
# Make runs the stage again with the pins of any further stop in
# GPLACE_KEEP_PINS, and without timing weights (PLACE_WITHOUT_TIMING) as the
# last resort.
set keep_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_feeder.g_ring*} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend keep_nets $net
    }
  }
}

# The seg_ port buffers and the nets on both sides of them are left alone
# too. The repair replaced them with long-wire buffers outside the merger's
# region, which spread up to 250 um north and south of the channel, and
# global routing then ran seven rows of seg_ wires over the east tiles,
# where some Metal5 rows have no free track (1,351 overflowing edges,
# top-route-73).
set seg_buffers {}
foreach term [$block getBTerms] {
  if {![string match seg_* [$term getName]] || [$term getNet] eq "NULL"} {
    continue
  }
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "seg_ port [$term getName] has [llength $iterms] connections, not its buffer alone"
  }
  set buffer [[lindex $iterms 0] getInst]
  lappend seg_buffers [list [$term getBBox] $buffer]
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend keep_nets $net
    }
  }
}
if {[info exists ::env(GPLACE_KEEP_PINS)]} {
  foreach name $::env(GPLACE_KEEP_PINS) {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "GPLACE_KEEP_PINS: no single pin $name"
    }
    lappend keep_nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
}
foreach net $keep_nets {
  $net setDoNotTouch 1
}
if {[llength $keep_nets]} {
  puts "nets left alone by the timing-driven repair: [llength $keep_nets]"
}
if {[info exists ::env(PLACE_WITHOUT_TIMING)]} {
  puts "global placement without timing weights, after RSZ-2008 in the timing-driven runs"
  global_placement -density $place_density
} else {
  global_placement -density $place_density -timing_driven
}
foreach net $keep_nets {
  $net setDoNotTouch 0
}

# ---- seg_ port buffers -----------------------------------------------------
# Every seg_ wire runs 1.4 mm through the channel between the east tiles to
# its pin. Its buffer is put on the column's rows level with the channel, at
# the column's east edge and in the order of the pins, so that the wire
# enters the channel at once. Legalisation then finds each a site nearby.
set column_right  {}
set channel_bottom {}
set channel_top    {}
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set die_middle  [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_tile* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $die_middle} {
    continue
  }
  lappend column_right [$box xMin]
  if {[$box yMax] + [$box yMin] < 2 * $core_middle} {
    lappend channel_bottom [$box yMax]
  } else {
    lappend channel_top [$box yMin]
  }
}
if {[llength $column_right] != 2 || [llength $channel_bottom] != 1 || [llength $channel_top] != 1} {
  error "expected one east tile on each side of the channel"
}
set column_right [tcl::mathfunc::min {*}$column_right]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin   [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set band_bottom  [expr {$row_origin + (($channel_bottom - $row_origin + $row_height - 1) / $row_height) * $row_height}]
set band_rows    [expr {max(1, ($channel_top - $band_bottom) / $row_height)}]
set seg_buffers  [lsort -command {apply {{a b} {expr {[[lindex $a 0] yMin] - [[lindex $b 0] yMin]}}}} $seg_buffers]
set count        [llength $seg_buffers]
set row_x        [lrepeat $band_rows $column_right]
for {set index 0} {$index < $count} {incr index} {
  set buffer [lindex $seg_buffers $index 1]
  set row    [expr {$index * $band_rows / $count}]
  set x      [expr {[lindex $row_x $row] - [[$buffer getMaster] getWidth]}]
  lset row_x $row $x
  $buffer setLocation $x [expr {$band_bottom + $row * $row_height}]
}
puts "seg_ port buffers put at the channel: $count in $band_rows rows"

# The regions guide global placement only. They are removed before any
# legalisation, since the detailed placer's check stopped with an index
# error on them in the top's cut rows, and the cells stay where global
# placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach instance [$group getInsts] {
    $group removeInst $instance
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ---- Scan chains -----------------------------------------------------------
# Stitched in placement order. The ties and port buffers that the scan
# outputs leave are removed, and the scan ports get buffers of their own.
stitch_top_chains
remove_dangling_cells
buffer_remaining_inputs sg13g2_buf_2
buffer_scan_outputs sg13g2_buf_2 scan_out*
buffer_tile_links sg13g2_buf_8
global_connect

# ---- Electrical repair -----------------------------------------------------
# Wires longer than 500 um get repeaters even within the slew limit. The
# kit's limit is 2.5 ns at slow, and a map bit of group 0 reached the
# dispatcher 850 um away straight from an a22oi_1 at 2.35 ns of slew,
# 2.5 ns of its loop's miss of 1.738 ns (top-route-49). The seg_ wires
# are left to their port buffers, because they run 1.4 mm through the
# channel between the tile rows, which has no rows: their repeaters were
# legalized into the south band 930 um away, and global routing took 24 of
# them down over the south-east tile and back, through cells without
# capacity (3,075 overflowing edges, top-route-52).
estimate_parasitics -placement
set channel_nets [get_nets seg_*]
puts "long-wire repair: [llength $channel_nets] seg_ port nets left out"
set_dont_touch $channel_nets
repair_design -max_wire_length 500
unset_dont_touch $channel_nets

# repair_design finds two nets of a group slice over the fanout limit of 8
# and leaves them, each a synthesized sg13g2_buf_1 driving ten gates
# (top-route-74), so their loads are shared with buffers of their own.
split_fanout_violators sg13g2_buf_2 8 $build/reports/3_1_gplace.fanout.rpt

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
set summary $build/reports/3_1_gplace.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_design_area >> $summary
puts [exec cat $summary]

write_db $build/3_1_gplace.odb
