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

# Caught only by the model's count of FRAME_LEN entries, one for each frame
# or request of a bad length: a zero-length request logged twice
[[fault]]
patch = "tests/faults/zero_length_error_held.patch"
fails = "bench"

# This patch changes the bench, not the design. The count of FRAME_LEN entries
# must fail when an entry that the bench expects never comes, with one of the
# same port and tag seen.
[[fault]]
patch = "tests/faults/frame_len_counted_twice.patch"
fails = "bench"

# This patch changes the bench, not the design. The walk turns case must
# fail once its rounds no longer meet at the element channel.
[[fault]]
patch = "tests/faults/walk_turns_apart.patch"
fails = "bench"
