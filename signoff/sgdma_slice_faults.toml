# ==============================================================================
# sgdma_slice_faults.toml
# Faults planted in the slice's bench
# ==============================================================================

# The slice's configuration with protocol rules broken in the RTL, and with
# bad inputs for bench checks that no assertion backs. The bench holds the
# whole design around the slice, so the context manager's rules are planted
# here too.
include = "signoff/sgdma_slice.toml"

[[fault]]
patch = "tests/faults/rule_p2.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rule_p3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rule_p4.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rule_p7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rule_p12.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Bench checks without an assertion behind them
# ------------------------------------------------------------------------------

# Caught only by the link port model, on frames that leave after an error
# frame
[[fault]]
patch = "tests/faults/read_error_first_slot.patch"
fails = "bench"

# This patch changes the bench, not the design. The walk turns case must
# fail once its rounds no longer meet at the element channel.
[[fault]]
patch = "tests/faults/walk_turns_apart.patch"
fails = "bench"
