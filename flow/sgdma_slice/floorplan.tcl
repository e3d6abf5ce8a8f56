# ==============================================================================
# floorplan.tcl
# Slice outline, SRAM strips, rows, tracks and pins
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $::env(IN_DB)
link_design sgdma_slice
read_checked_constraints
check_constrained_endpoints

# ------------------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------------------

set cell_area [cell_area_after_scan]
set sram_area [macro_area]
set core_area [expr {($cell_area + $sram_area) / $utilization}]

set site_width 0.48
set row_height 3.78

# The two ports' strips stand one above the other and set the least height
set srams [instances_of $sram_master]
set sram_master_db [[lindex $srams 0] getMaster]
set strip_width  [microns [$sram_master_db getHeight]]
set strip_height [microns [$sram_master_db getWidth]]
set least_height [expr {2 * ($strip_height + 2 * $halo_y)}]

set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {max($aspect_ratio * $core_width, $least_height)}]
set core_width  [expr {$core_area / $core_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The outline was frozen with the RTL, and a later netlist keeps it
if {[info exists frozen_core_size]} {
    lassign $frozen_core_size core_width core_height
}

lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width  [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
make_layout_tracks $top_layer
connect_supplies

set file [open $reports/floorplan.txt w]
puts $file [format "%-28s %12.1f" cell_area_after_scan_um2 $cell_area]
puts $file [format "%-28s %12.1f" sram_area_um2 $sram_area]
puts $file [format "%-28s %12.1f" core_width_um $core_width]
puts $file [format "%-28s %12.1f" core_height_um $core_height]
puts $file [format "%-28s %12.1f" die_width_um $die_width]
puts $file [format "%-28s %12.1f" die_height_um $die_height]
puts $file [format "%-28s %12.3f" utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
close $file

# ------------------------------------------------------------------------------
# SRAM strips
# ------------------------------------------------------------------------------

# Nets of an instance's signal pins, clocks and supplies aside
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# Drive port nearest an SRAM through the logic around it: 0 or 1
proc nearest_port {sram} {
    set frontier [signal_nets $sram]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set votes [dict create 0 0 1 0]
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^dp([01])_} [$bterm getName] -> port]} {
                    dict incr votes $port
                }
            }
            if {[llength [$net getITerms]] > 40} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                lappend next {*}[signal_nets $inst]
            }
        }
        if {[dict get $votes 0] != [dict get $votes 1]} {
            return [expr {[dict get $votes 1] > [dict get $votes 0]}]
        }
        set frontier $next
    }
    error "no drive port found near [$sram getName]"
}

set ports [dict create 0 {} 1 {}]
foreach sram $srams {
    dict lappend ports [nearest_port $sram] $sram
}
foreach port {0 1} {
    if {[llength [dict get $ports $port]] != 2} {
        error "port $port has [llength [dict get $ports $port]] SRAMs, not 2"
    }
}

# Strip column: west strip pins east (R90), band, east strip pins west (R270)
set free_width   [expr {$core_width - 2 * $strip_width - $band_width - 2 * $halo_x}]
set column_x     [expr {$margin_left + $halo_x + $west_share * $free_width}]
set column_x     [expr {round($column_x / $site_width) * $site_width}]
set east_strip_x [expr {$column_x + $strip_width + $band_width}]
set end_gap      [expr {$end_rows * $row_height}]

foreach port {0 1} {
    # Port 0 at the north end, port 1 at the south end, on whole rows
    if {$port == 0} {
        set rows [expr {floor(($core_height - $end_gap - $strip_height) / $row_height)}]
        set y [expr {$margin_bottom + $rows * $row_height}]
    } else {
        set y [expr {$margin_bottom + $end_gap}]
    }
    lassign [dict get $ports $port] west east
    place_macro -macro_name [$west getName] -location [list $column_x $y] -orientation R90 -exact
    place_macro -macro_name [$east getName] -location [list $east_strip_x $y] -orientation R270 -exact
    foreach sram [list $west $east] {
        $sram setPlacementStatus FIRM
        puts "port $port strip [$sram getName] at [$sram getOrient]"
    }
}
check_macros $macro_orients

# ------------------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------------------

# Rows stop short of each strip; the band keeps rows for the registers
# beside the SRAM outputs.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Host pins from the north end of the west edge down, spread over twice
# their least span, so that their wires leave the edge over a longer stretch
set host_pins [ports_matching $host_patterns]
set host_span [expr {$host_spread * [llength $host_pins] * $pin_pitch}]
set host_top  [expr {$die_height - $margin_top - 20}]
set_io_pin_constraint -pin_names $host_pins \
    -region left:[expr {$host_top - $host_span}]-$host_top

set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports_matching $port0_patterns] \
    -region right:[expr {$middle + 10}]-[expr {$die_height - $margin_top - 10}]
set_io_pin_constraint -pin_names [ports_matching $port1_patterns] \
    -region right:[expr {$margin_bottom + 10}]-[expr {$middle - 10}]

place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_pitch

write_stage floorplan
