# ==============================================================================
# sgdma_top.sdc
# Top constraints by clock and interface
# ==============================================================================

# The flow reads this file alone, with test_mode and scan_en free. Each
# sign-off mode first reads its own file, which sets sdc_mode and the
# case analysis.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set scan_clock [expr {$sdc_mode in {shift capture}}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ==============================================================================
# Clocks
# ==============================================================================

# Test pin: the TAP in every mode, and every tree in scan
create_clock -name tck -period 40.0 [get_ports tck]

# Only tck runs in scan
if {!$scan_clock} {
    create_clock -name clk     -period 7.407 [get_ports clk]
    create_clock -name reg_clk -period 20.0  [get_ports reg_clk]
}

# ------------------------------------------------------------------------------
# Tree roots behind the test multiplexers
# ------------------------------------------------------------------------------

# test_mode switches the core and register trees to tck. In each sign-off
# mode it is a constant, and the multiplexers pass one clock as a buffer
# would. The flow leaves it free, so each multiplexer output carries a clock
# of its own for each source, and the two never meet.
set core_clock     clk
set register_clock reg_clk
if {$scan_clock} {
    set core_clock     tck
    set register_clock tck
}

if {$sdc_mode eq "flow"} {
    set core_root     [get_pins u_core_clock_mux.u_cell/X]
    set register_root [get_pins u_register_clock_mux.u_cell/X]

    # Core tree on clk, which stops tck at the multiplexer before the tree
    create_generated_clock -name core_clk -source [get_ports clk] -master_clock clk \
        -combinational $core_root
    # Register tree on reg_clk, which stops tck there too
    create_generated_clock -name register_clk -source [get_ports reg_clk] -master_clock reg_clk \
        -combinational $register_root
    set core_clock     core_clk
    set register_clock register_clk
}

# The tck copies come only once the tree is built, because the tree builder
# stops on two clocks at one pin. Shift hold between the trees is then
# repaired too.
if {$sdc_mode eq "flow" && $tree_built} {
    # Core tree on tck, beside core_clk
    create_generated_clock -name core_tck -source [get_ports tck] -master_clock tck \
        -combinational -add $core_root
    # Register tree on tck, beside register_clk
    create_generated_clock -name register_tck -source [get_ports tck] -master_clock tck \
        -combinational -add $register_root
    # test_mode sets both multiplexers together, so no path runs between a
    # tree on its functional clock and a tree on tck
    set_clock_groups -logically_exclusive \
        -group [get_clocks {core_clk register_clk}] \
        -group [get_clocks {core_tck register_tck}]
}

# ------------------------------------------------------------------------------
# Uncertainty and propagation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Variation, drivers and loads
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk tck}]
set_load 0.010 [all_outputs]

# ==============================================================================
# Port budgets
# ==============================================================================

# Every budget counts from the mean clock arrival at the registers of the
# tree that times the port
source /opt/signoff/sdc.tcl

set core_outside     [at_mean_arrival $core_clock]
set register_outside [at_mean_arrival $register_clock]
set tap_outside      [at_mean_arrival tck]

# In scan the functional pins are tester pins on tck, strobed at a quarter of
# its period
if {$scan_clock} {
    set axi_budget      10.0
    set drive_budget    10.0
    set register_budget 10.0
} else {
    set axi_budget      2.9
    set drive_budget    3.7
    set register_budget 11.0
}

# ------------------------------------------------------------------------------
# AXI4 manager, memory fabric adjacent
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$core_outside -min 0.0         $axi_inputs
set_output_delay {*}$core_outside -max $axi_budget $axi_outputs
set_output_delay {*}$core_outside -min 0.0         $axi_outputs

# ------------------------------------------------------------------------------
# Drive ports, link layers across a channel
# ------------------------------------------------------------------------------

set drive_inputs  [get_ports dp* -filter "direction == input"]
set drive_outputs [get_ports dp* -filter "direction == output"]
set_input_delay  {*}$core_outside -max $drive_budget $drive_inputs
set_input_delay  {*}$core_outside -min 0.0           $drive_inputs
set_output_delay {*}$core_outside -max $drive_budget $drive_outputs
set_output_delay {*}$core_outside -min 0.0           $drive_outputs

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------

