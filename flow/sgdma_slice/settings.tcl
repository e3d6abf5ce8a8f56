# ==============================================================================
# settings.tcl
# Slice layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard cells after scan insertion plus SRAMs, over the core
set utilization     0.50
set aspect_ratio    2.0
set core_margin     {7.56 7.56 4.80 4.80}

# Core of the frozen netlist at 50%, kept for later netlists
set frozen_core_size {1003.68 2007.18}

set sram_master     RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_orients   {R90 R270}

# Buffer band between the pin edges of a port's two strips, and the rows kept
# off each strip across and along it
set band_width      40.32
set halo_x          4.80
set halo_y          9.45

# Each pair stands at its end of the slice, three rows from the core edge,
# where the halo leaves no row. The outer end of its band is closed, so every
# wire out of the band crosses a strip or leaves by the inner end.
set end_rows        3

# Share of the free width west of the strips: the host side (tracker,
# realigners, host interface) holds about 70% of the registers outside the
# frame buffers, the link side (inbound path, splitter) the rest
set west_share      0.70

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer       Metal3
set pin_pitch       0.84
set host_spread     2.0
set host_patterns   {clk rst_n hw_* hr_* el_* err_* test_mode scan_en scan_in* scan_out* mbist_*}
set port0_patterns  {dp0_*}
set port1_patterns  {dp1_*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers   Metal2-Metal5
set top_layer       Metal5
set route_adjustments {Metal2 0.45 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Metal5 straps sit between two rails: wider ones leave the rails' via
# stacks to TopMetal1 no room.
set rail_width      0.44
set strap_metal5    {width 1.40 pitch 75.60 offset 20.79}
set strap_top1      {width 2.20 pitch 37.80 offset 9.00}
set sram_via_rows   1

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_density     0.62
set scan_chains       4
set scan_band         15.12

# The placer makes room where its routes pass 70% of the capacity: at its
# default of 100%, single tracks stayed over in the host-side logic
set place_routability 0.70

# First stages of the synchronizer wrappers, which no chain may end on
set first_stages      {*stage\[0\]*}
set setup_margin      0.0
set hold_margin       0.10
set max_wire_length   0

# Ties are split by the design repair alone, at most eight loads each. Left
# to the placer's repair, the tie of the 6,112 registers without reset
# became a tree of 1,074 buffers, and a tie of its own for each load would
# take 6,771 tie cells.
set ties_by_repair    1

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# MBIST registers that repeat the B outputs; the host read select as width,
# height, gap to the strip's halo and offset from the pair's inner end; the
# B input drivers as width and height, with the pins that they drive (um)
set bist_raw_registers {u_mbist.rdata_raw*}
set host_read_region   {200.0 22.68 60.0 100.0}
set fill_region        {144.0 22.68}
set fill_pins          {^B_(DIN|ADDR|MEN|WEN|REN)}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the leaves; the root drives the trunk
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set cts_cluster_size  8
set cts_max_skew      0.10
set cts_ndr           half

# Cells the repairs may not use: clock gates and the hold cell belong to
# synthesis and scan, and the two-output flop to no one
set dont_use          {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------------------

set diode_cell        sg13g2_antennanp
set fill_cells        {sg13g2_fill_2 sg13g2_fill_1}
