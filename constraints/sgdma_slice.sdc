# ==============================================================================
# sgdma_slice.sdc
# Slice constraints by clock and interface
# ==============================================================================

# The flow reads this file alone, with scan_en free. Each sign-off mode
# first reads its own file, which sets sdc_mode and the case analysis.
# test_mode reaches nothing inside the slice: the top's clock multiplexer
# and reset bypass act on it there.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set scan_clock [expr {$sdc_mode in {shift capture}}]

# ==============================================================================
# Clock
# ==============================================================================

# In scan the top's multiplexer puts tck, 25 MHz, on this pin
if {$scan_clock} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 7.407 [get_ports clk]
}

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ==============================================================================
# Variation, drivers and loads
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The timing views for the top are written with no driver on the pins, since
# a driver would count into every arc of the view
if {![info exists sdc_views]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [all_outputs]

# ==============================================================================
# Port budgets
# ==============================================================================

# Every budget counts from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Host edge: hw_, hr_, el_, err_ and mbist_ channels to the top's spine
# ------------------------------------------------------------------------------

# Each of these pins is registered in the slice and again beside the top's
# logic at the spine centre, with only wire and repeaters between. The
# farthest pins (slices 0 and 3) are one slice height and the spine width,
# about 2.25 mm, from those registers. 4.5 ns of the 7.407 ns period is given
# to the outside, which needs about 2.3 ns at the slow corner with 5% derate:
#
#   top register, clock to output into the first wire segment   0.61
#   wire with sg13g2_buf_8 every 450 um (2.07 ohm, 0.173 fF/um)  1.08
#   clock arrival, slice registers against the top's            0.60
#   total for an input                                          2.29
#
# An output has the top register's setup (0.23) in place of its clock to
# output, 1.91 in all. The slice keeps 7.407 - 0.22 - 4.5 = 2.69 ns for its
# own register and route to the pin (about 0.6 ns), so both levels keep
# about 2 ns in hand. The minimum delays are zero: the top sees the slice's
# hold arcs in its view and adds delay on its side of the wire where needed.
set host_inputs  [get_ports {hw_* hr_* el_* err_* mbist_*} -filter "direction == input"]
set host_outputs [get_ports {hw_* hr_* el_* err_* mbist_*} -filter "direction == output"]
set_input_delay  {*}$outside -max 4.5 $host_inputs
set_input_delay  {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 4.5 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# ------------------------------------------------------------------------------
# Drive edge: dp0_ and dp1_ streams to the link layers
# ------------------------------------------------------------------------------

# The top's own budget at its dp pins is 3.7 ns. Its pin buffer and the short
# wire to the slice's east edge add about 0.3 ns, and its clocks check lets
# the slice's port registers sit up to 0.5 ns from the top's mean arrival,
# which gives the same 4.5 ns as the host edge.
set drive_inputs  [get_ports {dp0_* dp1_*} -filter "direction == input"]
set drive_outputs [get_ports {dp0_* dp1_*} -filter "direction == output"]
set_input_delay  {*}$outside -max 4.5 $drive_inputs
set_input_delay  {*}$outside -min 0.0 $drive_inputs
set_output_delay {*}$outside -max 4.5 $drive_outputs
set_output_delay {*}$outside -min 0.0 $drive_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# In functional modes rst_n leaves the top's reset synchronizer on clk and
# crosses the same wire as the host channels. In scan it comes from the
# top's pin through the synchronizer's bypass, half a tck period away.
if {$scan_clock} {
    set reset_outside 20.0
} else {
    set reset_outside 4.5
}
set_input_delay {*}$outside -max $reset_outside [get_ports rst_n]
set_input_delay {*}$outside -min 0.0            [get_ports rst_n]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are stitched after global placement. Before that scan_in reads
# nothing and scan_out is tied low, so the chain ends take no constraint.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]]

# In shift and capture the chain ends get half the 40 ns period outside: the
# top's own 10 ns at its pins and up to 6 mm of wire along the die
if {$scan_clock && $stitched} {
    set_input_delay  {*}$outside -max 20.0 [get_ports scan_in*]
    set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
    set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]
}

# In functional modes and in the flow scan_en is 0 or free, and the chain
# ends are tester pins with no relation to the 135 MHz clock. With scan_en 0
# no scan flip-flop samples its SCD pin, and scan_out carries nothing of use.
# Each end keeps a bound of half a tck period and no hold check.
if {!$scan_clock && $stitched} {
    # Chain inputs, bounded
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
    # Chain inputs, no hold check, except in the flow, where the repair must
    # pad shift hold
    if {$sdc_mode eq "flow"} {
        set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    } else {
        set_false_path -hold -from [get_ports scan_in*]
    }
    # Chain outputs, bounded
    set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
    # Chain outputs, no hold check, except in the flow
    if {$sdc_mode eq "flow"} {
        set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
    } else {
        set_false_path -hold -to [get_ports scan_out*]
    }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The flow leaves scan_en free, so that shift paths get hold repair. It is
# static while the clock runs (the tester changes it with the clock
# stopped), so it keeps only a bound of half a tck period.
if {$sdc_mode eq "flow"} {
    # Scan enable, bounded
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
    # Scan enable, no hold check
    set_false_path -hold -from [get_ports scan_en]
}
