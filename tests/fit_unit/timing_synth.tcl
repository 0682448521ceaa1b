# ============================================================================
# timing_synth.tcl
# Quick slow-corner synthesis of the fit unit alone
# ============================================================================
# Usage: yosys -c tests/fit_unit/timing_synth.tcl (BUILD names the output folder,
# FIT_UNIT_RTL the source folder, rtl by default)

yosys -import

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build   $::env(BUILD)
set folder  [expr {[info exists ::env(FIT_UNIT_RTL)] ? $::env(FIT_UNIT_RTL) : "rtl"}]
set sources [list rtl/clock_gate.sv]
foreach name {fit_unit fit_coefficient_table digit_product_sum booth_recoder compressor_tree} {
  lappend sources $folder/$name.sv
}

read_liberty -lib -overwrite $liberty
read_slang -D SYNTHESIS --ignore-assertions --top fit_unit {*}$sources
hierarchy -check -top fit_unit
synth -top fit_unit -flatten -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire t:*DFF*
dfflibmap -liberty $liberty -dont_use sg13g2_slgcp_1 -dont_use sg13g2_lgcp_1
opt

set channel [open $build/abc.constr w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

setundef -zero
abc -D 7270 -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $liberty -dont_use sg13g2_slgcp_1 -dont_use sg13g2_lgcp_1 -constr $build/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $build/fit_unit_stat.rpt stat -liberty $liberty
write_verilog -noattr $build/fit_unit_netlist.v
