# ==============================================================================
# layout_hooks.tcl
# laypnr settings that the layout stages take
# ==============================================================================

# The repair's crosstalk cures chained single buffers on rst_n, 26 deep,
# which put the slice's reset 2.9 ns into the period and failed recovery by
# 0.64 ns. Sign-off sets no noise limit, so the cures are left out.
if {$stage in {place groute}} {
    set_signoff_parts -noise_cures 0
}
