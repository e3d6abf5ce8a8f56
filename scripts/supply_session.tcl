# ==============================================================================
# supply_session.tcl
# Workload power and supply sources for grid analysis
# ==============================================================================

source [file join [file dirname [info script]] layout_session.tcl]
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]

set supply_voltage [setting SUPPLY_VOLTAGE]
set power_scale    [setting POWER_SCALE]
set output_dir     [setting OUTPUT_DIR]
file mkdir $output_dir

read_libraries
open_level

# The grid is solved with the technology LEF's sheet and cut resistance
restore_resistance {cut routing}
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# ACTIVITY pairs a name with a dump of the workload window renamed onto this
# level's pins, one for each copy of the level in the design. The timer
# carries the dumped registers and ports through the logic. The level is
# judged at the copy that draws most, and each copy's figure is kept for
# the level above.
proc design_power {} {
    with_output_to_variable text {
        report_power -digits 6
    }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
        error "no total in the power report"
    }
    return $watts
}

proc annotated_share {} {
    with_output_to_variable text {
        report_activity_annotation
    }
    if {![regexp -line {^vcd\s+(\d+)} $text -> dumped]} {
        error "no pin took its activity from the dump"
    }
    if {![regexp -line {^unannotated\s+(\d+)} $text -> left]} {
        set left 0
    }
    return [list $dumped [expr {$dumped + $left}]]
}

# The renaming writes how many of the level's registers it found
proc dumped_registers {dump} {
    set channel [open $dump.summary]
    set text [read $channel]
    close $channel
    if {![regexp -line {^registers\s+(\d+)} $text -> registers]
            || ![regexp -line {^registers_mapped\s+(\d+)} $text -> mapped]} {
        error "$dump.summary gives no register count"
    }
    return "$mapped of $registers"
}

set power_basis "fixed powers"
set own_power   0.0
set copy_powers {}
if {[info exists ::env(SDCS)]} {
    read_parasitics
    read_mode_constraints
    set copies {}
    set chosen ""
    foreach {copy dump} [setting ACTIVITY] {
        read_vcd -scope netlist $dump
        lassign [annotated_share] dumped pins
        set watts [design_power]
        lappend copy_powers $copy $watts
        lappend copies [format "%s %.2f mW" $copy [expr {$watts * 1e3}]]
        if {$watts > $own_power} {
            set own_power $watts
            set chosen $dump
            set power_basis [format "workload dump of %s, %s registers and %d of %d pins annotated" \
                $copy [dumped_registers $dump] $dumped $pins]
        }
    }
    if {[llength $copy_powers] == 0} {
        error "ACTIVITY names no dump"
    }
    if {[llength $copies] > 1} {
        append power_basis ", copies: [join $copies {, }]"

        # The grid takes each cell's power from the activity read last
        read_vcd -scope netlist $chosen
    }
}

# A hardened block's cells are not in this database, so each instance draws
# the power measured for it at the block's own level, spread over its supply
# pins
set block_power 0.0
if {[info exists ::env(BLOCK_POWER)]} {
    foreach {module file} $::env(BLOCK_POWER) {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $module} {
                continue
            }
            set name [$inst getName]
            if {![regexp -line "^copy_power_w\\s+[string map {. \\.} $name]\\s+(\\S+)$" $text -> watts]} {
                error "$file holds no power for $name"
            }
            set_pdnsim_inst_power -inst $name -power $watts
            set block_power [expr {$block_power + $watts}]
        }
    }
}

# Fixed powers by instance, as a file of name and watts a line
if {[info exists ::env(INSTANCE_POWER)]} {
    set channel [open $::env(INSTANCE_POWER)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)\s+(\S+)\s*$} $line -> name watts]} {
            set_pdnsim_inst_power -inst $name -power $watts
            set block_power [expr {$block_power + $watts}]
        }
    }
    close $channel
}

