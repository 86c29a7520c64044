# CI: function, the flow through detailed routing, early sign-off and the
# floorplan check. Each sign-off run gets its own output folder.

SIGNOFF_FUNCTION ?= lock,design,bench
CI_DIR := $(BUILD)/ci

.PHONY: ci-function ci-flow ci-early ci-floorplan
.PHONY: $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS)) $(addprefix ci-floorplan-,$(LEVELS))

ci-function: $(addprefix ci-function-,$(LEVELS))
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/$*-function

# The flow runs at full size as far as CI takes it, then each stage's
# figures are held to zero misses or a pending row.
# The top enters CI once the partition's typical and fast views exist, which
# its early sign-off needs.
CI_LEVELS := pf_channel
ci-flow: pf_channel-final
	tclsh scripts/check_flow.tcl pf_channel place
	tclsh scripts/check_flow.tcl pf_channel final

ci-early: ci-flow $(addprefix ci-early-,$(CI_LEVELS))
$(addprefix ci-early-,$(LEVELS)): ci-early-%: ci-flow
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def --out $(CI_DIR)/$*-early

ci-floorplan: ci-flow $(addprefix ci-floorplan-,$(CI_LEVELS))
$(addprefix ci-floorplan-,$(LEVELS)): ci-floorplan-%: ci-flow
	LEVEL=$* DEF=$(BUILD)/$*/place.def BLOCK_LEF=$(BUILD)/pf_channel/views/pf_channel.lef \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/check_floorplan.tcl
