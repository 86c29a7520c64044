# FLAT TIMING AND CLOCK SKEW
# Both read the top's netlist with the partition's netlist under its four
# copies. STAGE=final takes the routed netlists and the extracted SPEF of
# each corner. STAGE=clock takes the clock-stage databases, with parasitics
# estimated from the placement. Every input must exist, or the check fails.
# Another include sets a default STAGE of its own, so only a STAGE given on
# the command line or in the environment is taken here.
FLAT_STAGE := $(if $(filter command line environment,$(origin STAGE)),$(STAGE),final)

OWN_STA_DIR          ?= $(BUILD)/own_sta/$(FLAT_STAGE)
OWN_MODES            ?= func shift
OWN_CORNERS          ?= slow fast
SKEW_CORNERS         ?= $(if $(filter clock,$(FLAT_STAGE)),slow fast,slow typical fast)
PENDING_FILE         ?= signoff/pending
FLAT_SDC_DIR         ?= constraints/menkalinan_pf
FLAT_CHANNEL_SDC_DIR ?= constraints/pf_channel

FLAT_CHANNEL_DB ?= $(BUILD)/pf_channel/clock.odb
FLAT_TOP_DB     ?= $(BUILD)/menkalinan_pf/clock.odb

ifeq ($(FLAT_STAGE),clock)
flat_netlist = $(OWN_STA_DIR)/$(1).v
flat_spef    = $(OWN_STA_DIR)/$(1)_$(2).spef
else
flat_netlist = $(BUILD)/$(1)/final.v
flat_spef    = $(BUILD)/$(1)/final_$(2).spef
endif

# Netlist and SPEF of one corner, for the command line of either script.
flat_inputs = TOP_NETLIST=$(call flat_netlist,menkalinan_pf) CHANNEL_NETLIST=$(call flat_netlist,pf_channel) \
	TOP_SPEF=$(call flat_spef,menkalinan_pf,$(1)) CHANNEL_SPEF=$(call flat_spef,pf_channel,$(1)) \
	PENDING=$(PENDING_FILE) NUM_THREADS=$(NUM_THREADS)

.PHONY: timing-flat skew own-sta-inputs
own-sta-inputs:
	@test "$(FLAT_STAGE)" = clock -o "$(FLAT_STAGE)" = final || (echo "STAGE must be clock or final, not $(FLAT_STAGE)"; exit 1)
	@mkdir -p $(OWN_STA_DIR)
ifeq ($(FLAT_STAGE),clock)
	DATABASE=$(FLAT_CHANNEL_DB) LEVEL=pf_channel OUT_DIR=$(OWN_STA_DIR) NUM_THREADS=$(NUM_THREADS) \
	  $(LAYOUT_RUN) -log $(OWN_STA_DIR)/prepare_pf_channel.log scripts/flat_prepare.tcl > /dev/null \
	  || (tail -5 $(OWN_STA_DIR)/prepare_pf_channel.log; exit 1)
	DATABASE=$(FLAT_TOP_DB) LEVEL=menkalinan_pf OUT_DIR=$(OWN_STA_DIR) NUM_THREADS=$(NUM_THREADS) \
	  $(LAYOUT_RUN) -log $(OWN_STA_DIR)/prepare_menkalinan_pf.log scripts/flat_prepare.tcl > /dev/null \
	  || (tail -5 $(OWN_STA_DIR)/prepare_menkalinan_pf.log; exit 1)
endif

# Every mode and corner is run, one corner to a session, before the
# target fails on any of them.
timing-flat: own-sta-inputs
	@failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  name=flat_$${mode}_$${corner}; \
	  echo "flat timing: $$mode $$corner"; \
	  rm -f $(OWN_STA_DIR)/$$name.log $(OWN_STA_DIR)/$$name.rpt; \
	  MODE=$$mode CORNER=$$corner SDC_FILE=$(FLAT_SDC_DIR)/$$mode.sdc CHANNEL_SDC_FILE=$(FLAT_CHANNEL_SDC_DIR)/$$mode.sdc \
	  REPORT=$(OWN_STA_DIR)/$$name.rpt \
	  $(call flat_inputs,$$corner) \
	  $(LAYOUT_RUN) -log $(OWN_STA_DIR)/$$name.log scripts/flat_timing.tcl > /dev/null || failed=1; \
	  grep -E '^(FAIL|OPEN|PASS) ' $(OWN_STA_DIR)/$$name.log || tail -5 $(OWN_STA_DIR)/$$name.log; \
	done; done; \
	test $$failed -eq 0

skew: own-sta-inputs
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  echo "clock skew: $$corner"; \
	  rm -f $(OWN_STA_DIR)/skew_$$corner.log $(OWN_STA_DIR)/skew_$$corner.rpt; \
	  CORNER=$$corner SDC_FILE=$(FLAT_SDC_DIR)/func.sdc CHANNEL_SDC_FILE=$(FLAT_CHANNEL_SDC_DIR)/func.sdc \
	  REPORT=$(OWN_STA_DIR)/skew_$$corner.rpt \
	  $(call flat_inputs,$$corner) \
	  $(LAYOUT_RUN) -log $(OWN_STA_DIR)/skew_$$corner.log scripts/skew_report.tcl > /dev/null || failed=1; \
	  grep -E '^(FAIL|OPEN|PASS) ' $(OWN_STA_DIR)/skew_$$corner.log || tail -5 $(OWN_STA_DIR)/skew_$$corner.log; \
	done; \
	test $$failed -eq 0
