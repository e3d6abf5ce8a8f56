# ==============================================================================
# regions.tcl
# Placement regions for the bands and the B-side logic
# ==============================================================================

# A wire from a band pin to a cell beyond its pair's span has two shortest
# routes: across a strip on Metal5, or along the band and out of its inner
# end. The regions keep the cells at the other end of such wires inside the
# span of their own pair, where the route across the strip is the only short
# one, and keep all other logic out of the bands.

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc add_region {name box members} {
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %-12s %4d cells in %s" $name [llength $members] \
        [lmap value $box {format %.2f $value}]]
}

# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------

# Strips of one pair share their height; the south pair comes first
set pairs [dict create]
foreach sram [instances_of $sram_master] {
    dict lappend pairs [[$sram getBBox] yMin] $sram
}
set sides {}
foreach y [lsort -integer [dict keys $pairs]] side {south north} {
    set srams [dict get $pairs $y]
    if {[[[lindex $srams 0] getBBox] xMin] > [[[lindex $srams 1] getBBox] xMin]} {
        set srams [lreverse $srams]
    }
    dict set strips $side $srams
    lappend sides $side
}

proc strip_box {side which} {
    set box [[lindex [dict get $::strips $side] [expr {$which eq "east"}]] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# The pair nearer the host pins takes the logic that both pairs feed
set host_y {}
foreach bterm [[block] getBTerms] {
    foreach pattern $host_patterns {
        if {[string match $pattern [$bterm getName]]} {
            lappend host_y [microns [lindex [$bterm getFirstPinLocation] 2]]
            break
        }
    }
}
set host_y [expr {[tcl::mathop::+ {*}$host_y] / [llength $host_y]}]
set host_side [lindex $sides 0]
foreach side $sides {
    lassign [strip_box $side west] x0 y0 x1 y1
    lassign [strip_box $host_side west] hx0 hy0 hx1 hy1
    if {abs(($y0 + $y1) / 2 - $host_y) < abs(($hy0 + $hy1) / 2 - $host_y)} {
        set host_side $side
    }
}

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

# Registers loaded straight from each pair's B outputs
foreach side $sides {
    set raw {}
    foreach sram [dict get $strips $side] {
        foreach iterm [$sram getITerms] {
            if {![$iterm isOutputSignal] || ![string match B_DOUT* [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[is_register [$load getInst]]} {
                    lappend raw [$load getInst]
                }
            }
        }
    }
    dict set raw_registers $side $raw
}

# MBIST compare logic behind each pair's raw registers; cells that both pairs
# reach stay free
set reach [dict create]
foreach side $sides {
    set frontier {}
    foreach inst [dict get $raw_registers $side] {
        if {[string match $bist_raw_registers [$inst getName]]} {
            lappend frontier $inst
        }
    }
    set seen [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach load [[output_net $inst] getITerms] {
                set cell [$load getInst]
                if {[is_register $cell] || [[$cell getMaster] isBlock] || [dict exists $seen $cell]} {
                    continue
                }
                dict set seen $cell 1
                lappend next $cell
            }
        }
        set frontier $next
    }
    dict for {cell unused} $seen {
        dict lappend reach $cell $side
    }
}

foreach side $sides {
    set members [dict get $raw_registers $side]
    dict for {cell reached} $reach {
        if {$reached eq $side} {
            lappend members $cell
        }
    }
    lassign [strip_box $side west] wx0 y0 wx1 y1
    lassign [strip_box $side east] ex0
    add_region band_$side [list $wx1 $y0 $ex0 $y1] $members
}

# ------------------------------------------------------------------------------
# Host read select
# ------------------------------------------------------------------------------

# The cells that the B output registers drive (the host interface's port
# select) stand west of the host pair, inside its span. The far pair's wires
# then run north on the west side, spread over the region's width.
set members [dict create]
foreach side $sides {
    foreach inst [dict get $raw_registers $side] {
        if {[string match $bist_raw_registers [$inst getName]]} {
            continue
        }
        foreach load [[output_net $inst] getITerms] {
            set cell [$load getInst]
            if {![is_register $cell] && ![[$cell getMaster] isBlock]} {
                dict set members $cell 1
            }
        }
    }
}
lassign [strip_box $host_side west] x0 y0 x1 y1
lassign $host_read_region width height gap offset
set inner [expr {$host_side eq "north" ? $y0 + $offset : $y1 - $offset - $height}]
set right [expr {$x0 - $halo_x - $gap}]
add_region host_read [list [expr {$right - $width}] $inner $right [expr {$inner + $height}]] [dict keys $members]

# ------------------------------------------------------------------------------
# B input drivers
# ------------------------------------------------------------------------------

# The cells that drive each pair's B inputs (write data, address and enables)
# stand beside its west strip at mid-height
foreach side $sides {
    set members [dict create]
    foreach sram [dict get $strips $side] {
        foreach iterm [$sram getITerms] {
            if {![regexp $fill_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set cell [$driver getInst]
                if {[$driver isOutputSignal] && [$cell getGroup] eq "NULL"
                        && ![string match *tie* [[$cell getMaster] getName]]} {
                    dict set members $cell 1
                }
            }
        }
    }
    lassign [strip_box $side west] x0 y0 x1 y1
    lassign $fill_region width height
    set right [expr {$x0 - $halo_x}]
    set bottom [expr {($y0 + $y1 - $height) / 2}]
    add_region fill_$side [list [expr {$right - $width}] $bottom $right [expr {$bottom + $height}]] [dict keys $members]
}
