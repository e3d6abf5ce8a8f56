# ==============================================================================
# sgdma_top.coverage.toml
# Coverage exclusions of the top sign-off
# ==============================================================================

# State registers whose enumeration leaves codes unused. Reset and every
# transition load a listed code, so only the default arm's own recovery
# could ever reach it.

[[coverage.exclude]]
module = "sgdma_frame_splitter"
text   = ["default: begin"]
reason = "req_state is loaded only with its seven enumerated codes, so no input reaches the eighth"

[[coverage.exclude]]
module = "sgdma_inbound"
text   = ["default: begin"]
reason = "map_state is loaded only with its five enumerated codes, so no input reaches the other three"

[[coverage.exclude]]
module = "sgdma_element_fetcher"
text   = ["default: begin"]
reason = "the fetcher state is loaded only with its eight enumerated codes, so no input reaches the other eight"

[[coverage.exclude]]
module = "sgdma_register_port"
text   = ["default: begin"]
reason = "core_state is loaded only with its three enumerated codes, so no input reaches the fourth"
