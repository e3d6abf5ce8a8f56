// =============================================================================
// sgdma_tb_faults.f
// Bench files with probes for the fault cases
// =============================================================================

-f tb/sgdma_tb.f
tb/sgdma_tb_mbist_probe.sv