set total_power [expr {$own_power + $block_power}]
set channel [open $output_dir/power.txt w]
puts $channel [format "%-16s %12.6f" own_power_w $own_power]
puts $channel [format "%-16s %12.6f" block_power_w $block_power]
puts $channel [format "%-16s %12.6f" total_power_w $total_power]
foreach {copy watts} $copy_powers {
    puts $channel [format "%-16s %-10s %12.6f" copy_power_w $copy $watts]
}
close $channel

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# SOURCES is either "pins LAYER PITCH", a source every PITCH um along each
# supply pin of the level on LAYER, where the parent's straps land on them,
# or "points FILE SIZE", the taps listed for each rail in a sign-off
# configuration as [layer, x, y].
proc write_sources {net_name file} {
    set kind [lindex [setting SOURCES] 0]
    set volts [expr {$net_name eq "VDD" ? $::supply_voltage : 0.0}]
    set lines {}
    if {$kind eq "pins"} {
        lassign [setting SOURCES] kind layer_name pitch
        set bterm [$::block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            error "no $net_name pin"
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes $box
                }
            }
        }
        foreach box $boxes {
            # A piece of pin inside a longer one of the same strap
            set inside 0
            foreach other $boxes {
                if {$other ne $box && [$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax]
                        && [$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax]
                        && ([$other getDX] > [$box getDX] || [$other getDY] > [$box getDY])} {
                    set inside 1
                }
            }
            if {$inside} {
                continue
            }
            set x0 [microns [$box xMin]]
            set y0 [microns [$box yMin]]
            set x1 [microns [$box xMax]]
            set y1 [microns [$box yMax]]
            set upright [expr {$y1 - $y0 >= $x1 - $x0}]
            set width [expr {$upright ? $x1 - $x0 : $y1 - $y0}]
            set length [expr {$upright ? $y1 - $y0 : $x1 - $x0}]
            set count [expr {max(1, int(floor($length / $pitch)))}]
            set step [expr {$length / $count}]
            for {set i 0} {$i < $count} {incr i} {
                set along [expr {($i + 0.5) * $step}]
                if {$upright} {
                    lappend lines [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}] $width $volts]
                } else {
                    lappend lines [format "%.3f, %.3f, %.3f, %.3f" [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}] $width $volts]
                }
            }
        }
    } elseif {$kind eq "points"} {
        lassign [setting SOURCES] kind configuration size
        set channel [open $configuration]
        set text [read $channel]
        close $channel
        set start [regexp -inline -indices "sources\\.$net_name\\s*=\\s*\\\[" $text]
        if {$start eq ""} {
            error "$configuration lists no sources for $net_name"
        }
        set first [lindex $start 0 1]
        set depth 0
        for {set at $first} {$at < [string length $text]} {incr at} {
            set character [string index $text $at]
            if {$character eq "\["} {
                incr depth
            } elseif {$character eq "\]"} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        set listed [string range $text $first $at]
        foreach {all layer_name x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $listed] {
            lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        }
    } else {
        error "SOURCES is neither pins nor points"
    }
    if {[llength $lines] == 0} {
        error "no sources for $net_name"
    }
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    return [llength $lines]
}

# ------------------------------------------------------------------------------
# Grid solution
# ------------------------------------------------------------------------------

# Each rail is solved at the workload's own power. The grid is linear, so
# currents and drops at 1.25 times the power are scaled afterwards.
proc solve_rail {net_name} {
    set sources $::output_dir/$net_name.vsrc
    set count [write_sources $net_name $sources]
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $::supply_voltage : 0.0}]
    set faults $::output_dir/${net_name}_unconnected.txt
    file delete $faults
    analyze_power_grid -net $net_name -vsrc $sources -error_file $faults -enable_em \
        -em_outfile $::output_dir/${net_name}_current.csv -voltage_file $::output_dir/${net_name}_voltage.csv
    if {[file exists $faults] && [file size $faults] > 0} {
        error "$net_name has shapes that reach no source, listed in $faults"
    }
    return $count
}

proc read_csv {file columns} {
    set channel [open $file]
    gets $channel header
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != $columns} {
            error "$file: unreadable line: $line"
        }
        lappend rows $fields
    }
    close $channel
    if {[llength $rows] == 0} {
        error "$file is empty"
    }
    return $rows
}
