# ============================================================================
# fitter_tile.views.sdc
# Clock of the fitter tile for its timing views
# ============================================================================

# The views carry the tile's own delays alone. The top sets drivers, loads,
# derates and uncertainty on the tile's ports, so none are given here, and a
# driving cell on the clock port would be counted into every arc.
set period 7.27

create_clock -name clk -period $period [get_ports clk]
