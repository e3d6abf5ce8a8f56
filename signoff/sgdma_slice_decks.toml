# ==============================================================================
# sgdma_slice_decks.toml
# Slice DRC with the kit's density and extra rules
# ==============================================================================

include = ["signoff/sgdma_slice.limits.toml", "signoff/sgdma_slice.common.toml"]

# Run on its own, with --only drc: the extra rules run on one core each
[decks]
density     = true
extra_rules = true
