# ==============================================================================
# pdn.tcl
# Top grid on TopMetal2, joining slices and context SRAMs
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage $::env(IN_DB)
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal2 runs across the whole die, over the slices; TopMetal1 feeds the
# rails of the spine, the channels and the port strip
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_top1 width] \
    -pitch [dict get $strap_top1 pitch] -offset [dict get $strap_top1 offset] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $strap_top2 width] \
    -pitch [dict get $strap_top2 pitch] -offset [dict get $strap_top2 offset] -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The slices bring their supply pins up on TopMetal1, under the TopMetal2 straps
define_pdn_grid -name slices -macro -cells $slice_master -grid_over_boundary -starts_with POWER
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# The context SRAMs stand turned, so their Metal4 supply pins run across and
# the upright TopMetal1 straps cross them
define_pdn_grid -name srams -macro -cells $sram_masters -orient R90 -grid_over_boundary -starts_with POWER
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Each rail enters at six TopMetal2 taps, three on each long edge, at one
# sixth, one half and five sixths of the die height: the strap of the rail
# nearest each height becomes a pin there.
proc nearest_strap {net height edge} {
    set best ""
    set distance inf
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            set reaches [expr {$edge eq "west" ? [$box xMin] == 0 : [$box xMax] == [[[block] getDieArea] xMax]}]
            if {$reaches && abs($middle - $height) < $distance} {
                set distance [expr {abs($middle - $height)}]
                set best $box
            }
        }
    }
    return $best
}

set die [[block] getDieArea]
set taps {}
foreach name {VDD VSS} {
    set net [[block] findNet $name]
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach share {1 3 5} {
        set height [expr {[$die yMin] + $share * [$die dy] / 6}]
        foreach edge {west east} {
            set strap [nearest_strap $net $height $edge]
            if {$strap eq ""} {
                error "no TopMetal2 strap of $name reaches the $edge edge"
            }
            set length [dbu $tap_length]
            if {$edge eq "west"} {
                set x0 [$strap xMin]
                set x1 [expr {$x0 + $length}]
            } else {
                set x1 [$strap xMax]
                set x0 [expr {$x1 - $length}]
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$strap getTechLayer] $x0 [$strap yMin] $x1 [$strap yMax]
            $pin setPlacementStatus FIRM
            lappend taps [list $name $edge [microns [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
        }
    }
}

set file [open $reports/supply_taps.txt w]
puts $file [format "%-6s %-6s %10s" net edge y_um]
foreach tap $taps {
    puts $file [format "%-6s %-6s %10.2f" {*}$tap]
}
close $file

check_grid

write_stage pdn
