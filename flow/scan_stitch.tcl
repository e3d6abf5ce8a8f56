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
    if {[dict size $trees] > $chain_count} {
        error "[dict size $trees] clock trees for $chain_count chains: lockup latches needed"
    }

    # Chains shared out by the size of each tree, at least one each
    set total 0
    dict for {roots flops} $trees {
        incr total [llength $flops]
    }
    set sizes {}
    dict for {roots flops} $trees {
        lappend sizes [list [llength $flops] $roots]
    }
    set shares [dict create]
    set left $chain_count
    set trees_left [llength $sizes]
    foreach item [lsort -integer -index 0 $sizes] {
        lassign $item size roots
        incr trees_left -1
        set share [expr {max(1, round($chain_count * double($size) / $total))}]
        set share [expr {min($share, $left - $trees_left)}]
        if {$trees_left == 0} {
            set share $left
        }
        dict set shares $roots $share
        incr left -$share
    }

    set chain 0
    set report {}
    dict for {roots flops} $trees {
        set ordered [serpentine $flops [dbu $band]]
        set share [dict get $shares $roots]
        set length [expr {int(ceil(double([llength $ordered]) / $share))}]
        for {set part 0} {$part < $share} {incr part} {
            set cells [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

            # Falling-edge cells lead their chain, so that each cell still
            # holds one bit of the shift
            set falling {}
            set rising {}
            foreach inst $cells {
                if {[falling_edge $inst]} {
                    lappend falling $inst
                } else {
                    lappend rising $inst
                }
            }
            set cells [concat $falling $rising]

            # A chain must not end on a synchronizer's first stage: the last
            # cell that is none moves to the end
            for {set last [expr {[llength $cells] - 1}]} {$last >= 0} {incr last -1} {
                if {![string match $first_stages [string map {\\ {}} [[lindex $cells $last] getName]]]} {
                    break
                }
            }
            if {$last < 0} {
                error "chain $chain holds only first stages of synchronizers"
            }
            set cells [concat [lreplace $cells $last $last] [list [lindex $cells $last]]]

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
            foreach inst $cells {
                [$inst findITerm SCD] connect $net
                set net [net_of [$inst findITerm Q]]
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
            lappend report [list $chain $roots [llength $cells] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
            incr chain
        }
    }

    set file [open $::reports/scan_chains.txt w]
    puts $file [format "%-6s %-20s %8s  %s" chain clocks cells "first / last"]
    foreach line $report {
        lassign $line index roots cells first last
        puts $file [format "%-6d %-20s %8d  %s / %s" $index [join $roots ,] $cells $first $last]
    }
    close $file
    puts "scan: $chain chains stitched over [dict size $trees] clock trees"
}
