# ==============================================================================
# netlist_bench.tcl
# Netlist harness, chain trace and control outputs
# ==============================================================================
#
# tclsh netlist_bench.tcl TOP OUT_DIR CONTROL_LIST CELL_MODELS NETLIST...
#
# CELL_MODELS is a list of Verilog files that declare the cells and macros.
# Exits 1 on a traced chain fault, after the bench files are written, and 2
# on a netlist that cannot be read.

lassign $argv top out_dir control_list cell_models
set netlists [lrange $argv 4 end]

proc fatal {message} {
    puts "FAIL netlist: $message"
    exit 2
}

if {$top eq "" || [llength $netlists] == 0} {
    fatal "usage: TOP OUT_DIR CONTROL_LIST CELL_MODELS NETLIST..."
}

# ------------------------------------------------------------------------------
# Reading Verilog
# ------------------------------------------------------------------------------

proc read_text {path} {
    if {![file readable $path]} {
        fatal "cannot read $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    return $text
}

# Name and body of each module (a regular expression over a whole netlist is
# far too slow in Tcl)
proc split_modules {text} {
    set found {}
    set position 0
    while {[regexp -indices -start $position {\mmodule\s+(\S+)\s*\(} $text match name_range]} {
        set header_end [string first ";" $text [lindex $match 1]]
        set end [string first "endmodule" $text $header_end]
        if {$header_end < 0 || $end < 0} {
            fatal "module without end"
        }
        lappend found [string range $text {*}$name_range] [string range $text [expr {$header_end + 1}] [expr {$end - 1}]]
        set position [expr {$end + 9}]
    }
    return $found
}

# Bits of a signal expression: a name, a bit, a part select, a constant or a
# concatenation, most significant bit first. Escaped names are scalars.
proc expression_bits {expression widths} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend bits {*}[expression_bits $part $widths]
        }
        return $bits
    }
    if {$expression eq ""} {
        return {}
    }
    if {[string index $expression 0] eq "\\"} {
        return [list $expression]
    }
    if {[regexp {^(\d*)'[bB]([01xzXZ_]+)$} $expression -> size value]} {
        set value [string map {_ {}} $value]
        return [lmap bit [split $value {}] {string cat "1'b" $bit}]
    }
    if {[regexp {^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$} $expression -> name high low]} {
        set step [expr {$high >= $low ? -1 : 1}]
        set bits {}
        for {set index $high} {1} {incr index $step} {
            lappend bits "$name\[$index\]"
            if {$index == $low} {
                break
            }
        }
        return $bits
    }
    if {[regexp {^[A-Za-z_][\w$]*\[\d+\]$} $expression]} {
        return [list $expression]
    }
    if {[dict exists $widths $expression]} {
        lassign [dict get $widths $expression] high low
        return [expression_bits "$expression\[$high:$low\]" {}]
    }
    return [list $expression]
}

# Modules of a file: ports in order with direction and range, bus widths,
# instances with their pin connections, and assignments
proc parse_modules {path} {
    global modules
    set text [read_text $path]
    foreach {name body} [split_modules $text] {
        set ports {}
        set widths {}
        set instances {}
        set assigns {}
        foreach statement [split $body ";"] {
            set statement [string trim [regsub -all {\s+} $statement " "]]
            if {$statement eq ""} {
                continue
            }
            if {[regexp {^(input|output|inout|wire|reg|tri)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names]} {
                foreach signal [split $names ,] {
                    set signal [string trim $signal]
                    if {$signal eq ""} {
                        continue
                    }
                    if {$high ne ""} {
                        dict set widths $signal [list $high $low]
                    }
                    if {$kind in {input output inout}} {
                        dict set ports $signal [list $kind $high $low]
                    }
                }
                continue
            }
            if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
                lappend assigns $left $right
                continue
            }
            if {[regexp {^(supply0|supply1|parameter|localparam|specify|endspecify|primitive|table|`)} $statement]} {
                continue
            }
            if {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell instance pins]} {
                set connections {}
                foreach {pin_match pin net} [regexp -all -inline {\.([\w$]+)\s*\(\s*((?:\{[^\}]*\})|[^()]*)\)} $pins] {
                    dict set connections $pin [string trim $net]
                }
                lappend instances [list $instance $cell $connections]
            }
        }
        if {[dict exists $modules $name] && [llength [dict get $modules $name instances]] > [llength $instances]} {
            continue
        }
        dict set modules $name [dict create ports $ports widths $widths instances $instances assigns $assigns file $path]
    }
}

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

# Direction of each cell pin, from the cell models
set cell_pins [dict create]
foreach path $cell_models {
    set text [read_text $path]
    foreach {name body} [split_modules $text] {
        foreach {declaration kind range names} [regexp -all -inline {(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]*);} $body] {
            foreach pin [split $names ,] {
                dict set cell_pins $name [string trim $pin] $kind
            }
        }
    }
}

proc cell_kind {cell} {
    global cell_pins
    if {![dict exists $cell_pins $cell]} {
        return unknown
    }
    set pins [dict keys [dict get $cell_pins $cell]]
    if {"SCD" in $pins && "CLK" in $pins} {
        return scan
    }
    if {"GCLK" in $pins} {
        return clock_gate
    }
    if {"CLK" in $pins} {
        return flop
    }
    if {"GATE" in $pins || "GATE_N" in $pins} {
        return latch
    }
    if {[regexp {_(buf|dlygate\w*|inv)_\d+$} $cell -> kind]} {
        return [expr {$kind eq "inv" ? "inverter" : "buffer"}]
    }
    return logic
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

set modules [dict create]
foreach path $netlists {
    parse_modules $path
}
if {![dict exists $modules $top]} {
    fatal "no module $top in $netlists"
}

# Direction of a pin on a cell or on a module of the netlists
proc pin_direction {cell pin} {
    global cell_pins modules
    if {[dict exists $cell_pins $cell $pin]} {
        return [dict get $cell_pins $cell $pin]
    }
    if {[dict exists $modules $cell ports $pin]} {
        return [lindex [dict get $modules $cell ports $pin] 0]
    }
    return unknown
}

# Driver of every net bit in a module, from instance outputs and assignments,
# and the pin connections of each instance
proc index_module {name} {
    global modules drivers_of connections_of
    if {[info exists drivers_of($name)]} {
        return
    }
    set module [dict get $modules $name]
    set widths [dict get $module widths]
    set drivers [dict create]
    set by_instance [dict create]
    foreach instance [dict get $module instances] {
        lassign $instance instance_name cell connections
        dict set by_instance $instance_name $connections
        dict for {pin net} $connections {
            if {[pin_direction $cell $pin] ne "output"} {
                continue
            }
            set bits [expression_bits $net $widths]
            set count [llength $bits]
            for {set index 0} {$index < $count} {incr index} {
                dict set drivers [lindex $bits $index] [list $instance_name $cell $pin [expr {$count - 1 - $index}]]
            }
        }
    }
    foreach {left right} [dict get $module assigns] {
        foreach left_bit [expression_bits $left $widths] right_bit [expression_bits $right $widths] {
            dict set drivers $left_bit [list assign $right_bit]
        }
    }
    set drivers_of($name) $drivers
    set connections_of($name) $by_instance
}

proc instance_pin_bit {module instance_name pin bit} {
    global modules connections_of
    set connections [dict get $connections_of($module) $instance_name]
    if {![dict exists $connections $pin]} {
        return ""
    }
    set bits [expression_bits [dict get $connections $pin] [dict get $modules $module widths]]
    return [lindex $bits end-$bit]
}

# Scan cells of a module, with those of its submodules
proc scan_cell_count {name} {
    global modules scan_counts
    if {[info exists scan_counts($name)]} {
        return $scan_counts($name)
    }
    set count 0
    foreach instance [dict get $modules $name instances] {
        set cell [lindex $instance 1]
        if {[dict exists $modules $cell]} {
            incr count [scan_cell_count $cell]
        } elseif {[cell_kind $cell] eq "scan"} {
            incr count
        }
    }
    set scan_counts($name) $count
    return $count
}

# Flops without a scan input, and cells without a model, in a module and its
# submodules
proc plain_flops {name prefix} {
    global modules
    set found {}
    foreach instance [dict get $modules $name instances] {
        lassign $instance instance_name cell
        if {[dict exists $modules $cell]} {
            lappend found {*}[plain_flops $cell "$prefix$instance_name/"]
        } elseif {[cell_kind $cell] eq "flop"} {
            lappend found "$prefix$instance_name ($cell) has no scan input"
        } elseif {[cell_kind $cell] eq "unknown"} {
            lappend found "$prefix$instance_name ($cell) has no cell model"
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Walks back from scan_out[chain] to a scan input. Returns the scan input
# index (or -1), the count of scan cells, the inversions and a fault.
proc trace_chain {name chain} {
    global modules chain_cache drivers_of
    if {[info exists chain_cache($name,$chain)]} {
        return $chain_cache($name,$chain)
    }
    index_module $name
    set drivers $drivers_of($name)
    set net "scan_out\[$chain\]"
    set length 0
    set inverted 0
    set seen [dict create]
    set result ""
    while {$result eq ""} {
        if {[regexp {^scan_in\[(\d+)\]$} $net -> start]} {
            set result [list $start $length $inverted ""]
            break
        }
        if {![dict exists $drivers $net]} {
            set result [list -1 $length $inverted "net $net has no driver after $length cells"]
            break
        }
        set driver [dict get $drivers $net]
        if {[lindex $driver 0] eq "assign"} {
            set net [lindex $driver 1]
            continue
        }
        lassign $driver instance cell pin bit
        if {[dict exists $seen $instance]} {
            set result [list -1 $length $inverted "loop through $instance"]
            break
        }
        dict set seen $instance 1
        if {[dict exists $modules $cell]} {
            if {![regexp {^scan_out$} $pin]} {
                set result [list -1 $length $inverted "chain enters $instance at $pin"]
                break
            }
            lassign [trace_chain $cell $bit] start inner_length inner_inverted fault
            if {$fault ne ""} {
                set result [list -1 $length $inverted "$instance chain $bit: $fault"]
                break
            }
            incr length $inner_length
            set inverted [expr {$inverted ^ $inner_inverted}]
            set net [instance_pin_bit $name $instance scan_in $start]
            continue
        }
        switch [cell_kind $cell] {
            scan {
                incr length
                if {$pin eq "Q_N"} {
                    set inverted [expr {!$inverted}]
                }
                set input SCD
            }
            latch - buffer {
                set input [expr {[cell_kind $cell] eq "latch" ? "D" : "A"}]
            }
            inverter {
                set inverted [expr {!$inverted}]
                set input A
            }
            default {
                set result [list -1 $length $inverted "net $net is driven by $instance ($cell) after $length cells"]
                break
            }
        }
        set net [instance_pin_bit $name $instance $input 0]
        if {$net eq ""} {
            set result [list -1 $length $inverted "$instance ($cell) has no $input after $length cells"]
        }
    }
    set chain_cache($name,$chain) $result
    return $result
}

# ------------------------------------------------------------------------------
# Ports of the level
# ------------------------------------------------------------------------------

set ports [dict get $modules $top ports]
if {![dict exists $ports scan_in] || ![dict exists $ports scan_out]} {
    fatal "$top has no scan_in or scan_out"
}
lassign [dict get $ports scan_out] kind high low
set chain_count [expr {abs($high - $low) + 1}]

# Control outputs: patterns, one a line
set patterns {}
set handle [open $control_list r]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend patterns $line
    }
}
close $handle

set controls {}
set others {}
set faults 0
dict for {port info} $ports {
    lassign $info kind high low
    if {$kind ne "output"} {
        continue
    }
    set matched 0
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            set matched 1
        }
    }
    if {$matched && $high ne ""} {
        puts "FAIL control: $port matches a control pattern but is a bus"
        set faults 1
    } elseif {$matched} {
        lappend controls $port
    } else {
        lappend others $port
    }
}

# Roles of the clock, reset and test ports
set roles {
    clk       core_clock
    reg_clk   register_clock
    tck       test_clock
    rst_n     core_reset_n
    reg_rst_n register_reset_n
    trst_n    test_reset_n
    test_mode test_mode
    scan_en   scan_en
    scan_in   scan_in
}

# ------------------------------------------------------------------------------
# Harness and facts for the benches
# ------------------------------------------------------------------------------

file mkdir $out_dir
set handle [open $out_dir/netlist_harness.sv w]
puts $handle "// Written by netlist_bench.tcl for $top"
puts $handle "module netlist_harness ("
puts $handle "    input  logic core_clock,"
puts $handle "    input  logic register_clock,"
puts $handle "    input  logic test_clock,"
puts $handle "    input  logic core_reset_n,"
puts $handle "    input  logic register_reset_n,"
puts $handle "    input  logic test_reset_n,"
puts $handle "    input  logic test_mode,"
puts $handle "    input  logic scan_en,"
puts $handle "    input  logic \[[expr {$chain_count - 1}]:0\] scan_in,"
puts $handle "    output wire  \[[expr {$chain_count - 1}]:0\] scan_out,"
puts $handle "    output wire  \[[expr {max(1, [llength $controls]) - 1}]:0\] controls"
puts $handle ");"
set connections {}
dict for {port info} $ports {
    lassign $info kind high low
    if {[dict exists $roles $port]} {
        lappend connections "        .$port ([dict get $roles $port])"
    } elseif {$port eq "scan_out"} {
        lappend connections "        .$port (scan_out)"
    } elseif {$kind eq "input"} {
        lappend connections "        .$port ('0)"
    } elseif {$port in $controls} {
        lappend connections "        .$port (controls\[[lsearch $controls $port]\])"
    } else {
        lappend connections "        .$port ()"
    }
}
puts $handle "    $top u_netlist ("
puts $handle [join $connections ",\n"]
puts $handle "    );"
puts $handle "endmodule"
close $handle

set lengths {}
set trace_lines {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $top $chain] start length inverted fault
    if {$fault eq "" && $start != $chain} {
        set fault "starts at scan_in\[$start\]"
    }
    if {$fault eq "" && $inverted} {
        set fault "inverts through an odd count of inverters"
    }
    if {$fault ne ""} {
        lappend trace_lines [format "FAIL trace: chain %2d %s" $chain $fault]
        lappend lengths -1
        set faults 1
    } else {
        lappend trace_lines [format "trace: chain %2d %5d cells" $chain $length]
        lappend lengths $length
        incr total $length
    }
}

set scan_cells [scan_cell_count $top]
set plain [plain_flops $top ""]
foreach line $trace_lines {
    puts $line
}
if {$total != $scan_cells && !$faults} {
    puts "FAIL trace: chains hold $total of $scan_cells scan cells"
    set faults 1
} else {
    puts "trace: $scan_cells scan cells, $total on chains"
}
foreach flop [lrange $plain 0 19] {
    puts "FAIL trace: $flop"
    set faults 1
}
if {[llength $plain] > 20} {
    puts "FAIL trace: [expr {[llength $plain] - 20}] more cells without a scan input or a model"
}
puts "controls: [llength $controls] outputs: [join $controls { }]"

set handle [open $out_dir/netlist_facts.svh w]
puts $handle "// Written by netlist_bench.tcl for $top"
puts $handle "localparam string LEVEL = \"$top\";"
puts $handle "localparam int CHAIN_COUNT = $chain_count;"
puts $handle "localparam int SCAN_CELLS = $scan_cells;"
puts $handle "localparam int TRACED_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $handle "localparam int LONGEST_CHAIN = [tcl::mathfunc::max 0 {*}$lengths];"
puts $handle "localparam bit SHIFT_ON_CORE_CLOCK = [expr {![dict exists $ports tck]}];"
puts $handle "localparam int CONTROL_COUNT = [llength $controls];"
set names [lmap port $controls {string cat \" $port \"}]
if {[llength $names] == 0} {
    set names {""}
}
puts $handle "localparam string CONTROL_NAME \[[llength $names]\] = '{[join $names {, }]};"
close $handle

exit $faults
