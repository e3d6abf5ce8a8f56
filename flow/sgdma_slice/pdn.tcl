# ==============================================================================
# pdn.tcl
# Slice grid on Metal5 and TopMetal1, with SRAM straps
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage $::env(IN_DB)
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps run the height of the slice and become its supply pins, on
# which the top's TopMetal2 straps land
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width [dict get $strap_metal5 width] \
    -pitch [dict get $strap_metal5 pitch] -offset [dict get $strap_metal5 offset] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_top1 width] \
    -pitch [dict get $strap_top1 pitch] -offset [dict get $strap_top1 offset] -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------

# The strips stand turned, so their Metal4 supply pins run across the slice
# and the upright TopMetal1 straps cross every one of them. Each crossing
# takes one row of cuts: a full stack would cover most of Metal5 in the
# strap's column, where the buses cross the strips, and one row already
# gives each SRAM several times the cuts its current needs.
define_pdn_grid -name srams -macro -cells $sram_master -orient $macro_orients \
    -grid_over_boundary -starts_with POWER
add_pdn_connect -grid srams -layers {Metal4 TopMetal1} -max_rows $sram_via_rows

pdngen

check_grid

write_stage pdn
