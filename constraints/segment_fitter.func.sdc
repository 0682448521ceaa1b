# ============================================================================
# segment_fitter.func.sdc
# Functional-mode constraints of the top level
# ============================================================================

# ---- Budgets ---------------------------------------------------------------
set core_period        7.27
set ring_period        25.0
set setup_uncertainty  0.22
set hold_uncertainty   0.05
set derate             0.05
set hit_input          3.3
set segment_output     2.9
set readout_input      3.6
set readout_output     3.6
set ring_input         10.0
set ring_output        10.0
set scan_share         0.30
set crossing_bound     7.27

# ---- Clocks ----------------------------------------------------------------
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ---- Mode ------------------------------------------------------------------
# Scan shift is off, so every scan flop and clock gate takes its function.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so every register takes its synchronized reset.
set_case_analysis 0 [get_ports test_mode]

# ---- Variation and limits --------------------------------------------------
set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $derate}] -net_delay
set_max_fanout 8 [current_design]

# ---- Drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

proc port_budget {direction reference budget ports} {
  set_${direction}_delay {*}$reference -max $budget $ports
  set_${direction}_delay {*}$reference -min 0.0     $ports
}

# ---- Core clock interfaces -------------------------------------------------
set core_edge [at_mean_arrival clk]

# Hit links
port_budget input  $core_edge $hit_input      [get_ports {hit_l*_data* hit_l*_valid}]

# Segment port
port_budget output $core_edge $segment_output [get_ports {seg_data* seg_valid}]

# Readout bus
port_budget input  $core_edge $readout_input  [get_ports {rdo_in_data* rdo_in_valid}]
port_budget output $core_edge $readout_output [get_ports {rdo_out_data* rdo_out_valid}]

# Scan chains 0 to 3
port_budget input  $core_edge [expr {$scan_share * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
port_budget output $core_edge [expr {$scan_share * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ---- Ring clock interfaces -------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]

# Configuration ring
port_budget input  $ring_edge $ring_input  [get_ports {ring_in_data* ring_in_valid ring_in_update}]
port_budget output $ring_edge $ring_output [get_ports {ring_out_data* ring_out_valid ring_out_update}]

# Scan chain 4
port_budget input  $ring_edge [expr {$scan_share * $ring_period}] [get_ports {scan_in[4]}]
port_budget output $ring_edge [expr {$scan_share * $ring_period}] [get_ports {scan_out[4]}]

# ---- Asynchronous resets ---------------------------------------------------
# Each reset is asserted without a clock and released through a two-stage
# synchronizer of its own domain. The ring reset also clears the core's
# status snapshot directly, which holds zero through the release. Each path
# to the registers is bounded to one core period, so that assertion reaches
# every register within a cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset port has no clock, so it has no hold relation to the registers.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---- Crossings between clk and ring_clk ------------------------------------
# The clocks are asynchronous. The group keeps its paths (-allow_paths), since
# without that it would override the bounds below.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks ring_clk]

# The configuration bytes are held by the ring while the request crosses
# through a two-flop synchronizer in clk, so the data path only has to settle
# within the two cycles of that synchronizer. One core period bounds it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held data under a synchronized request has no hold relation to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, the reload request and the held status word return to
# ring_clk through synchronizers, bounded like the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Held status and synchronized handshakes have no hold relation to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
