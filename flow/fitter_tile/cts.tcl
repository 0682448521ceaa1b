# ============================================================================
# cts.tcl
# Fitter tile lockup latches, clock tree and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl
source flow/lib/cts.tcl
source flow/lib/reports.tcl

load_stage 3_2_place
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# ---- Lockup latches --------------------------------------------------------
# Each chain ends in a latch in front of its scan output buffer, because the
# next segment of the top's chain sits behind another tile's tree. The latch
# hangs on the root clock net, beside the flops of the ungated tree.
set clock_net [[$block findBTerm clk] getNet]
foreach port [ports_matching scan_out*] {
  set port_net [[$block findBTerm $port] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  set name lockup_[string map {[ _ ] {}} $port]
  insert_lockup_latch [$buffer_input getNet] $buffer_input $clock_net $name
  puts "lockup latch $name before [$buffer getName]"
}
buffer_test_signals
join_regions
connect_supplies
detailed_placement

# ---- Clock tree ------------------------------------------------------------
build_clock_tree
split_clock_fanout $cts_cluster_size
join_regions
connect_supplies
detailed_placement

# ---- Repair on the propagated clock ----------------------------------------
# Hold is repaired at both corners with a margin, since sign-off extracts the
# wires and reads each corner alone. Setup repair follows so that the hold
# buffers are seen, with a margin for the wires that global routing adds.
read_constraints_after_tree
set cts_setup_margin 0.4
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_utilization 80
remove_buffer_chains rebuffer*
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_utilization 80 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
join_regions
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 4_cts
report_clock_fanout $report_dir/4_cts.rpt
save_stage 4_cts