set register_inputs  [get_ports rp_* -filter "direction == input"]
set register_outputs [get_ports rp_* -filter "direction == output"]
set_input_delay  {*}$register_outside -max $register_budget $register_inputs
set_input_delay  {*}$register_outside -min 0.0              $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0.0              $register_outputs

# In scan the tester times these pins from the mean tck arrival over the
# whole chip. The slices' registers, which this level sees only as views,
# pull that mean 0.5 ns ahead of the register port's flops behind their
# clock multiplexer, so the flow repairs the hold of their inputs and
# outputs against it.
if {$sdc_mode eq "flow" && $tree_built} {
    set_input_delay  {*}[at_mean_arrival register_tck] -min -0.5 -add_delay $register_inputs
    set_output_delay {*}[at_mean_arrival register_tck] -min -0.5 -add_delay $register_outputs
}

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

# The tester drives tms and tdi on the falling edge of tck, and the TAP
# samples them on the rising edge
set_input_delay {*}$tap_outside -clock_fall -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -clock_fall -min 0.0  [get_ports {tms tdi}]

# tdo leaves on the falling edge and is sampled on the next rising edge,
# which leaves 20 ns less the tester's 10
set_output_delay {*}$tap_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0  [get_ports tdo]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are stitched after global placement. Before that scan_in reads
# nothing and scan_out is tied low, so the chain ends take no constraint.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]]

# In scan every tree runs on tck, and the chain ends count from its mean
# arrival over all of them. The tester takes a quarter of the period.
if {$scan_clock && $stitched} {
    set_input_delay  {*}$core_outside -max 10.0 [get_ports scan_in*]
    set_input_delay  {*}$core_outside -min 0.0  [get_ports scan_in*]
    set_output_delay {*}$core_outside -max 10.0 [get_ports scan_out*]
    set_output_delay {*}$core_outside -min 0.0  [get_ports scan_out*]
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
        set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
    } else {
        set_false_path -hold -from [get_ports scan_in*]
    }
    # Chain outputs, bounded
    set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
    # Chain outputs, no hold check, except in the flow
    if {$sdc_mode eq "flow"} {
        set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
    } else {
        set_false_path -hold -to [get_ports scan_out*]
    }
}

