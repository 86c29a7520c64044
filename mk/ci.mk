# CI: function and mutants, the flow of both levels through detailed
# routing, early sign-off, the floorplan check and the equivalence proofs.
# Each sign-off run gets its own output folder.

SIGNOFF_FUNCTION ?= lock,design,bench,mutants
CI_DIR := $(BUILD)/ci

.PHONY: ci-function ci-flow ci-early ci-floorplan ci-equivalence
.PHONY: $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS)) $(addprefix ci-floorplan-,$(LEVELS))

ci-function: $(addprefix ci-function-,$(LEVELS))
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_THREADS) --out $(CI_DIR)/$*-function

# The flow runs at full size, then each stage's figures are held to zero
# misses or a pending row.
# The committed bump sites must be the ones that the top's floorplan writes.
ci-flow: pf_channel-final menkalinan_pf-final
	for level in $(LEVELS); do \
	  tclsh scripts/check_flow.tcl $$level place && tclsh scripts/check_flow.tcl $$level final || exit 1; \
	done
	tail -n +4 signoff/menkalinan_pf_bumps.toml | cmp - $(BUILD)/menkalinan_pf/bumps.toml

ci-early: ci-flow $(addprefix ci-early-,$(LEVELS))
$(addprefix ci-early-,$(LEVELS)): ci-early-%: ci-flow
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def -j $(NUM_THREADS) --out $(CI_DIR)/$*-early

ci-floorplan: ci-flow $(addprefix ci-floorplan-,$(LEVELS))
$(addprefix ci-floorplan-,$(LEVELS)): ci-floorplan-%: ci-flow
	LEVEL=$* DEF=$(BUILD)/$*/final.def BLOCK_LEF=$(BUILD)/pf_channel/views/pf_channel.lef \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/check_floorplan.tcl

ci-equivalence: ci-flow
	$(MAKE) STAGE=final equivalence
