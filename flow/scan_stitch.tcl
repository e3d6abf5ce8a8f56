# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one clock tree each
# ==============================================================================

# Clock ports that reach a clock net, through buffers, inverters, clock gates
# and clock multiplexers
proc clock_roots {net} {
    global clock_root_cache
    if {[info exists clock_root_cache($net)]} {
        return $clock_root_cache($net)
    }
    set clock_root_cache($net) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        lappend roots [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            # Enables and selects are not clocks
            set pin [[$input getMTerm] getName]
            if {$pin in {GATE SCE S S0 S1 TE E}} {
                continue
            }
            lappend roots {*}[clock_roots [$input getNet]]
        }
    }
    set clock_root_cache($net) [lsort -unique $roots]
    return $clock_root_cache($net)
}

# A register clocked on the falling edge sees its tree through an odd number
# of inverters
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set falling 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $falling
        }
        set master [[$driver getMaster] getName]
        if {[string match *_inv_* $master]} {
            set falling [expr {!$falling}]
        }
        set next ""
        foreach pin {A CLK A0} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return $falling
        }
        set net $next
    }
    return $falling
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Serpentine order over bands across the slice's long axis
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A lockup latch behind the last cell that a chain takes from one tree. It is
# open while that cell's clock is low, so the next tree takes each bit half a
# period after it leaves, whatever the skew between the two trees.
proc add_lockup_latch {last chain_net index} {
    if {![info exists ::lockup_latch] || ![info exists ::lockup_tie]} {
        error "a chain changes clock tree at [$last getName], and the level names no lockup latch"
    }
    set block [block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] scan_lockup_$index]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_tie] lockup_tie_$index]
    lassign [$last getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Reset held off
    set high [odb::dbNet_create $block lockup_tie_$index]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high

    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $chain_net
    # Verilog keeps nets and instances in one name space
    set out [odb::dbNet_create $block scan_lockup_${index}_q]
    [$latch findITerm Q] connect $out
    return $out
}

proc stitch_scan_chains {chain_count band first_stages} {
    set block [block]

    # Scan cells by clock tree
    set trees [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] eq "NULL"} {
            continue
        }
        set roots [clock_roots [[$inst findITerm CLK] getNet]]
        dict lappend trees $roots $inst
    }

    # Each tree in serpentine order, falling-edge cells first, so that each
    # cell still holds one bit of the shift. A tree with falling-edge cells
    # leads, so that they lead chain 0; the others follow largest first.
    set keyed {}
    dict for {roots flops} $trees {
        set falling {}
        set rising {}
        foreach inst [serpentine $flops [dbu $band]] {
            if {[falling_edge $inst]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        lappend keyed [list [expr {[llength $falling] == 0}] [expr {-[llength $flops]}] $roots $falling $rising]
    }
    set sequence {}
    set tree_of [dict create]
    set falls [dict create]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign [lrange $item 2 end] roots falling rising
        foreach inst $falling {
            lappend sequence $inst
            dict set tree_of $inst $roots
            dict set falls $inst 1
        }
        foreach inst $rising {
            lappend sequence $inst
            dict set tree_of $inst $roots
            dict set falls $inst 0
        }
    }

    # Chains of equal length, cut from one sequence over every tree
    set length [expr {int(ceil(double([llength $sequence]) / $chain_count))}]
    set latches 0
    set report {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set cells [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {[llength $cells] == 0} {
            error "no scan cells left for chain $chain"
        }

        # Parts of the chain on one tree each
        set parts {}
        set part {}
        foreach inst $cells {
            if {[llength $part] > 0 && [dict get $tree_of $inst] ne [dict get $tree_of [lindex $part end]]} {
                lappend parts $part
                set part {}
            }
            lappend part $inst
        }
        lappend parts $part

        # A falling-edge cell behind a lockup latch would take the bit in
        # the same half period as the latch passes it
        foreach part [lrange $parts 1 end] {
            foreach inst $part {
                if {[dict get $falls $inst]} {
                    error "falling-edge cell [$inst getName] follows a change of tree in chain $chain"
                }
            }
        }

        # Neither a chain nor the part ahead of a lockup latch may end on a
        # synchronizer's first stage: the last cell that is none moves to the
        # end
        set ordered {}
        foreach part $parts {
            for {set last [expr {[llength $part] - 1}]} {$last >= 0} {incr last -1} {
                if {![string match $first_stages [string map {\\ {}} [[lindex $part $last] getName]]]} {
                    break
                }
            }
            if {$last < 0} {
                error "a part of chain $chain holds only first stages of synchronizers"
            }
            set moved [lindex $part $last]
            if {[dict get $falls $moved] && $last < [llength $part] - 1} {
                error "falling-edge cell [$moved getName] cannot end its part of chain $chain"
            }
            lappend ordered [concat [lreplace $part $last $last] [list $moved]]
        }
        set parts $ordered

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "no scan port for chain $chain"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set clocks {}
        foreach part $parts {
            if {[llength $clocks] > 0} {
                set net [add_lockup_latch $inst $net $latches]
                incr latches
            }
            foreach inst $part {
                [$inst findITerm SCD] connect $net
                set net [net_of [$inst findITerm Q]]
            }
            lappend clocks [join [dict get $tree_of $inst] ,]
        }

        # The output leaves its tie for the last cell. Synthesis may have
        # shared the tied net with other loads: those keep it, under a
        # name of its own, since a net named as the port would join the
        # port again when the DEF is read.
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            set ties {}
            set loads 0
            foreach iterm [$old getITerms] {
                if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                } elseif {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$old getBTerms]] == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old
            } elseif {[$old getName] eq [$scan_out getName]} {
                $old rename "scan_out_logic_$chain"
            }
        }
        $scan_out connect $net
        lappend report [list $chain $clocks [llength $cells] [expr {[llength $parts] - 1}] \
            [[lindex $parts 0 0] getName] [$inst getName]]
    }

    set file [open $::reports/scan_chains.txt w]
    puts $file [format "%-6s %-24s %8s %8s  %s" chain clocks cells latches "first / last"]
    foreach line $report {
        lassign $line index clocks cells lockups first last
        puts $file [format "%-6d %-24s %8d %8d  %s / %s" $index [join $clocks " > "] $cells $lockups $first $last]
    }
    close $file
    puts "scan: $chain_count chains stitched over [dict size $trees] clock trees, $latches lockup latches"
}
