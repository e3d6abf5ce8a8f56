# ==============================================================================
# proofs.mk
# Equivalence proofs of surviving mutants at a module's pins
# ==============================================================================

.PHONY: mutant-proofs

# A surviving mutant that changes no port is proved equal to its module. Each
# proof runs on a copy of the RTL module with the mutation patched in; a
# second patch, a mutant that does change an output, must fail the same
# miter, so that the proof is seen to fail once.
PROOF_BUILD := $(BUILD)/mutant_proofs
PROOF_CASES := tests/mutant_proofs

# $(1) proof, $(2) RTL file, $(3) module, $(4) its name in the miter, $(5)
# runs that must pass, $(6) the run whose settings the failing mutant takes
define mutant_proof
mutant-proof-$(1):
	@rm -rf $(PROOF_BUILD)/$(1); mkdir -p $(PROOF_BUILD)/$(1)
	@for run in $(5) bad; do \
	    dir=$(PROOF_BUILD)/$(1)/$$$$run; mkdir -p $$$$dir; \
	    cp $(PROOF_CASES)/$(1)/*.sv $(PROOF_CASES)/$(1)/*.sby $$$$dir/; \
	    cp $(PROOF_CASES)/$(1)/$(6).sby $$$$dir/bad.sby; \
	    sed 's/^module $(3) /module $(4) /' $(2) > $$$$dir/original.sv; \
	    patch_file=mutant.patch; [ $$$$run = bad ] && patch_file=bad.patch; \
	    cp $$$$dir/original.sv $$$$dir/mutant.sv; \
	    patch -s $$$$dir/mutant.sv $(PROOF_CASES)/$(1)/$$$$patch_file || exit 1; \
	done
	@status=0; \
	for run in $(5); do \
	    (cd $(PROOF_BUILD)/$(1)/$$$$run && timeout 900 sby -f $$$$run.sby > sby.log 2>&1); \
	    if grep -q 'DONE (PASS' $(PROOF_BUILD)/$(1)/$$$$run/sby.log; then echo "$(1) $$$$run: proved"; \
	    else echo "$(1) $$$$run: not proved, see $(PROOF_BUILD)/$(1)/$$$$run/sby.log"; status=1; fi; \
	done; \
	(cd $(PROOF_BUILD)/$(1)/bad && timeout 900 sby -f bad.sby > sby.log 2>&1); \
	if grep -q 'DONE (FAIL' $(PROOF_BUILD)/$(1)/bad/sby.log; then echo "$(1) failing mutant: fails as expected"; \
	else echo "$(1) failing mutant: did not fail, see $(PROOF_BUILD)/$(1)/bad/sby.log"; status=1; fi; \
	exit $$$$status
endef

$(eval $(call mutant_proof,mbist,rtl/common/sgdma_mbist.sv,sgdma_mbist,mbist_original,slice top,slice))
$(eval $(call mutant_proof,command_queue,rtl/top/sgdma_fifo.sv,sgdma_fifo,fifo_original,queue,queue))

mutant-proofs: mutant-proof-mbist mutant-proof-command_queue
