# ==============================================================================
# sgdma_top_decks.toml
# Top DRC with the kit's density and extra rules
# ==============================================================================

include = ["signoff/sgdma_top.limits.toml", "signoff/sgdma_top.coverage.toml", "signoff/sgdma_top.common.toml"]

# Run on its own, with --only drc: the extra rules run on one core each
[decks]
density     = true
extra_rules = true
