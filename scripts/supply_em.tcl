# ==============================================================================
# supply_em.tcl
# Supply current density on every wire and via
# ==============================================================================

source [file join [file dirname [info script]] supply_session.tcl]

set report      [setting REPORT]
set limit_share [setting LIMIT_SHARE]
set tech        [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Limits of the technology LEF
# ------------------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE is in mA per um of width for a routing layer and
# is read as mA per cut for a cut layer
set limits [dict create]
set channel [open [setting TECH_LEF]]
set layer_name ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limits $layer_name $value
    }
}
close $channel

proc limit_of {layer_name} {
    if {![dict exists $::limits $layer_name]} {
        error "the technology LEF gives no DC current limit for $layer_name"
    }
    return [dict get $::limits $layer_name]
}

# Cut layer between two routing layers next to each other
proc cut_between {lower_name upper_name} {
    set lower [$::tech findLayer $lower_name]
    set upper [$::tech findLayer $upper_name]
    if {$lower eq "NULL" || $upper eq "NULL"} {
        return ""
    }
    if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
        set swap $lower
        set lower $upper
        set upper $swap
    }
    set cut [$lower getUpperLayer]
    if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper} {
        return ""
    }
    return [$cut getName]
}

# ------------------------------------------------------------------------------
# Shapes of a rail
# ------------------------------------------------------------------------------

# Wires and the supply pins of macros and blocks by layer, and vias by cut
# layer with their number of cuts, sorted into square bins for look-up
set bin_size [expr {20 * $unit}]

proc add_shape {key x0 y0 x1 y1 cuts} {
    set index [llength $::shapes]
    lappend ::shapes [list $x0 $y0 $x1 $y1 $cuts]
    for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
        for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
            dict lappend ::bins $key,$i,$j $index
        }
    }
}

