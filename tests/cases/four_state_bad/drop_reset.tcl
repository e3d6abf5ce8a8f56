# ==============================================================================
# drop_reset.tcl
# Netlist copy with one control flop left unreset
# ==============================================================================
#
# tclsh drop_reset.tcl NETLIST COPY PORT
#
# Follows PORT back through buffers to its flop and ties that flop's reset
# pin high.

lassign $argv netlist copy port

set handle [open $netlist r]
set text [read $handle]
close $handle

set net $port
for {set step 0} {$step < 16} {incr step} {
    set pattern "\[;\n\]\\s*(sg13g2_\\w+)\\s+\[^;\]*?\\.(?:Q|X)\\(\\s*[string map {[ \\[ ] \\] . \\. \\ \\\\ $ \\$} $net]\\s*\\)\[^;\]*;"
    if {![regexp -indices $pattern $text statement cell_range]} {
        puts "FAIL drop_reset: no buffer or flop drives $net"
        exit 1
    }
    set cell [string range $text {*}$cell_range]
    set body [string range $text {*}$statement]
    if {[regexp {_(buf|dlygate4sd\d)_\d+$} $cell]} {
        if {![regexp {\.A\(\s*([^()]*?)\s*\)} $body -> net]} {
            puts "FAIL drop_reset: $cell without an input"
            exit 1
        }
        continue
    }
    if {![regexp -indices {\.RESET_B\(\s*[^()]*?\s*\)} $body reset]} {
        puts "FAIL drop_reset: $net comes from $cell, which has no reset"
        exit 1
    }
    set first [expr {[lindex $statement 0] + [lindex $reset 0]}]
    set last [expr {[lindex $statement 0] + [lindex $reset 1]}]
    puts "drop_reset: $port from $cell driving $net, [string range $text $first $last] tied high"
    set text [string replace $text $first $last ".RESET_B(1'b1)"]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    exit 0
}
puts "FAIL drop_reset: no flop within 16 buffers of $port"
exit 1
