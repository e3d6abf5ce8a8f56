# ==============================================================================
# eqcheck.tcl
# Inputs and job file for eqcheck of a netlist
# ==============================================================================

# Words: folder, top, netlist, stages folder, clocks, ports to take off,
# constants as name=value, libraries
lassign $argv folder top netlist stages clocks removed constants libraries

# eqcheck refuses inputs in its working folder, so they lie one below
file mkdir $folder/in
file delete -force $folder/in/stages
file copy $stages $folder/in/stages

# Ports that the reference leaves out become plain wires of the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set open [string first ( $text [string first "module $top" $text]]
set close [string first ) $text $open]
set ports {}
foreach port [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {
    if {[string trim $port] ni $removed} {
        lappend ports [string trim $port]
    }
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $ports ",\n    "]]
foreach port $removed {
    regsub "\\moutput(\\s*\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text
}
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
    puts $channel "control_rule: off"
}
set pairs {}
foreach constant $constants {
    lassign [split $constant =] name value
    lappend pairs "$name: $value"
}
puts $channel "constants: \{[join $pairs {, }]\}"
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: $::env(EQCHECK_WALL)"
puts $channel "threads: 8"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
