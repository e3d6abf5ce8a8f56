# ==============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ==============================================================================

# Words: top module, output folder, constraints, file list, black boxes
lassign $argv top out sdc file_list boxes

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The clock gates and the hold cell are barred from inference only. The
# wrappers instantiate sg13g2_slgcp_1, which stays as placed.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_liberty -dont_use $dont_use {*}$env(LIBS_SLOW)

# Without the technology LEF the wire load model of the library counts
read_lef $env(TECH_LEF) {*}$env(CELL_LEFS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers pair by name with the RTL, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel

foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design

# Cells that the RTL instantiates (clock gates, clock multiplexers) stay as written
# Registers (named with a tag such as $_DFF_P_) have no cell yet
set placed_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} {
        continue
    }
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
        lappend placed_cells $cell
    }
}
if {[llength $placed_cells] > 0} {
    set_dont_touch $placed_cells
}

# The constraints source the sign-off command's script for port budgets
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file mkdir $out/reports
synthesize -stages $out/stages

report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_netlist $out/1_synth.v

# ------------------------------------------------------------------------------
# Cell count and area without buffers, ties and macros
# ------------------------------------------------------------------------------

set channel [open $out/reports/synth_cells.txt]
set usage [read $channel]
close $channel

set logic_count 0
set logic_area  0.0
set macro_count 0
set macro_area  0.0
set flop_count  0
foreach line [split $usage "\n"] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> count area cell]} {
        continue
    }
    if {$cell eq "cells"} {
        continue
    }
    if {[string match "RM_*" $cell] || $cell in $boxes} {
        incr macro_count $count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_(buf|tiehi|tielo)_?} $cell]} {
        continue
    } else {
        incr logic_count $count
        set logic_area [expr {$logic_area + $area}]
        if {[regexp {^sg13g2_s?df} $cell]} {
            incr flop_count $count
        }
    }
}

set channel [open $out/reports/synth_area.txt w]
puts $channel [format "%-24s %10s %14s" item count area_um2]
puts $channel [format "%-24s %10d %14.1f" logic_cells $logic_count $logic_area]
puts $channel [format "%-24s %10d %14s" flops $flop_count -]
puts $channel [format "%-24s %10d %14.1f" macros_and_blocks $macro_count $macro_area]
close $channel
puts "synthesis of $top: $logic_count cells, $logic_area um2 without buffers and ties, $flop_count flops"
