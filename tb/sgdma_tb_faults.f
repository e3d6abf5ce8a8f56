// =============================================================================
// sgdma_tb_faults.f
// Bench files with the design probes of the fault cases
// =============================================================================

-f tb/sgdma_tb.f
tb/sgdma_tb_mbist_probe.sv
