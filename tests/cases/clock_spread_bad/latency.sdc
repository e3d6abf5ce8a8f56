# ==============================================================================
# latency.sdc
# Late clock at the port and on one leaf
# ==============================================================================

set_clock_latency -source 4.0 [get_clocks clk]

# The leaf buffer of one register 1 ns slower than the rest of its tree
set sink [lindex [all_registers -clock clk -edge_triggered -clock_pins] 0]
set leaf [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set buffer [get_cells -of_objects $leaf]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] -to $leaf 1.0
