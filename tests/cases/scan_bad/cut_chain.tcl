# ==============================================================================
# cut_chain.tcl
# Netlist copy with one scan chain cut
# ==============================================================================
#
# tclsh cut_chain.tcl NETLIST COPY
#
# The thousandth scan input in the file is tied low, which cuts whichever
# chain passes there.

lassign $argv netlist copy
set cut_at 1000

set handle [open $netlist r]
set text [read $handle]
close $handle

set pins [regexp -all -inline -indices {\.SCD\(\s*([^()]*?)\s*\)} $text]
if {[llength $pins] < 2 * $cut_at} {
    puts "FAIL cut_chain: fewer than $cut_at scan inputs in $netlist"
    exit 1
}
lassign [lindex $pins [expr {2 * $cut_at - 1}]] first last
puts "cut_chain: scan input $cut_at, [string range $text $first $last], tied low"
set text [string replace $text $first $last "1'b0"]

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
