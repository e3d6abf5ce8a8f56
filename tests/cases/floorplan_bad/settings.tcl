# ==============================================================================
# settings.tcl
# Slice settings that miss the specification's targets
# ==============================================================================

# Floorplan
set utilization     0.55
set aspect_ratio    2.0
set sram_master     RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_orients    {R0 R180}
set band_width      40.32
set halo_x          4.80
set halo_y          9.45

# Pins
set host_patterns   {clk rst_n hw_* hr_* el_* err_* test_mode scan_en scan_in* scan_out*}
set port0_patterns  {dp0_*}
set port1_patterns  {dp1_*}

# Routing
set signal_layers   Metal2-TopMetal1
set top_layer       TopMetal1

# Scan
set scan_chains     4
set first_stages    {*stage\[0\]*}
