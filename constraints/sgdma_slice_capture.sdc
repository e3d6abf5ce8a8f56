# ==============================================================================
# sgdma_slice_capture.sdc
# Slice scan capture mode
# ==============================================================================

set sdc_mode capture

# Scan capture: flip-flops take their functional inputs on tck
set_case_analysis 0 [get_ports scan_en]
