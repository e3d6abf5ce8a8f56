# ==============================================================================
# sgdma_slice_shift.sdc
# Slice scan shift mode
# ==============================================================================

set sdc_mode shift

# Scan shift: every chain shifts on tck from the top's multiplexer
set_case_analysis 1 [get_ports scan_en]
