# ==============================================================================
# settings.tcl
# Top layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Spine on the west side, the four slices stacked east of it, and a strip on
# the east edge for the drive ports' buffers. The spine is as wide as the
# top's own cells need at half density beside the 2.5 mm of SRAM stacks.
set core_margin     {7.56 7.56 4.80 4.80}
set spine_width     840.00
set channel_height  18.90
set port_strip      30.24

set slice_master    sgdma_slice
set sram_masters    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_orients   {R0 MX R90}

# Context SRAMs stand turned (pins east) on the west edge beside the AXI pins
set sram_gap        15.12
set halo_x          4.80
set halo_y          7.56

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer       Metal3
set pin_layer_south Metal2
set pin_pitch       0.84
set host_patterns   {m_axi_* rp_* clk rst_n reg_clk reg_rst_n}
set test_patterns   {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers   Metal2-TopMetal1
set top_layer       TopMetal2
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width      0.44
set strap_top1      {width 4.40 pitch 37.80 offset 9.00}
set strap_top2      {width 16.00 pitch 60.00 offset 10.00}
set tap_length      20.00

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

# At 0.6 the spine's vertical layers overflowed around the slices' pins
set place_density   0.50
set scan_chains     4
set scan_band       15.12
set first_stages    {*stage\[0\]*}
set setup_margin    0.0
set hold_margin     0.10
set ties_by_repair  0

# The core, register and TAP trees share the four chains, so a chain that
# changes tree passes a lockup latch, its reset tied off
set lockup_latch    sg13g2_dllrq_1
set lockup_tie      sg13g2_tiehi

# A buf_1 of the reset's repair drove 1.7 mm of spine at 2.9 ns slew, which
# the router's timer read as 0.5 ns: repair cuts longer wires before routing
set max_wire_length 500

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the leaves; the root drives the trunk
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set cts_cluster_size  8
set cts_max_skew      0.10
set cts_ndr           none

# Balance of the slices' registers against the top's. Flat timing reads a
# slice's registers 4% later than its view's insertion, because the late
# derate of 5% applies to the slice's own tree there and not to the view.
set core_tree_clock   core_clk
set clock_pad_buffer  sg13g2_buf_8
set balance_tolerance 0.02
set slice_view_derate 1.05

# Cells the repairs may not use: clock gates and the hold cell belong to
# synthesis and scan, and the two-output flop to no one
set dont_use          {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------------------

set diode_cell        sg13g2_antennanp
set fill_cells        {sg13g2_fill_2 sg13g2_fill_1}
