# ==============================================================================
# global_route.tcl
# Global route, congestion report and routed-estimate timing
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage $::env(IN_DB)
tool_hooks groute
set_routing_layers -signal $signal_layers

# Metal2 holds most cell pins and slows detailed routing when crowded, so it
# is given less of its capacity than the layers above
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes the report only when some edge is over, so one left by
# an earlier run would be counted again
file delete $reports/6_groute_congestion.rpt
global_route -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $reports/6_groute_congestion.rpt

# Overflow is the sum of the congestion of the gcell edges in the report,
# the tracks needed beyond the adjusted capacity
set overflow 0
set edges 0
if {[file exists $reports/6_groute_congestion.rpt]} {
    set channel [open $reports/6_groute_congestion.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> congestion]} {
            incr overflow $congestion
            incr edges
        }
    }
    close $channel
}
set file [open $reports/6_groute_overflow.txt w]
puts $file [format "%-24s %10d" overflow $overflow]
puts $file [format "%-24s %10d" gcell_edges_over $edges]
close $file
puts "global route: overflow $overflow on $edges gcell edges"

estimate_parasitics -global_routing
report_stage_timing 6_groute

write_stage groute
