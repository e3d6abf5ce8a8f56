# ==============================================================================
# finish.tcl
# The final layout as sign-off reads it: DEF and netlists
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_DB)

write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# The netlist for simulation and equivalence leaves out fillers and other
# cells without function
write_verilog -remove_cells [concat $fill_cells $diode_cell] $::env(OUT_NETLIST_SIM)

puts "final layout written to $::env(OUT_DEF)"
