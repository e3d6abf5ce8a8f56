# ==============================================================================
# check_floorplan.tcl
# Placed slice held to floorplan and scan targets
# ==============================================================================

# Usage, from the project's root:
#   FLOORPLAN_DEF=build/sgdma_slice/5_place.def openroad -no_init -exit scripts/check_floorplan.tcl
# The exit code is 1 when a check fails.

set def_file      $::env(FLOORPLAN_DEF)
set settings_file flow/sgdma_slice/settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    set settings_file $::env(FLOORPLAN_SETTINGS)
}

# ------------------------------------------------------------------------------
# Targets of the specification and the plan
# ------------------------------------------------------------------------------

# Utilization is standard cells after scan insertion, before the clock tree,
# plus SRAMs, over the core area. A plain flip-flop counts as its scan twin, and
# fill, decap, tap and antenna cells and the drivers of clock nets are left out.
# The flow sizes the outline at exactly 50% from the synthesized cells, and
# repair in placement adds a few points (2.4 on the first placed slice), so
# the placed design may lie 3 points either side.
set target_utilization 0.50
set utilization_points 3.0

# Core height over width, within 5%
set target_aspect    2.0
set aspect_tolerance 0.05

set strip_orients   {R90 R270}
set strip_count     4
set top_layer_name  Metal5
set top_supply_name TopMetal1
set host_prefixes  {hw_* hr_* el_* err_* mbist_*}

