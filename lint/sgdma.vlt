// =============================================================================
// sgdma.vlt
// Lint waivers with their reasons
// =============================================================================
`verilator_config
// Shared package: constants used by other levels
lint_off -rule UNUSEDPARAM -file "*/sgdma_pkg.sv"
// Scan chains are stitched by the flow, so the RTL does not read these
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_slice.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_slice.sv" -match "*'scan_in'*"
// The top logs write and read errors, and read beats are counted, not marked
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_slice_host_if.sv" -match "*'hw_rsp_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_slice_host_if.sv" -match "*'hw_rsp_error'*"
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_slice_host_if.sv" -match "*'hr_dat_last'*"
// Two views of one burst record; each side reads its own fields
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_slice_host_if.sv" -match "*'issue_burst'*"
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_slice_host_if.sv" -match "*'commit_burst'*"
// Only the borrow of the three-operand difference is used
lint_off -rule UNUSEDSIGNAL -file "*/sgdma_reorder_tracker.sv" -match "*'cover_margin'*"
