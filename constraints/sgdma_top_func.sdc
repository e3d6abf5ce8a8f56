# ==============================================================================
# sgdma_top_func.sdc
# Top functional mode
# ==============================================================================

set sdc_mode func

# Functional operation: clk and reg_clk on their trees, synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# Scan off, so every flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]