# Cells that take no part in utilization
set spare_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
if {[info exists ::env(TECH_LEF)]} {
    set tech_lef $::env(TECH_LEF)
}
if {[info exists ::env(CELL_LEFS)]} {
    set cell_lefs $::env(CELL_LEFS)
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file
source $settings_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set passed 0
set failed 0

proc report {check faults summary} {
    if {[llength $faults] == 0} {
        puts "PASS $check: $summary"
        incr ::passed
    } else {
        puts "FAIL $check: $summary"
        foreach fault [lrange $faults 0 9] {
            puts "       $fault"
        }
        if {[llength $faults] > 10} {
            puts "       and [expr {[llength $faults] - 10}] more"
        }
        incr ::failed
    }
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

# ------------------------------------------------------------------------------
# Settings against the targets
# ------------------------------------------------------------------------------

set faults {}
if {abs($utilization - $target_utilization) > 1e-6} {
    lappend faults "utilization is $utilization, the specification's is $target_utilization"
}
if {abs($aspect_ratio - $target_aspect) > 1e-6} {
    lappend faults "aspect_ratio is $aspect_ratio, the plan's is $target_aspect"
}
if {[lsort $macro_orients] ne [lsort $strip_orients]} {
    lappend faults "macro_orients is {$macro_orients}, the plan's vertical strips are {$strip_orients}"
}
if {$top_layer ne $top_layer_name} {
    lappend faults "top_layer is $top_layer, the specification's is $top_layer_name"
}
set highest [lindex [split $signal_layers -] end]
if {[layer_level $highest] < 0 || [layer_level $highest] > [layer_level $top_layer_name]} {
    lappend faults "signal_layers $signal_layers reach above $top_layer_name"
}
foreach prefix $host_prefixes {
    if {$prefix ni $host_patterns} {
        lappend faults "host_patterns leave out $prefix"
    }
}
if {"dp0_*" ni $port0_patterns} {
    lappend faults "port0_patterns leave out dp0_*"
}
if {"dp1_*" ni $port1_patterns} {
    lappend faults "port1_patterns leave out dp1_*"
}
report settings $faults "$settings_file against utilization $target_utilization, aspect $target_aspect, strips {$strip_orients}, top layer $top_layer_name"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Drivers of clock nets belong to the tree
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc scan_twin {master} {
    if {![regexp {^sg13g2_(df\S+)$} [$master getName] -> kind]} {
        return $master
    }
    set twin [[ord::get_db] findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
        return $master
    }
    return $twin
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set name [$master getName]
    if {[$master getType] in $spare_types || [string match -nocase *fill* $name]
            || [string match -nocase *decap* $name] || [drives_clock $inst]} {
        continue
    }
    set master [scan_twin $master]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_width  [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set core_area   [expr {$core_width * $core_height}]

set faults {}
set measured 0.0
if {$core_area <= 0} {
    lappend faults "the layout has no core rows"
} else {
    set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set low  [expr {100.0 * $target_utilization - $utilization_points}]
    set high [expr {100.0 * $target_utilization + $utilization_points}]
    if {$measured < $low || $measured > $high} {
        lappend faults [format "%.1f%% lies outside %.1f%% to %.1f%%" $measured $low $high]
    }
}
report utilization $faults [format "%.1f%% (cells %.0f um2 after scan, SRAMs %.0f um2, core %.0f um2)" \
    $measured $cell_area $macro_area $core_area]

# ------------------------------------------------------------------------------
# Aspect
# ------------------------------------------------------------------------------

set faults {}
set aspect 0.0
if {$core_width > 0} {
    set aspect [expr {$core_height / $core_width}]
    if {abs($aspect / $target_aspect - 1.0) > $aspect_tolerance} {
        lappend faults [format "height over width is %.2f, not %.1f within %.0f%%" \
            $aspect $target_aspect [expr {100 * $aspect_tolerance}]]
    }
}
report aspect $faults [format "core %.1f x %.1f um, %.2f to 1" $core_width $core_height $aspect]

# ------------------------------------------------------------------------------
# SRAM strips: orientation, facing pairs, keep-outs
# ------------------------------------------------------------------------------

# Side of an instance that holds its signal pins, from the pins' centre
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set offsets [dict create \
        west  [expr {$sum_x / $count - [$box xMin]}] \
        east  [expr {[$box xMax] - $sum_x / $count}] \
        south [expr {$sum_y / $count - [$box yMin]}] \
        north [expr {[$box yMax] - $sum_y / $count}]]
    set side west
    dict for {name offset} $offsets {
        if {$offset < [dict get $offsets $side]} {
            set side $name
        }
    }
    return $side
}

set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend strips $inst
    }
}

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set faults {}
if {[llength $strips] != $strip_count} {
    lappend faults "[llength $strips] instances of $sram_master, not $strip_count"
}
set halves [dict create north {} south {}]
foreach strip $strips {
    set name [$strip getName]
    if {[$strip getOrient] ni $strip_orients || [$strip getOrient] ni $macro_orients} {
        lappend faults "$name is turned [$strip getOrient]"
    }
    set box [$strip getBBox]
    if {[$box yMin] >= $middle} {
        dict lappend halves north $strip
    } elseif {[$box yMax] <= $middle} {
        dict lappend halves south $strip
    } else {
        lappend faults "$name straddles the middle of the slice"
    }
}

# Each port's two strips face each other across the buffer band
dict for {half pair} $halves {
    if {[llength $pair] != 2} {
        lappend faults "[llength $pair] strips in the $half half, not 2"
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
    set west_side [pin_side $west]
    set east_side [pin_side $east]
    if {$west_side ne "east" || $east_side ne "west"} {
        lappend faults "$half strips have their pins on the $west_side and $east_side sides, not facing"
    }
    set band [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($band - $band_width) > 0.5} {
        lappend faults [format "%s band is %.2f um wide, not %.2f" $half $band $band_width]
    }
}
report macro_orientation $faults "[llength $strips] strips of $sram_master, {$macro_orients}, pins facing a $band_width um band"

# No standard cell within the keep-out around a strip
set faults {}
set keep_x [expr {round($halo_x * $unit)}]
set keep_y [expr {round($halo_y * $unit)}]
foreach strip $strips {
    set box [$strip getBBox]
    set x0 [expr {[$box xMin] - $keep_x}]
    set y0 [expr {[$box yMin] - $keep_y}]
    set x1 [expr {[$box xMax] + $keep_x}]
    set y1 [expr {[$box yMax] + $keep_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend faults "[$inst getName] lies in the keep-out of [$strip getName]"
        }
    }
}
report macro_keepout $faults "no cell within $halo_x um across or $halo_y um along a strip"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set faults {}
set counts [dict create host 0 port0 0 port1 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$bterm getName]
    if {[matches_any $name $host_patterns]} {
        set group host
    } elseif {[matches_any $name $port0_patterns]} {
        set group port0
    } elseif {[matches_any $name $port1_patterns]} {
        set group port1
    } else {
        lappend faults "$name belongs to no pin group"
        continue
    }
    dict incr counts $group
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend faults "$name is not placed"
        continue
    }
    set box [$bterm getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$group eq "host"} {
        if {[$box xMin] != [$die xMin]} {
            lappend faults "$name is off the west edge"
        }
    } elseif {[$box xMax] != [$die xMax]} {
        lappend faults "$name is off the east edge"
    } elseif {$group eq "port0" && $centre_y < $middle} {
        lappend faults "$name lies in the south half"
    } elseif {$group eq "port1" && $centre_y > $middle} {
        lappend faults "$name lies in the north half"
    }
}
report pin_sides $faults "[dict get $counts host] host pins west, [dict get $counts port0] of port 0 east north, [dict get $counts port1] of port 1 east south"

