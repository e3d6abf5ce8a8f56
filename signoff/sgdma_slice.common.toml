# ==============================================================================
# sgdma_slice.common.toml
# Slice sign-off settings shared by its configurations
# ==============================================================================

design  = "designs/sgdma_slice.json"

[files]
synth = "build/sgdma_slice/synth.v"
def   = "build/sgdma_slice/final.def"
gds   = "build/sgdma_slice/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgdma_slice_func.sdc", "constraints/sgdma_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgdma_slice_shift.sdc", "constraints/sgdma_slice.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sgdma_slice_mbist.sdc", "constraints/sgdma_slice.sdc"]

# Scan capture on the 25 MHz test clock. The specification's clock entries
# name only the three modes above, so clk gets the shift figures here.
[[mode]]
name = "capture"
sdc  = ["constraints/sgdma_slice_capture.sdc", "constraints/sgdma_slice.sdc"]

[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The clock arrives from the top's tree
[[timing.port]]
name     = "clk"
driver   = "sg13g2_buf_8"

# Drivers and loads on every pin. The top drives each input from a repeater
# or a register beside the pin, and each output sees the top's first repeater.
[[timing.port]]
name     = "*"
driver   = "sg13g2_buf_4"
load_ff  = 10

# Host and drive edges, registered at both ends, derived in the slice's
# constraints from the wire to the spine centre
[[timing.port]]
name      = "hw_*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "hr_*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "el_*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "err_*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "mbist_*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "dp*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Reset from the top's synchronizer, or from its pin in scan
[[timing.port]]
name      = "rst_n"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "rst_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]

# Chain ends in scan
[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Frame buffers, two per drive port
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Context SRAMs of the top, which the bench simulates around the slices
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the top's clock multiplexer and reset bypass act on test_mode, and the slice receives their outputs on clk and rst_n"

[[allow]]
what   = "unread_input"
names  = ["hw_rsp_tag", "hw_rsp_error", "hr_dat_last"]
reason = "the top's host arbiter logs write response errors against the tag itself, and the slice counts its own read beats, so it takes only the response's valid and port"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Four ports reading and four writing 1 KB frames, tags interleaved
[power]
workload = "test=workload"
