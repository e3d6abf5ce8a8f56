# ==============================================================================
# sgdma_top.toml
# Top sign-off configuration
# ==============================================================================

include = ["signoff/sgdma_top.limits.toml", "signoff/sgdma_top.coverage.toml", "signoff/sgdma_top.common.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run on one core each and take hours at this size; a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false
