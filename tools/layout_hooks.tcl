# ==============================================================================
# layout_hooks.tcl
# laypnr settings that the layout stages take
# ==============================================================================

# The repair's crosstalk cures chained single buffers on rst_n, 26 deep,
# which put the slice's reset 2.9 ns into the period and failed recovery by
# 0.64 ns. Sign-off sets no noise limit, so the cures are left out.
if {$stage in {place groute cts route}} {
    set_signoff_parts -noise_cures 0
}

# Repair on extracted wires, then a last mend of the route's markers and a
# count of opens by metal alone
if {$stage eq "routed"} {
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    set markers [finish_route]
    set faults [check_wiring]
    set file [open $::reports/8_route_wiring.txt w]
    puts $file [format "%-24s %10d" route_markers $markers]
    puts $file [format "%-24s %10d" wiring_faults $faults]
    close $file
    if {$faults > 0} {
        error "routed wiring has $faults opens or dead ends"
    }
}
