# ============================================================================
# segment_fitter.shift.sdc
# Scan shift constraints of the top level
# ============================================================================

# ---- Budgets ---------------------------------------------------------------
set shift_period       40.0
set setup_uncertainty  0.22
set hold_uncertainty   0.05
set derate             0.05
set port_share         0.30
set crossing_bound     7.27

# ---- Clocks ----------------------------------------------------------------
# Both clocks shift at 25 MHz from separate tester sources.
create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ---- Mode ------------------------------------------------------------------
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset pins reach every register directly, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

set budget [expr {$port_share * $shift_period}]

# ---- Core clock interfaces -------------------------------------------------
# The tester drives and samples every port at 30% of the shift period. Each
# reset pin reaches the registers of its own clock directly in this mode and
# is timed like any other input.
set core_edge [at_mean_arrival clk]

port_budget input  $core_edge $budget [get_ports {rst_n hit_l*_data* hit_l*_valid rdo_in_data* rdo_in_valid}]
port_budget output $core_edge $budget [get_ports {seg_data* seg_valid rdo_out_data* rdo_out_valid}]
port_budget input  $core_edge $budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
port_budget output $core_edge $budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ---- Ring clock interfaces -------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]

# The ring reset's two clk register groups in the core, its flag and the
# status snapshot, are held off by scan_en, so the pin reaches only ring_clk
# registers here.
port_budget input  $ring_edge $budget [get_ports {ring_rst_n ring_in_data* ring_in_valid ring_in_update}]
port_budget output $ring_edge $budget [get_ports {ring_out_data* ring_out_valid ring_out_update}]
port_budget input  $ring_edge $budget [get_ports {scan_in[4]}]
port_budget output $ring_edge $budget [get_ports {scan_out[4]}]

# ---- Crossings between clk and ring_clk ------------------------------------
# The tester clocks are unrelated. The group keeps its paths (-allow_paths),
# since without that it would override the bounds below.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks ring_clk]

# No chain crosses between the clocks, but the handshake paths of the ring
# remain, so each direction is bounded to one core period as in functional
# mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Unrelated tester clocks, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and status return through ring_clk synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Unrelated tester clocks, so the return path has no hold relation either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
