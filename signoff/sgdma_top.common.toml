# ==============================================================================
# sgdma_top.common.toml
# Top sign-off settings shared by its configurations
# ==============================================================================

design  = "design.json"

# The top holds four slices, 19 SRAMs and 26,000 cells of its own: its timing
# audit runs one mode at a time and takes over an hour a mode, so every tool
# gets four times its usual time.
patience = 4

[files]
synth = "build/sgdma_top/synth.v"
def   = "build/sgdma_top/final.def"
gds   = "build/sgdma_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgdma_top_func.sdc", "constraints/sgdma_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgdma_top_shift.sdc", "constraints/sgdma_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sgdma_top_mbist.sdc", "constraints/sgdma_top.sdc"]

# Scan capture, so that hold between the TAP, register and core trees is
# timed as the tester applies it. The specification's clock entries name
# only the three modes above, so tck gets the same figures here.
[[mode]]
name = "capture"
sdc  = ["constraints/sgdma_top_capture.sdc", "constraints/sgdma_top.sdc"]

[[timing.clock]]
name           = "tck"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Clock pins come from the chip's clock buffers
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "reg_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "tck"
driver = "sg13g2_buf_8"

# Every other pin
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Functional pins as tester pins in scan, a quarter of the tck period
[[timing.port]]
name      = "m_axi_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "dp*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "rp_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# TAP pins, a quarter of the tck period in every mode
[[timing.port]]
name      = "tms"
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "tdi"
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 10.0]

# Chain ends in scan
[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Context SRAMs: bits 63:0 and 127:64
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Context SRAM: bits 159:128
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Frame buffers inside each slice
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened slice, placed four times
[[macro]]
name = "sgdma_slice"
lef  = "build/sgdma_slice/views/sgdma_slice.lef"
gds  = "build/sgdma_slice/final.gds"
lib  = { slow = "build/sgdma_slice/views/sgdma_slice_slow.lib", typical = "build/sgdma_slice/views/sgdma_slice_typ.lib", fast = "build/sgdma_slice/views/sgdma_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_awsize", "m_axi_awburst", "m_axi_arsize", "m_axi_arburst"]
reason = "every burst is INCR with 16-byte beats, the full width of the 128-bit data bus"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "only bit 1 tells SLVERR and DECERR from OKAY, and the manager never asks for exclusive access, so EXOKAY does not occur"

[[allow]]
what   = "unread_input"
names  = ["rp_addr[0]", "rp_addr[1]"]
reason = "every register is a 32-bit word at a word-aligned address"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, each open while the tree it leaves is low, so the next tree takes the bit half a tck period later"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Reset pins in functional modes
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "each reset pin asserts at once and is released through a reset synchronizer of its own domain"

# Reset pins in scan
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that each pin controls every flip-flop of its domain; the tester changes them only with tck stopped"

# Chain inputs of the slices, which the top passes straight through
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "mbist"]
reason = "scan_en is 0 in these modes, so no scan flip-flop samples a chain input"

# Core reset into the register port's reg_clk side
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]"]
reason = "the synchronized core reset enters reg_clk through a reset synchronizer of its own, asserted at once"

# Register port handshake levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request"]
reason = "request level from reg_clk into the core, two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.ack_level", "u_registers.irq"]
reason = "acknowledge and interrupt levels from the core into reg_clk, two stages"

# Register port held data
[[crossing]]
scheme = "qualified"
from   = ["u_register_port.write_hold", "u_register_port.address_hold", "u_register_port.wdata_hold"]
reason = "access held from before the request rises until the acknowledge falls, taken by the core after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.read_data"]
reason = "read data held in the core from the acknowledge until the request falls, loaded into reg_clk after the acknowledge's synchronizer"

# TAP and memory test levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_start"]
reason = "MBIST start level from the TAP's update register into the core, two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.fail", "u_mbist.core_hold", "u_slice*.mbist_done", "u_slice*.mbist_fail"]
reason = "engine status levels from the core and the slices into tck, two stages, captured by the TAP"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Four ports reading and four writing 1 KB frames, tags interleaved. Each
# rail enters at six TopMetal2 taps of the core ring, three on each long
# edge, at the straps nearest one sixth, one half and five sixths of the die
# height (1893.1 x 8161.0 um, as the floorplan of run top-07 gives it). Each point
# is the middle of its 20 um tap.
[power]
workload = "test=workload"
sources.VDD = [
    ["TopMetal2",   10.00, 1337.56], ["TopMetal2",   10.00, 4097.56], ["TopMetal2",   10.00, 6797.56],
    ["TopMetal2", 1883.12, 1337.56], ["TopMetal2", 1883.12, 4097.56], ["TopMetal2", 1883.12, 6797.56],
]
sources.VSS = [
    ["TopMetal2",   10.00, 1367.56], ["TopMetal2",   10.00, 4067.56], ["TopMetal2",   10.00, 6827.56],
    ["TopMetal2", 1883.12, 1367.56], ["TopMetal2", 1883.12, 4067.56], ["TopMetal2", 1883.12, 6827.56],
]
