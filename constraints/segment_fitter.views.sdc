# ============================================================================
# segment_fitter.views.sdc
# Clocks of the top level for its timing views
# ============================================================================

# The views carry the block's own delays alone, so no driver, load, derate or
# uncertainty is set. A driving cell on a clock port would be counted into
# every arc.
set core_period 7.27
set ring_period 25.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The two clocks are asynchronous, and every path between them is bounded
# by a synchroniser inside the block.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks ring_clk]
