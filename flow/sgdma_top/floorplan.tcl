# ==============================================================================
# floorplan.tcl
# Top column: spine, stacked slices, context SRAMs and pins
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $::env(IN_DB)
link_design sgdma_top
read_checked_constraints
check_constrained_endpoints

# ------------------------------------------------------------------------------
# Outline from the slice's abstract
# ------------------------------------------------------------------------------

set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
    error "[llength $slices] slices, not 4"
}
set slice_db     [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_db getWidth]]
set slice_height [microns [$slice_db getHeight]]

set site_width 0.48
set row_height 3.78
lassign $core_margin margin_bottom margin_top margin_left margin_right

# Slices on whole rows, the channels between them included
set pitch       [expr {ceil(($slice_height + $channel_height) / $row_height) * $row_height}]
set core_height [expr {3 * $pitch + ceil($slice_height / $row_height) * $row_height}]
set core_width  [expr {$spine_width + $slice_width + $port_strip}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set die_width   [expr {$core_width + $margin_left + $margin_right}]
set die_height  [expr {$core_height + $margin_bottom + $margin_top}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
make_layout_tracks $top_layer
connect_supplies

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# Slice k serves drive ports 2k and 2k+1, which its port 0 pins show
proc slice_index {inst} {
    set net [[$inst findITerm dp0_rx_valid] getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^dp(\d)_rx_valid$} [$bterm getName] -> port]} {
            return [expr {$port / 2}]
        }
    }
    error "[$inst getName] reaches no drive port"
}

# Slices 0 and 1 south of the centre, upright, slices 2 and 3 north of it,
# mirrored, so that every slice's host end faces the spine's centre
set slice_x [expr {round(($margin_left + $spine_width) / $site_width) * $site_width}]
set slice_places [dict create]
foreach inst $slices {
    set index [slice_index $inst]
    set y [expr {$margin_bottom + $index * $pitch}]
    set orient [expr {$index < 2 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $slice_x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set slice_places $index [list $y $orient]
    puts "slice $index [$inst getName] at $y, $orient"
}

# ------------------------------------------------------------------------------
# Context SRAMs
# ------------------------------------------------------------------------------

# Ports of the level whose names match one of the patterns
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

# AXI and register pins take the middle of the west edge
set middle    [expr {$die_height / 2}]
set host_pins [ports_matching $host_patterns]
set host_span [expr {1.25 * [llength $host_pins] * $pin_pitch}]
set host_low  [expr {$middle - $host_span / 2}]
set host_high [expr {$middle + $host_span / 2}]

# The SRAMs stand turned (pins east) on the west edge, north and south of
# the AXI pins, largest first, each on the side with the shorter stack and
# on the south side when level. In the middle of the spine they would wall
# off its vertical layers for 2 mm at the centre, where the logic is densest.
set srams {}
foreach master $sram_masters {
    lappend srams {*}[instances_of $master]
}
set srams [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}}} $srams]
set south $host_low
set north $host_high
set sram_x [expr {$margin_left}]
foreach sram $srams {
    set length [microns [[$sram getMaster] getWidth]]
    if {$host_low - $south <= $north - $host_high + $sram_gap} {
        set south [expr {$south - $sram_gap - $length}]
        set y $south
    } else {
        set y [expr {$north + $sram_gap}]
        set north [expr {$y + $length}]
    }
    set y_row [expr {$margin_bottom + round(($y - $margin_bottom) / $row_height) * $row_height}]
    place_macro -macro_name [$sram getName] -location [list $sram_x $y_row] -orientation R90 -exact
    $sram setPlacementStatus FIRM
    puts "SRAM [$sram getName] at $sram_x $y_row, R90"
}
check_macros $macro_orients

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set_routing_layers -signal $signal_layers

set file [open $reports/floorplan.txt w]
puts $file [format "%-28s %12.1f" slice_width_um $slice_width]
puts $file [format "%-28s %12.1f" slice_height_um $slice_height]
puts $file [format "%-28s %12.1f" channel_um [expr {$pitch - $slice_height}]]
puts $file [format "%-28s %12.1f" die_width_um $die_width]
puts $file [format "%-28s %12.1f" die_height_um $die_height]
puts $file [format "%-28s %12.1f" cell_area_after_scan_um2 [cell_area_after_scan]]
puts $file [format "%-28s %12.1f" macro_area_um2 [macro_area]]
close $file

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# AXI, register port, clocks and resets at the middle of the west edge
set_io_pin_constraint -pin_names $host_pins -region left:$host_low-$host_high

# Drive ports on the east edge in front of their slice's port. Upright, a
# slice has port 0 in its north half; mirrored, in its south half.
dict for {index place} $slice_places {
    lassign $place y orient
    foreach port {0 1} {
        set north [expr {($port == 0) == ($orient eq "R0")}]
        set low  [expr {$y + ($north ? $slice_height / 2 : 0) + 10}]
        set high [expr {$y + ($north ? $slice_height : $slice_height / 2) - 10}]
        set_io_pin_constraint -pin_names [ports_matching [list dp[expr {2 * $index + $port}]_*]] \
            -region right:$low-$high
    }
}

# Test pins on the south edge, under the spine
set_io_pin_constraint -pin_names [ports_matching $test_patterns] \
    -region bottom:[expr {$margin_left + 10}]-[expr {$margin_left + $spine_width - 10}]

place_pins -hor_layers $pin_layer -ver_layers $pin_layer_south -min_distance $pin_pitch

write_stage floorplan
