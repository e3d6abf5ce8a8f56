# ==============================================================================
# sgdma_top_mbist.sdc
# Top memory test mode
# ==============================================================================

set sdc_mode mbist

# Memory test runs in functional operation at 135 MHz
set_case_analysis 0 [get_ports test_mode]

# Scan off, as in functional operation
set_case_analysis 0 [get_ports scan_en]