proc index_rail {net} {
    set ::shapes {}
    set ::bins [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }

            # Via boxes are drawn about the via's origin: place them by the
            # placed via's outline
            set local_x 1e30
            set local_y 1e30
            foreach via_box [$via getBoxes] {
                set local_x [expr {min($local_x, [$via_box xMin])}]
                set local_y [expr {min($local_y, [$via_box yMin])}]
            }
            set dx [expr {[$box xMin] - int($local_x)}]
            set dy [expr {[$box yMin] - int($local_y)}]
            set cuts [dict create]
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                set x0 [expr {[$via_box xMin] + $dx}]
                set y0 [expr {[$via_box yMin] + $dy}]
                set x1 [expr {[$via_box xMax] + $dx}]
                set y1 [expr {[$via_box yMax] + $dy}]
                if {[$layer getType] ne "CUT"} {
                    add_shape [$layer getName] $x0 $y0 $x1 $y1 0
                    continue
                }
                set name [$layer getName]
                if {[dict exists $cuts $name]} {
                    lassign [dict get $cuts $name] count a0 b0 a1 b1
                    dict set cuts $name [list [incr count] [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                        [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
                } else {
                    dict set cuts $name [list 1 $x0 $y0 $x1 $y1]
                }
            }
            dict for {name cut} $cuts {
                lassign $cut count x0 y0 x1 y1
                add_shape $name $x0 $y0 $x1 $y1 $count
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            add_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 0
        }
    }
}

proc inside_block {xa ya xb yb} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {min($xa, $xb) >= [$box xMin] && max($xa, $xb) <= [$box xMax]
                && min($ya, $yb) >= [$box yMin] && max($ya, $yb) <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc candidates {key x y} {
    set bin $key,[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]
    if {![dict exists $::bins $bin]} {
        return {}
    }
    return [dict get $::bins $bin]
}

# Width of the widest shape that holds the whole piece, across the piece
proc wire_width {layer_name xa ya xb yb} {
    set best 0
    foreach index [candidates $layer_name [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]] {
        lassign [lindex $::shapes $index] x0 y0 x1 y1
        if {min($xa, $xb) < $x0 || max($xa, $xb) > $x1 || min($ya, $yb) < $y0 || max($ya, $yb) > $y1} {
            continue
        }
        if {$ya == $yb && $xa != $xb} {
            set width [expr {$y1 - $y0}]
        } elseif {$xa == $xb && $ya != $yb} {
            set width [expr {$x1 - $x0}]
        } else {
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
        }
        set best [expr {max($best, $width)}]
    }
    return $best
}

# The via nearest a node that lies within its cuts, or -1. A small margin
# takes in a node on the edge of the array.
proc via_at {cut_name x y} {
    set best -1
    set distance 1e30
    set margin [expr {$::unit / 2}]
    foreach index [candidates $cut_name $x $y] {
        lassign [lindex $::shapes $index] x0 y0 x1 y1
        if {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin} {
            continue
        }
        set gap [expr {hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
        if {$gap < $distance} {
            set distance $gap
            set best $index
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Density of every piece
# ------------------------------------------------------------------------------

# Worst piece of each layer: pieces, ratio, current, width or cuts,
# density, limit and place
proc record {key layer_name milliamperes size x y} {
    set density [expr {$milliamperes / $size}]
    set limit [expr {$::limit_share * [limit_of $layer_name]}]
    set ratio [expr {$density / $limit}]
    if {![dict exists $::worst $key]} {
        dict set ::worst $key [list 0 -1 0 0 0 0 ""]
    }
    set entry [dict get $::worst $key]
    set count [expr {[lindex $entry 0] + 1}]
    if {$ratio > [lindex $entry 1]} {
        set entry [list $count $ratio $milliamperes $size $density $limit \
            "([format %.2f [microns $x]], [format %.2f [microns $y]])"]
    }
    dict set ::worst $key [lreplace $entry 0 0 $count]
}

set rail_layer [[$tech findRoutingLayer 1] getName]
set first_cut  [[[$tech findRoutingLayer 1] getUpperLayer] getName]

set lines [list \
    [format "Power at the workload: %.2f mW (own cells %.2f mW, blocks %.2f mW), %s" \
        [expr {$total_power * 1e3}] [expr {$own_power * 1e3}] [expr {$block_power * 1e3}] $power_basis] \
    [format "Currents scaled by %.2f against %.2f of the LEF limit" $power_scale $limit_share] \
    "" \
    [format "%-5s %-13s %8s %12s %10s %12s %10s %8s" rail layer pieces current_mA width_cuts density limit ratio]]
set failed 0
set summary {}
foreach net_name {VDD VSS} {
    solve_rail $net_name
    index_rail [$block findNet $net_name]

    set worst [dict create]
    set unmatched {}
    set inside 0
    set via_current [dict create]
    set via_layer [dict create]
    foreach row [read_csv $output_dir/${net_name}_current.csv 7] {
        lassign $row layer_a xa ya layer_b xb yb amperes
        foreach value [list $xa $ya $xb $yb $amperes] {
            if {![string is double -strict $value]} {
                error "${net_name}_current.csv: unreadable line: [join $row ,]"
            }
        }
        set xa [expr {round($xa * $unit)}]
        set ya [expr {round($ya * $unit)}]
        set xb [expr {round($xb * $unit)}]
        set yb [expr {round($yb * $unit)}]
        set milliamperes [expr {abs($amperes) * 1e3 * $power_scale}]

        if {$layer_a eq $layer_b} {
            set size [microns [wire_width $layer_a $xa $ya $xb $yb]]
            if {$size <= 0} {
                lappend unmatched "$layer_a at ([microns $xa], [microns $ya]) to ([microns $xb], [microns $yb]) lies on no shape"
                continue
            }
            record $layer_a $layer_a $milliamperes $size $xa $ya
            continue
        }

        # The solver splits a via array into several pieces, so the pieces
        # of one via are summed before the via is judged
        set cut_name [cut_between $layer_a $layer_b]
        set index -1
        if {$cut_name ne ""} {
            set index [via_at $cut_name $xa $ya]
            if {$index < 0} {
                set index [via_at $cut_name $xb $yb]
            }
        }
        if {$index >= 0} {
            dict set via_layer $index $cut_name
            if {[dict exists $via_current $index]} {
                dict set via_current $index [expr {[dict get $via_current $index] + $milliamperes}]
            } else {
                dict set via_current $index $milliamperes
            }
            continue
        }

        # The solver joins the pins of a block on different layers through
        # the block itself. Such a piece is the block's own, judged at its
        # own level.
        if {[inside_block $xa $ya $xb $yb]} {
            incr inside
            continue
        }
        lappend unmatched "$layer_a to $layer_b at ([microns $xa], [microns $ya]) meets no via"
    }

    # Vias, and the rail beside each first via: the solver joins each cell
    # to the nearest node of its rail, so it lists no piece of rail between
    # cells, and next to a via the rail carries at most what the via does
    dict for {index milliamperes} $via_current {
        lassign [lindex $shapes $index] x0 y0 x1 y1 cuts
        set cut_name [dict get $via_layer $index]
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        record $cut_name $cut_name $milliamperes $cuts $x $y
        if {$cut_name eq $first_cut} {
            set rail [microns [wire_width $rail_layer $x $y $x $y]]
            if {$rail > 0} {
                record "$rail_layer rail" $rail_layer $milliamperes $rail $x $y
            }
        }
    }

    set rail_ratio -1
    set rail_where ""
    set keys {}
    foreach tech_layer [$tech getLayers] {
        lappend keys [$tech_layer getName]
        if {[$tech_layer getName] eq $rail_layer} {
            lappend keys "$rail_layer rail"
        }
    }
    foreach layer_name $keys {
        if {![dict exists $worst $layer_name]} {
            continue
        }
        lassign [dict get $worst $layer_name] count ratio milliamperes size density limit where
        lappend lines [format "%-5s %-13s %8d %12.4f %10.2f %12.4f %10.3f %8.3f" \
            $net_name $layer_name $count $milliamperes $size $density $limit $ratio]
        if {$ratio > $rail_ratio} {
            set rail_ratio $ratio
            set rail_where "$layer_name $where"
        }
    }
    if {$rail_ratio < 0} {
        lappend unmatched "no piece of $net_name carries current"
    }
    foreach fault [lrange $unmatched 0 9] {
        lappend lines "      $fault"
    }
    set verdict PASS
    if {$rail_ratio >= 1.0 || [llength $unmatched] > 0} {
        set verdict FAIL
        set failed 1
    }
    if {$inside > 0} {
        lappend lines "      $inside pieces between pins of a block on different layers, left to the block"
    }
    lappend summary [format "worst %-4s %8.3f  %-36s %6d unmatched  %s" $net_name $rail_ratio $rail_where [llength $unmatched] $verdict]
}

lappend lines "" {*}$summary "" [expr {$failed ? "FAIL" : "PASS"}]
write_report $report $lines

if {$failed} {
    exit 1
}