# A chain that changes clock tree passes a lockup latch on the tree it leaves.
# In scan every tree runs on tck and the latch paths are timed as they
# stand. Elsewhere a latch launches on one tree's functional clock into a
# scan input on another tree, which no flip-flop samples with scan_en at 0,
# so each keeps a bound of half a tck period and no hold check. The flow's
# tck copies of the trees still time these paths.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {!$scan_clock && [llength $lockup_outputs]} {
    set functional_trees [get_clocks [list $core_clock $register_clock]]
    # Lockup latches into a functional tree, bounded
    set_max_delay 20.0 -ignore_clock_latency -through $lockup_outputs -to $functional_trees
    # Lockup latches into a functional tree, no hold check
    set_false_path -hold -through $lockup_outputs -to $functional_trees
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# The flow leaves test_mode and scan_en free, so that shift paths get hold
# repair. Both are static while a clock runs (the tester changes them with
# the clocks stopped), so they keep only a bound of half a tck period.
if {$sdc_mode eq "flow"} {
    # Test controls, bounded
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
    # Test controls, no hold check
    set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# ==============================================================================
# Resets
# ==============================================================================

# Each reset pin is asynchronous and keeps a bound with no removal check. In
# functional modes rst_n, reg_rst_n and trst_n reach only the flip-flops of
# their reset synchronizers, within one core period. In scan, and in the
# flow where test_mode is free, the synchronizers are bypassed and each pin
# drives every flip-flop of its domain across the die, within half a tck
# period.
if {$sdc_mode in {func mbist}} {
    set reset_bound 7.407
} else {
    set reset_bound 20.0
}
set reset_pins [get_ports {rst_n reg_rst_n trst_n}]
# Reset pins, bounded
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
# Reset pins, no removal check
set_false_path -hold -from $reset_pins

# ==============================================================================
# Crossings
# ==============================================================================

# In functional operation each crossing keeps a bound from its launching
# register to the first synchronizer stage, or to the register that takes
# held data, and no hold check. The exceptions name the functional clocks.
# In scan, and for the flow's tck copies of the trees, the same paths run on
# tck between trees and are timed as they stand, so that the flow repairs
# their hold and sign-off checks it in shift and capture.
if {!$scan_clock} {

    # --------------------------------------------------------------------------
    # Register port, reg_clk and clk
    # --------------------------------------------------------------------------

    # Request level into the core, two-stage synchronizer
    set request_first [get_pins {u_register_port.u_request_sync.stage[0]*/D}]
    # Request level, bounded by one core period
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks $register_clock] -to $request_first
    # Request level, no hold check across the crossing
    set_false_path -hold -from [get_clocks $register_clock] -to $request_first

    # Held access into the core. It is loaded on the edge that raises the
    # request, stays until the acknowledge falls, and is taken two core edges
    # after the request reaches its first stage (bench: registers run).
    set held_access [get_cells {u_register_port.write_hold* u_register_port.address_hold* u_register_port.wdata_hold*}]
    set core_access [get_pins {u_register_port.core_write*/D u_register_port.core_addr*/D u_register_port.core_wdata*/D}]
    # Held access, bounded like its request
    set_max_delay 7.407 -ignore_clock_latency -from $held_access -through $core_access -to [get_clocks $core_clock]
    # Held access, no hold check across the crossing
    set_false_path -hold -from $held_access -through $core_access -to [get_clocks $core_clock]

    # Acknowledge level and interrupt into reg_clk, two-stage synchronizers
    set acknowledge_first [get_pins {u_register_port.u_ack_sync.stage[0]*/D u_register_port.u_irq_sync.stage[0]*/D}]
    # Acknowledge and interrupt, bounded by one core period
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks $core_clock] -to $acknowledge_first
    # Acknowledge and interrupt, no hold check across the crossing
    set_false_path -hold -from [get_clocks $core_clock] -to $acknowledge_first

    # Read data into reg_clk, held in the core from the acknowledge until the
    # request falls, and loaded after the acknowledge's second stage
    set held_read [get_cells {u_register_port.read_data*}]
    set register_read [get_pins {u_register_port.rp_rdata*/D}]
    # Read data, bounded like the acknowledge
    set_max_delay 7.407 -ignore_clock_latency -from $held_read -through $register_read -to [get_clocks $register_clock]
    # Read data, no hold check across the crossing
    set_false_path -hold -from $held_read -through $register_read -to [get_clocks $register_clock]

    # Core reset into reg_clk: asserted at once, released through a reset
    # synchronizer on reg_clk
    set core_reset_in_register [get_pins {u_register_port.u_core_reset.stage*/RESET_B}]
    # Core reset release into reg_clk, bounded by one core period
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks $core_clock] -to $core_reset_in_register
    # Core reset release, no removal check across the crossing
    set_false_path -hold -from [get_clocks $core_clock] -to $core_reset_in_register

    # --------------------------------------------------------------------------
    # TAP and memory test, tck and clk
    # --------------------------------------------------------------------------

    # MBIST start level from the TAP's update register into the core. The TAP
    # sits at the south edge, so the bound is half a tck period.
    set start_first [get_pins {u_mbist_start_sync.stage[0]*/D}]
    # Start level, bounded by half a tck period
    set_max_delay 20.0 -ignore_clock_latency -through $start_first -to [get_clocks $core_clock]
    # Start level, no hold check across the crossing
    set_false_path -hold -through $start_first -to [get_clocks $core_clock]

    # Done, fail and hold levels from the engines into tck. Those of slices 0
    # and 3 travel up to 6 mm to the TAP, so the bound is half a tck period.
    set status_first [get_pins {u_mbist_status_sync.stage[0]*/D}]
    # Engine status, bounded by half a tck period
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks $core_clock] -to $status_first
    # Engine status, no hold check across the crossing
    set_false_path -hold -from [get_clocks $core_clock] -to $status_first
}
