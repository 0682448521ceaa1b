# ============================================================================
# timing_sta.tcl
# Slow-corner timing of the synthesized fit unit
# ============================================================================
# Usage: sta -no_splash -exit tests/fit_unit/timing_sta.tcl (BUILD as for synthesis)

set build $::env(BUILD)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $build/fit_unit_netlist.v
link_design fit_unit

create_clock -name clk -period 7.27 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0.5 -clock clk $inputs
set_output_delay 0.5 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.02 [all_outputs]

report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3
report_tns
report_wns
