# ==============================================================================
# sgdma_slice_faults.toml
# Protocol rule faults planted in the slice's bench
# ==============================================================================

# The slice's configuration with the faults of the protocol rules whose
# assertions had not been seen to fail. The bench holds the whole design
# around the slice, so the context manager's rules are planted here too.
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
patch = "tests/faults/rule_p12.patch"
fails = "bench"
