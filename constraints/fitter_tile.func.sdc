# ============================================================================
# fitter_tile.func.sdc
# Functional mode constraints of the fitter tile
# ============================================================================

# ---- Locked budgets --------------------------------------------------------
set period             7.27
set setup_uncertainty  0.22
set hold_uncertainty   0.05
set derate             0.05

# ---- Port budgets ----------------------------------------------------------
# Every load_, result_, cfg_ and reset pin is registered at both ends. The
# top's load and result registers sit in its load band, at most 60 um above
# the tile's north edge, and its cfg_ and reset registers in the south band
# below the tile, so the far register, up to 400 um of wire across the tile
# and one repeater take under 2 ns of the period at slow. The outside is
# given 40% of the period (2.91 ns) and the tile keeps 4.36 ns. The load
# inputs fan out to every register-file entry, so they get 30% (2.18 ns):
# the top's load registers sit in the logic band next to the tile's north
# edge, and at global route the top met every load_ pin with 2.97 ns to
# spare on the tile's timing view (top-route-7). Scan ports take the 30%
# that the top gives its own scan pins.
set outside_share      0.40
set load_share         0.30
set scan_share         0.30
set port_driver        sg13g2_buf_4
set clock_driver       sg13g2_buf_8
set port_load          0.015

set outside_ns [expr {$outside_share * $period}]
set load_ns    [expr {$load_share * $period}]
set scan_ns    [expr {$scan_share * $period}]

source /opt/signoff/sdc.tcl

# ---- Clock -----------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ---- Mode ------------------------------------------------------------------
# Scan enable is low in functional use, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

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

# ---- Load interface --------------------------------------------------------
set load_inputs [get_ports {load_valid load_header load_last load_enable* load_address_* load_data_*}]
set_input_delay  {*}$outside -max $load_ns    $load_inputs
set_input_delay  {*}$outside -min 0.0         $load_inputs
set_output_delay {*}$outside -max $outside_ns [get_ports load_ready]
set_output_delay {*}$outside -min 0.0         [get_ports load_ready]

# ---- Result interface ------------------------------------------------------
set_output_delay {*}$outside -max $outside_ns [get_ports {result_valid result_data*}]
set_output_delay {*}$outside -min 0.0         [get_ports {result_valid result_data*}]
set_input_delay  {*}$outside -max $outside_ns [get_ports result_ready]
set_input_delay  {*}$outside -min 0.0         [get_ports result_ready]

# ---- Configuration ---------------------------------------------------------
set_input_delay  {*}$outside -max $outside_ns [get_ports cfg_*]
set_input_delay  {*}$outside -min 0.0         [get_ports cfg_*]

# ---- Reset -----------------------------------------------------------------
set_input_delay  {*}$outside -max $outside_ns [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0         [get_ports rst_n]

# ---- Scan ------------------------------------------------------------------
set_input_delay  {*}$outside -max $scan_ns    [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0         [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_ns    [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0         [get_ports scan_out*]
