# ============================================================================
# fitter_tile.shift.sdc
# Scan shift constraints of the fitter tile
# ============================================================================

# ---- Locked budgets --------------------------------------------------------
set period             40.0
set setup_uncertainty  0.22
set hold_uncertainty   0.05
set derate             0.05

# ---- Port budgets ----------------------------------------------------------
# In shift the top gives every port 30% of the period outside its own edge,
# and the tile takes the same share on each pin.
set outside_share      0.30
set port_driver        sg13g2_buf_4
set clock_driver       sg13g2_buf_8
set port_load          0.015

set outside_ns [expr {$outside_share * $period}]

source /opt/signoff/sdc.tcl

# ---- Clock -----------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ---- Mode ------------------------------------------------------------------
# Scan enable is high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high, so the clock gates stay open while shifting.
set_case_analysis 1 [get_ports test_mode]

# ---- Variation and limits --------------------------------------------------
set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $derate}] -net_delay
set_max_fanout 8 [current_design]

# ---- Drivers and loads -----------------------------------------------------
set data_inputs [get_ports {rst_n scan_in* load_valid load_header load_last load_enable* load_address_* load_data_* result_ready cfg_*}]
set_driving_cell -lib_cell $clock_driver -pin X [get_ports clk]
set_driving_cell -lib_cell $port_driver  -pin X $data_inputs
set_load $port_load [all_outputs]

set outside [at_mean_arrival clk]

# ---- Scan chains -----------------------------------------------------------
set_input_delay  {*}$outside -max $outside_ns [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0         [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_ns [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0         [get_ports scan_out*]

# ---- Reset -----------------------------------------------------------------
set_input_delay  {*}$outside -max $outside_ns [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0         [get_ports rst_n]

# ---- Functional ports ------------------------------------------------------
set functional_inputs  [get_ports {load_valid load_header load_last load_enable* load_address_* load_data_* result_ready cfg_*}]
set functional_outputs [get_ports {load_ready result_valid result_data*}]
set_input_delay  {*}$outside -max $outside_ns $functional_inputs
set_input_delay  {*}$outside -min 0.0         $functional_inputs
set_output_delay {*}$outside -max $outside_ns $functional_outputs
set_output_delay {*}$outside -min 0.0         $functional_outputs
