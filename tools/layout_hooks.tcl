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

# Repair on extracted wires at sign-off's RC corners, then a last mend of the
# route's markers and a count of opens by metal alone. Each repair extracts
# one RC corner for both library corners: setup is repaired on the slow
# corner's maximum capacitance, hold on the fast corner's minimum, and a last
# round at maximum capacitance mends the slew that hold buffers leave at the
# SRAMs' address pins. Slew keeps a tenth of its limit in hand, since the
# repair's extraction reads a few percent under sign-off's.
if {$stage eq "routed"} {
    set corner_rules [list $::env(RULES_MAX) $::env(RULES_MIN) $::env(RULES_MAX)]
    set corner_hold  {-skip_hold {} -skip_hold}
    foreach rules $corner_rules hold $corner_hold {
        repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin {*}$hold \
            -extract_args [list -ext_model_file $rules] -design_args {-slew_margin 10}
    }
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
