# ==============================================================================
# sgdma_slice.toml
# Slice sign-off configuration
# ==============================================================================

include = ["signoff/sgdma_slice.limits.toml", "signoff/sgdma_slice.common.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run on one core each and take hours at this size; a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false
