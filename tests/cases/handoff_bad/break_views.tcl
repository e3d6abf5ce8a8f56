# ==============================================================================
# break_views.tcl
# Bad case of the hand-off read-back: faulty slice views
# ==============================================================================

# Usage: tclsh break_views.tcl GOOD_FOLDER OUT_FOLDER CELL_GDS
#
# The slice's good views are copied, and these broken:
#   abstract           pin dp0_rx_valid renamed dp0_rx_vald, VSS made a
#                      signal, the obstruction on Metal2 taken out
#   typical timing     pin hr_req_valid renamed hr_req_vald
#   fast timing        setup check of dp0_rx_valid taken out, VSS made a
#                      power pin
#   fast parasitics    the typical file in its place
#   supply netlist     the netlist without supplies in its place
#   func constraints   an input delay on the port dp0_rx_vald, which is none
#   shift constraints  a project script sourced
#   GDS                the kit's cell library in its place

lassign $argv good out cell_gds
set level sgdma_slice

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc spill {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

proc replace {text old new} {
    set count [regsub -all -- $old $text $new text]
    if {$count == 0} {
        puts stderr "break_views: no match for $old"
        exit 1
    }
    return $text
}

file delete -force $out
file mkdir $out

# ------------------------------------------------------------------------------
# Views kept as they are
# ------------------------------------------------------------------------------

foreach suffix {.v _slow.spef _typ.spef _slow.lib _mbist.sdc _capture.sdc} {
    file link -symbolic $out/$level$suffix [file normalize $good/$level$suffix]
}

# ------------------------------------------------------------------------------
# Broken views
# ------------------------------------------------------------------------------

file link -symbolic $out/${level}_fast.spef [file normalize $good/${level}_typ.spef]
file link -symbolic $out/${level}_pg.v [file normalize $good/$level.v]
file link -symbolic $out/$level.gds [file normalize $cell_gds]

set lef [slurp $good/$level.lef]
set lef [replace $lef {(PIN|END) dp0_rx_valid\n} "\\1 dp0_rx_vald\n"]
set lef [replace $lef {(PIN VSS\n\s+DIRECTION INOUT ;\n\s+USE) GROUND} {\1 SIGNAL}]
set obstruction [string first "    LAYER Metal2 ;\n" $lef [string first "\n  OBS\n" $lef]]
set rectangle [string first "\n" $lef [expr {[string first "\n" $lef $obstruction] + 1}]]
spill $out/$level.lef [string replace $lef $obstruction $rectangle]

set typical [slurp $good/${level}_typ.lib]
set typical [replace $typical {pin\("hr_req_valid"\)} {pin("hr_req_vald")}]
spill $out/${level}_typ.lib $typical

# The fast view loses the timing group of the pin's setup check, found by
# matching its braces
set fast [slurp $good/${level}_fast.lib]
set pin [string first {pin("dp0_rx_valid")} $fast]
set type [string first {timing_type : setup_rising;} $fast $pin]
set start [string last {timing()} $fast $type]
if {$pin < 0 || $type < 0 || $start < $pin} {
    puts stderr "break_views: no setup check on dp0_rx_valid"
    exit 1
}
set depth 0
for {set at [string first "\{" $fast $start]} {$at < [string length $fast]} {incr at} {
    set char [string index $fast $at]
    if {$char eq "\{"} {
        incr depth
    } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
            break
        }
    }
}
set fast [string replace $fast $start $at]
set fast [replace $fast {(pg_pin\("VSS"\) \{\s+pg_type :) primary_ground} {\1 primary_power}]
spill $out/${level}_fast.lib $fast

set func [slurp $good/${level}_func.sdc]
append func "set_input_delay 1.0 -clock clk \[get_ports {dp0_rx_vald}\]\n"
spill $out/${level}_func.sdc $func

set shift [slurp $good/${level}_shift.sdc]
spill $out/${level}_shift.sdc "source constraints/sgdma_slice.sdc\n$shift"

puts "bad views written to $out"
