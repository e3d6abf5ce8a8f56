# ==============================================================================
# discarded_lookup.mk
# Frame behind a discarded lookup, a listed miss
# ==============================================================================

# The case is not a sign-off run. It fails on the frozen RTL and stands in
# signoff/pending, so no other target depends on it.

LOOKUP_BUILD := build/bench_cases/discarded_lookup
LOOKUP_ARGS  := +test=discarded_lookup

.PHONY: discarded-lookup
discarded-lookup:
	@mkdir -p $(LOOKUP_BUILD)
	@$(call BENCH_SIM,$(BENCH_FILES),$(LOOKUP_BUILD),$(LOOKUP_ARGS),$(LOOKUP_BUILD)/run.log); \
	    last="$$($(call BENCH_SIM_LAST,$(LOOKUP_BUILD)/run.log))"; \
	    grep -E 'discarded lookup|ERROR' $(LOOKUP_BUILD)/run.log | head -n 12; \
	    [ "$$last" = "BENCH PASS" ] || { echo "discarded-lookup: failed (see $(LOOKUP_BUILD)/run.log)"; exit 1; }
	@echo "discarded-lookup: passed"
