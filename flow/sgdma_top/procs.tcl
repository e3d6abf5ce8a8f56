# ==============================================================================
# procs.tcl
# Top clock trunks, slice clock balance and edge diodes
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
proc assign_trunk_rule {} {
    foreach net [trunk_nets] {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

proc finish_clock_trees {} {
    assign_trunk_rule
    balance_slice_clocks
    assign_trunk_rule
    set nets [lsort -command compare_net_names [trunk_nets]]
    puts "clock trunks: [llength $nets] nets at double width and spacing"
    set file [open $::reports/7_cts_trunks.txt w]
    foreach net $nets {
        puts $file [$net getName]
    }
    close $file
}

proc compare_net_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# ------------------------------------------------------------------------------
# Balance of the slices against the top's own registers
# ------------------------------------------------------------------------------

# The tree builder matches the top's registers to each slice view's latest
# register, and placement estimates read the register tree 0.14 to 0.20 ns
# short against the trunks. The top's registers so came out 0.18 to 0.40 ns
# late, by an amount that moved with every new view. The balance is taken
# on global-route estimates, which foretold the routed difference to 0.02
# ns, between the middles of the arrival ranges, and the earlier side gets
# buffers at its branch roots.
proc balance_slice_clocks {} {
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations 50
    estimate_parasitics -global_routing

    set insertion [view_insertion]
    set slices [instances_of $::slice_master]
    set own_before [own_register_middle]
    set target $own_before
    foreach slice $slices {
        set middle [slice_register_middle [$slice getName] $insertion]
        dict set before [$slice getName] $middle
        set target [expr {max($target, $middle)}]
    }

    # Own registers early for some slice: one buffer ahead of each branch
    # that leaves a slice trunk, and the slices then follow them
    set own_buffers [pad_branches [own_branch_roots] own_register_middle $target clock_balance_own]
    set target [own_register_middle]

    foreach slice $slices {
        set name [$slice getName]
        set loads [list [$slice findITerm clk]]
        dict set buffers $name [pad_branches [list $loads] [list slice_register_middle $name $insertion] \
            $target clock_balance_[string map {u_ ""} $name]]
    }

    set file [open $::reports/7_cts_balance.txt w]
    set lines [list [format "%-12s %10s %10s %8s" branch before_ns after_ns buffers]]
    lappend lines [format "%-12s %10.3f %10.3f %8d" own $own_before [own_register_middle] $own_buffers]
    foreach slice $slices {
        set name [$slice getName]
        lappend lines [format "%-12s %10.3f %10.3f %8d" $name [dict get $before $name] \
            [slice_register_middle $name $insertion] [dict get $buffers $name]]
    }
    puts $file [join $lines "\n"]
    close $file
    puts "clock balance, middle of register arrivals at the slow corner:\n[join $lines "\n"]"
}

# Buffers go in ahead of each group of load pins, a round at a time, until
# the figure that measure returns stops short of the target by less than
# half of the last round's gain
proc pad_branches {groups measure target name} {
    set gap [expr {$target - [{*}$measure]}]
    set gain $::balance_tolerance
    set count 0
    while {[llength $groups] > 0 && $gap > max($::balance_tolerance, $gain / 2)} {
        global_route -start_incremental
        foreach loads $groups {
            lassign [[[iterm_driver [lindex $loads 0]] getInst] getLocation] x y
            set pins [lmap iterm $loads {iterm_name $iterm}]
            set buffer [insert_buffer -buffer_cell $::clock_pad_buffer -load_pins $pins \
                -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
            set_dont_touch [get_full_name $buffer]
            incr count
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        set last $gap
        set gap [expr {$target - [{*}$measure]}]
        set gain [expr {$last - $gap}]
        if {$gain <= 0} {
            error "clock balance: $name gains nothing from a buffer"
        }
    }
    return $count
}

# Rising insertion of the slice's slow view against clock pin slew: index,
# earliest and latest register
proc view_insertion {} {
    set file [lsearch -inline -glob $::env(LIBS_SLOW) */${::slice_master}_slow.lib]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set tables {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)" \
                $text -> template values]} {
            error "$file has no ${kind}_clock_tree_path"
        }
        set start [string first "lu_table_template($template)" $text]
        regexp -start $start {index_1\("([^"]+)"\)} $text -> index
        lappend tables [split $values ,]
    }
    return [concat [list [split $index ,]] $tables]
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 1} {$i < $last && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc slice_register_middle {slice insertion} {
    lassign $insertion index earliest latest
    set pin [get_pins $slice/clk]
    set slew [get_property $pin slew_max_rise]
    set inside [expr {([interpolate $index $earliest $slew] + [interpolate $index $latest $slew]) / 2}]
    return [expr {[get_property $pin arrival_max_rise] + $::slice_view_derate * $inside}]
}

proc own_register_middle {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $::core_tree_clock] -edge_triggered -clock_pins] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# Loads that leave the slices' trunks below the core tree's root, grouped by
# net: the roots of the top's own branches
proc own_branch_roots {} {
    set trunk [dict create]
    foreach slice [instances_of $::slice_master] {
        set iterm [$slice findITerm clk]
        while {1} {
            set driver [iterm_driver $iterm]
            if {$driver eq "" || [llength [signal_inputs [$driver getInst]]] != 1} {
                break
            }
            dict set trunk [[$iterm getNet] getName] [$iterm getNet]
            set iterm [lindex [signal_inputs [$driver getInst]] 0]
        }
        dict set trunk [[$iterm getNet] getName] [$iterm getNet]
    }
    set groups {}
    foreach net [dict values $trunk] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set output [inst_output [$iterm getInst]]
            if {$output ne "" && [$output getNet] ne "NULL" && [dict exists $trunk [[$output getNet] getName]]} {
                continue
            }
            lappend loads $iterm
        }
        if {[llength $loads] > 0} {
            lappend groups $loads
        }
    }
    return $groups
}

proc iterm_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc inst_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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
