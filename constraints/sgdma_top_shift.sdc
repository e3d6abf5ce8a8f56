# ==============================================================================
# sgdma_top_shift.sdc
# Top scan shift mode
# ==============================================================================

set sdc_mode shift

# Scan: tck on every tree, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# Every chain shifts
set_case_analysis 1 [get_ports scan_en]
