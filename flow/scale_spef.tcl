# ==============================================================================
# scale_spef.tcl
# Corner parasitics from nominal by a capacitance factor
# ==============================================================================

# Usage: tclsh flow/scale_spef.tcl NOMINAL.spef FACTOR OUT.spef
#
# Every ground and coupling capacitance, and each net's total, is multiplied
# by the factor. Resistance is left as extracted.

lassign $argv nominal factor output

set in [open $nominal]
set out [open $output.tmp w]
fconfigure $in -buffersize 1048576
fconfigure $out -buffersize 1048576

set section ""
set scaled 0
while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set keyword [lindex [split $line] 0]
        switch -- $keyword {
            *D_NET {
                lassign $line keyword net total
                set line [format "*D_NET %s %.6g" $net [expr {$total * $factor}]]
                incr scaled
            }
            *CAP - *RES - *CONN - *END {
                set section $keyword
            }
        }
    } elseif {$section eq "*CAP" && $line ne ""} {
        set fields [split $line]
        set value [lindex $fields end]
        set line "[join [lrange $fields 0 end-1]] [format %.6g [expr {$value * $factor}]]"
    }
    puts $out $line
}

close $in
close $out

if {$scaled == 0} {
    file delete $output.tmp
    puts stderr "scale_spef: no net in $nominal"
    exit 1
}
file rename -force $output.tmp $output
puts "$output: $scaled nets, capacitance times $factor"
