# ==============================================================================
# sgdma_slice_mbist.sdc
# Slice memory test mode
# ==============================================================================

set sdc_mode mbist

# Memory test runs in functional operation at 135 MHz, scan off
set_case_analysis 0 [get_ports scan_en]
