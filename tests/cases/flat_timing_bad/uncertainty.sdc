# ==============================================================================
# uncertainty.sdc
# Clock uncertainty that no path can meet
# ==============================================================================

set_clock_uncertainty -setup 7.0 [get_clocks clk]
set_clock_uncertainty -hold  3.0 [get_clocks clk]
