# ==============================================================================
# sgdma_slice_func.sdc
# Slice functional mode
# ==============================================================================

set sdc_mode func

# Functional operation: scan off, so every flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]
