# ==============================================================================
# mode_timing.tcl
# Final slack of one mode at one corner
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
restore_cut_resistance

# The port budgets take their reference register from the clock arrivals as
# they stand when the SDC is read, so the parasitics go in first. Read after
# it, they left the top's scan and TAP ports on other registers than
# sign-off's, up to 100 ps apart. They are read again after the SDC, whose
# output loads come later.
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDCS) {
    read_sdc $sdc
}
read_spef $::env(SPEF)

# Setup and hold over every path group, recovery and removal included
set setup [worst_slack -max]
set hold  [worst_slack -min]
set file [open $::env(REPORT) w]
puts $file [format "%-8s %-6s %10.3f %10.3f" $::env(MODE) $::env(CORNER) $setup $hold]
close $file
puts [format "%s %s: setup %.3f ns, hold %.3f ns" $::env(MODE) $::env(CORNER) $setup $hold]