# ------------------------------------------------------------------------------
# Scan flip-flops and chains
# ------------------------------------------------------------------------------

# Buffers and inverters that a chain or the scan enable may pass through
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Whether a net carries a port's value through buffers and inverter pairs
proc driven_from {net port} {
    set inverted 0
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            return [expr {!$inverted}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return 0
        }
        if {[regexp {^sg13g2_inv} [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [pin_net $driver A]
    }
    return 0
}

set faults {}
set scan_cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $name]} {
        lappend scan_cells $inst
        if {![driven_from [pin_net $inst SCE] scan_en]} {
            lappend faults "[$inst getName] has its scan enable off scan_en"
        }
    } elseif {[regexp {^sg13g2_df} $name]} {
        lappend faults "[$inst getName] is a plain flip-flop ($name)"
    }
}
report scan_flops $faults "[llength $scan_cells] scan flip-flops, each enabled by scan_en"

# Where a chain goes from a net: scan inputs, or the chain's output port,
# through buffers, inverters and lockup latches
proc chain_stops {net scan_out depth} {
    set stops {}
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $scan_out] >= 0} {
        lappend stops port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set through [expr {($pin eq "A" && [is_buffer $inst])
            || ($pin eq "D" && [regexp {^sg13g2_dl[lh]} [[$inst getMaster] getName]])}]
        if {$pin eq "SCD"} {
            lappend stops $inst
        } elseif {$through && $depth < 8 && [output_net $inst] ne "NULL"} {
            lappend stops {*}[chain_stops [output_net $inst] $scan_out [expr {$depth + 1}]]
        }
    }
    return $stops
}

set faults {}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend faults "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at an unconnected pin after [expr {$last eq "" ? "scan_in" : $last}]"
            break
        }
        set stops [chain_stops $net [$scan_out getName] 0]
        if {[llength $stops] != 1} {
            lappend faults "chain $chain has [llength $stops] ways on from net [$net getName]"
            break
        }
        set stop [lindex $stops 0]
        if {$stop eq "port"} {
            if {[string match $first_stages [string map {\\ {}} $last]]} {
                lappend faults "chain $chain ends on the synchronizer stage $last"
            }
            lappend lengths $length
            break
        }
        if {[dict exists $visited [$stop getName]]} {
            lappend faults "chain $chain reaches [$stop getName] a second time"
            break
        }
        dict set visited [$stop getName] $chain
        incr length
        set last [$stop getName]
        set net [pin_net $stop Q]
    }
}
foreach inst $scan_cells {
    if {![dict exists $visited [$inst getName]]} {
        lappend faults "[$inst getName] is on no chain"
    }
}
report scan_chains $faults "$scan_chains chains from scan_in\[i\] to scan_out\[i\], lengths {$lengths}"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set faults {}
set top_level [layer_level $top_layer_name]
set supply_top [layer_level $top_supply_name]
foreach bterm [$block getBTerms] {
    set highest $top_level
    if {[$bterm getSigType] in {POWER GROUND}} {
        set highest $supply_top
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $highest} {
                lappend faults "pin [$bterm getName] is on [$layer getName]"
                break
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
                lappend faults "special wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
report routing_layers $faults "signals and pins up to $top_layer_name, supplies up to $top_supply_name"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
