# ==============================================================================
# procs.tcl
# Top clock trunks and slice-edge antenna diodes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

proc prepare_clock_trees {} {
    create_ndr -name clock_trunk -width *2 -spacing *2
}

# Nets between a clock's root and each slice's clock pin, through the tree's
# buffers
proc trunk_nets {} {
    set nets [dict create]
    foreach slice [instances_of $::slice_master] {
        set iterm [$slice findITerm clk]
        set net [$iterm getNet]
        while {$net ne "NULL" && [$net getBTermCount] == 0} {
            dict set nets [$net getName] $net
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                break
            }
            set net "NULL"
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set net [$input getNet]
                }
            }
        }
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# The trunks run at double width and spacing: they carry the slices' clocks
# over the die's length, where a neighbour's coupling would move each slice's
# arrival by its own amount
proc finish_clock_trees {} {
    set count 0
    foreach net [trunk_nets] {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr count
    }
    puts "clock trunks: $count nets at double width and spacing"
    set file [open $::reports/7_cts_trunks.txt w]
    foreach net [lsort -command compare_net_names [trunk_nets]] {
        puts $file [$net getName]
    }
    close $file
}

proc compare_net_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# ------------------------------------------------------------------------------
# Antenna diodes at the slices' edges
# ------------------------------------------------------------------------------

# The slice's abstract carries no antenna figures, so a net that crosses its
# edge can break the rule in the merged GDS while the router's check passes.
# Each slice input gets a diode beside its pin, and each gate that a slice
# output drives gets one beside its input.
proc prepare_routing {} {
    set master [[ord::get_db] findMaster $::diode_cell]
    set count 0
    foreach slice [instances_of $::slice_master] {
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [iterm_middle $iterm] x y
                add_diode $master $net $x $y [incr count]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lassign [[$load getInst] getLocation] x y
                        add_diode $master $net $x $y [incr count]
                    }
                }
            }
        }
    }
    connect_supplies
    detailed_placement
    puts "slice edges: $count antenna diodes"
}

proc iterm_middle {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_diode {master net x y index} {
    set inst [odb::dbInst_create [block] $master slice_edge_diode_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
