# ==============================================================================
# discarded_lookup.mk
# Frames behind a discarded lookup
# ==============================================================================

# The cases are not sign-off runs, because the bench already has its twelve.
# The second one sends the next frame on another tag.

LOOKUP_BUILD := build/bench_cases/discarded_lookup
LOOKUP_ARGS  := +test=discarded_lookup

OTHER_TAG_BUILD := build/bench_cases/discarded_lookup_other_tag
OTHER_TAG_ARGS  := +test=discarded_lookup_other_tag

.PHONY: discarded-lookup discarded-lookup-other-tag
discarded-lookup:
	@mkdir -p $(LOOKUP_BUILD)
	@$(call BENCH_SIM,$(BENCH_FILES),$(LOOKUP_BUILD),$(LOOKUP_ARGS),$(LOOKUP_BUILD)/run.log); \
	    last="$$($(call BENCH_SIM_LAST,$(LOOKUP_BUILD)/run.log))"; \
	    grep -E 'discarded lookup|ERROR' $(LOOKUP_BUILD)/run.log | head -n 12; \
	    [ "$$last" = "BENCH PASS" ] || { echo "discarded-lookup: failed (see $(LOOKUP_BUILD)/run.log)"; exit 1; }
	@echo "discarded-lookup: passed"

discarded-lookup-other-tag:
	@mkdir -p $(OTHER_TAG_BUILD)
	@$(call BENCH_SIM,$(BENCH_FILES),$(OTHER_TAG_BUILD),$(OTHER_TAG_ARGS),$(OTHER_TAG_BUILD)/run.log); \
	    last="$$($(call BENCH_SIM_LAST,$(OTHER_TAG_BUILD)/run.log))"; \
	    grep -E 'discarded lookup|ERROR' $(OTHER_TAG_BUILD)/run.log | head -n 12; \
	    [ "$$last" = "BENCH PASS" ] || { echo "discarded-lookup-other-tag: failed (see $(OTHER_TAG_BUILD)/run.log)"; exit 1; }
	@echo "discarded-lookup-other-tag: passed"
