# ==============================================================================
# common.tcl
# Libraries, corners and procedures for every layout stage
# ==============================================================================

set level   $::env(LEVEL)
set reports $::env(REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Slow corner first: repair and reports take their setup figures from it. A
# session for one corner alone (the slice's views) reads only that corner.
if {[info exists ::env(CORNER)]} {
    foreach lib $::env(LIBS_CORNER) {
        read_liberty $lib
    }
} else {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/cut_resistance.tcl

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    restore_cut_resistance
}

proc open_stage {database} {
    read_db $database
    read_constraints
}

# Settings of the tool in use for a stage, kept apart from the flow
proc tool_hooks {stage} {
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        source $::env(LAYOUT_HOOKS)
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Instances of a master, found by name pattern on the master
proc instances_of {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Supply pins of cells and SRAMs on the two nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Scan twin of a flip-flop master, or an empty string
proc scan_twin {master} {
    if {![regexp {^sg13g2_(df\S+)$} [$master getName] -> kind]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# Standard-cell area as it will stand after the scan swap, in um2
proc cell_area_after_scan {} {
    set area 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set twin [scan_twin $master]
        if {$twin ne ""} {
            set master $twin
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# Routing tracks at the cell grid: 0.48 um across, 0.42 um up
proc make_layout_tracks {top_layer} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    # The grid's straps on TopMetal1 need its tracks in the slice too
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    if {$top_layer eq "TopMetal2"} {
        make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
    }
}

# Cells that the repairs put inside a placement region join its group when
# they share a net with one of its members or with a macro beside it, such as
# the tie cells of the SRAM pins and the buffers of the members' own nets;
# the legalizer moves the rest out of the region.
proc claim_region_cells {} {
    set reach [dbu 2.0]
    foreach region [[block] getRegions] {
        set group [lindex [$region getGroups] 0]
        set box [lindex [$region getBoundaries] 0]
        set members [dict create]
        foreach inst [$group getInsts] {
            dict set members $inst 1
        }
        foreach inst [[block] getInsts] {
            set macro [$inst getBBox]
            if {[[$inst getMaster] isBlock]
                    && [$macro xMin] <= [$box xMax] + $reach && [$macro xMax] >= [$box xMin] - $reach
                    && [$macro yMin] <= [$box yMax] + $reach && [$macro yMax] >= [$box yMin] - $reach} {
                dict set members $inst 1
            }
        }
        set claimed 0
        foreach inst [[block] getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            set near 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[dict exists $members [$other getInst]]} {
                        set near 1
                    }
                }
            }
            if {$near} {
                $group addInst $inst
                incr claimed
            }
        }
        puts "region [$region getName]: $claimed cells of the repairs joined"
    }
}

# Routed wires at sign-off's RC corners: maximum capacitance at the slow
# corner, minimum at the fast one, nominal at the typical one. Each is
# extracted alone, and the session's two corners read their own.
proc extract_corners {stage} {
    set folder [file join [file dirname $::env(OUT_DB)] parasitics]
    file mkdir $folder
    foreach {corner rules} [list slow $::env(RULES_MAX) typ $::env(RULES_NOMINAL) fast $::env(RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef [file join $folder ${stage}_$corner.spef]
    }
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $folder ${stage}_$corner.spef]
    }
}

# Slack figures of a stage: setup at the slow corner, hold at the fast one
proc report_stage_timing {stage} {
    set wns  [worst_slack -max -corner slow]
    set tns  [total_negative_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set file [open $::reports/${stage}_timing.txt w]
    puts $file [format "%-24s %10.3f" setup_wns_slow_ns $wns]
    puts $file [format "%-24s %10.3f" setup_tns_slow_ns $tns]
    puts $file [format "%-24s %10.3f" hold_wns_fast_ns $hold]
    close $file
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 > $::reports/${stage}_setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::reports/${stage}_hold_paths.txt
    report_failing_paths -format tsv -max_count 200 -file $::reports/${stage}_failing.tsv
    puts [format "%s: setup WNS %.3f ns, TNS %.2f ns (slow), hold WNS %.3f ns (fast)" $stage $wns $tns $hold]
}

proc write_stage {name} {
    write_db $::env(OUT_DB)
    if {[info exists ::env(OUT_DEF)]} {
        write_def $::env(OUT_DEF)
    }
    if {[info exists ::env(OUT_NETLIST)]} {
        write_verilog $::env(OUT_NETLIST)
    }
    puts "stage $name written to $::env(OUT_DB)"
}

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
if {[file exists $::env(FLOW_DIR)/$level/procs.tcl]} {
    source $::env(FLOW_DIR)/$level/procs.tcl
}

# Clock insertion and skew of a stage: latency at the register clock pins of
# each clock, and the largest skew between registers that a path joins
proc report_clock_tree_figures {stage} {
    report_clock_latency -digits 3 > $::reports/${stage}_clock_latency.txt
    report_clock_skew -setup -digits 3 > $::reports/${stage}_clock_skew.txt
    report_clock_skew -hold -digits 3 >> $::reports/${stage}_clock_skew.txt
}
