# ==============================================================================
# sgdma_top_capture.sdc
# Top scan capture mode
# ==============================================================================

set sdc_mode capture

# Scan: tck on every tree, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# Flip-flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
