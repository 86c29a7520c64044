# HAND-OFF VIEWS
# Every view of a level comes from one copy of its final stage (database,
# netlist, GDS and parasitics) taken into HANDOFF_DIR/<level>/inputs, so that
# a flow run that rewrites build/ meanwhile cannot mix two layouts in one
# hand-off. The copy is checked against the hashes in the level's stamp.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_FINAL   := final.odb final.v final.gds $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef)

# The top also keeps the stamps of its synthesis and final stage, which hold
# the hashes of the partition views that its layout read.
menkalinan_pf_HANDOFF_RECORDS := synth.stamp final.stamp
handoff_files  = $(HANDOFF_FINAL) $($(1)_HANDOFF_RECORDS)
handoff_inputs = $(addprefix $(BUILD)/$(1)/,$(call handoff_files,$(1)))
handoff_libs      = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)

HANDOFF_SCRIPTS := mk/handoff.mk scripts/handoff_common.tcl scripts/handoff_sdc.tcl scripts/handoff_netlist.tcl \
	scripts/flat_common.tcl flow/pf_channel/views.tcl flow/menkalinan_pf/handoff_views.tcl $(FLOW_LIB)
pf_channel_HANDOFF_SOURCES    = $(HANDOFF_SCRIPTS) flow/pf_channel/setup.tcl $(wildcard constraints/pf_channel/*.sdc)
menkalinan_pf_HANDOFF_SOURCES = $(HANDOFF_SCRIPTS) flow/menkalinan_pf/setup.tcl $(wildcard constraints/menkalinan_pf/*.sdc)

# The top reads the partition as handed off: its abstract and each corner's
# timing view.
pf_channel_HANDOFF_BLOCKS    =
menkalinan_pf_HANDOFF_BLOCKS = $(HANDOFF_DIR)/pf_channel/pf_channel.lef $(call handoff_libs,pf_channel)
handoff_block_env = $(if $(filter menkalinan_pf,$(1)),BLOCK_LEFS=$(HANDOFF_DIR)/pf_channel/pf_channel.lef \
	BLOCK_LIBS=$(HANDOFF_DIR)/pf_channel/pf_channel_slow.lib)

define handoff_level
# INPUTS OF ONE LEVEL
$(HANDOFF_DIR)/$(1)/inputs.stamp: FORCE $(call handoff_inputs,$(1))
	$$(call update_stamp,$$@,$(call handoff_inputs,$(1)))

$(HANDOFF_DIR)/$(1)/scripts.stamp: FORCE
	$$(call update_stamp,$$@,$$($(1)_HANDOFF_SOURCES))

$(HANDOFF_DIR)/$(1)/inputs/copied.sha256: $(HANDOFF_DIR)/$(1)/inputs.stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)/inputs $(HANDOFF_DIR)/$(1)/logs
	@rm -f $$@
	for file in $(call handoff_files,$(1)); do \
	  cp $(BUILD)/$(1)/$$$$file $(HANDOFF_DIR)/$(1)/inputs/$$$$file.part && \
	  mv $(HANDOFF_DIR)/$(1)/inputs/$$$$file.part $(HANDOFF_DIR)/$(1)/inputs/$$$$file || exit 1; \
	done
	cd $(HANDOFF_DIR)/$(1)/inputs && sha256sum $(call handoff_files,$(1)) > copied.sha256.new
	@for file in $(call handoff_files,$(1)); do \
	  stamped=$$$$(grep " $(BUILD)/$(1)/$$$$file$$$$" $(HANDOFF_DIR)/$(1)/inputs.stamp | cut -d' ' -f1); \
	  copied=$$$$(grep " $$$$file$$$$" $(HANDOFF_DIR)/$(1)/inputs/copied.sha256.new | cut -d' ' -f1); \
	  test -n "$$$$stamped" -a "$$$$stamped" = "$$$$copied" \
	  || { echo "handoff $(1): $$$$file changed while it was copied; run the target again"; exit 1; }; \
	done
	mv $$@.new $$@

# COPIED VIEWS
# The GDS already holds the SRAMs (as empty cells of their names) and, at the
# top, the partition's layout, and the kit has one set of extraction rules,
# so these are the flow's files.
# Each is a second name of the copy, touched so that it is newer than the
# copy's hash list.
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/inputs/copied.sha256
	ln -f $(HANDOFF_DIR)/$(1)/inputs/final.gds $$@ && touch $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/inputs/copied.sha256
	ln -f $(HANDOFF_DIR)/$(1)/inputs/final.v $$@ && touch $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/inputs/copied.sha256
	ln -f $(HANDOFF_DIR)/$(1)/inputs/final_$$*.spef $$@ && touch $$@

# NETLIST WITH SUPPLY PINS
$(HANDOFF_DIR)/$(1)/$(1)_supply.v: $(HANDOFF_DIR)/$(1)/inputs/copied.sha256 $(HANDOFF_DIR)/$(1)/scripts.stamp $$($(1)_HANDOFF_BLOCKS)
	LEVEL=$(1) INPUT_DIR=$(HANDOFF_DIR)/$(1)/inputs OUT=$$@ $(call handoff_block_env,$(1)) NUM_THREADS=$(NUM_THREADS) \
	$$(LAYOUT_RUN) -log $(HANDOFF_DIR)/$(1)/logs/netlist.log scripts/handoff_netlist.tcl > /dev/null \
	|| { tail -20 $(HANDOFF_DIR)/$(1)/logs/netlist.log; rm -f $$@; exit 1; }

# CONSTRAINTS OF EACH MODE
# Written out as they stand on the final layout, so that they need neither
# the budget helper nor the flow. The session's own write_sdc is kept for
# the check.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: \
	  $(HANDOFF_DIR)/$(1)/inputs/copied.sha256 $(HANDOFF_DIR)/$(1)/scripts.stamp $$($(1)_HANDOFF_BLOCKS)
	@mkdir -p $(HANDOFF_DIR)/$(1)/checks
	LEVEL=$(1) INPUT_DIR=$(HANDOFF_DIR)/$(1)/inputs SDC_FILE=constraints/$(1)/$$*.sdc OUT=$$@ \
	WRITTEN=$(HANDOFF_DIR)/$(1)/checks/$(1)_$$*_written.sdc $(call handoff_block_env,$(1)) NUM_THREADS=$(NUM_THREADS) \
	$$(LAYOUT_RUN) -log $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log scripts/handoff_sdc.tcl > /dev/null \
	|| { tail -20 $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log; rm -f $$@; exit 1; }

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(call handoff_libs,$(1)) \
	$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_supply.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# ABSTRACTS AND TIMING VIEWS
# Each view is written in a session of its own, one corner to a session,
# from the functional constraints less their driving cells. The partition's
# come from its own view script, run on the copied final stage. The top's
# timing views are written flat, from both levels' copied netlists and
# parasitics, while its abstract reads the partition's.
$(HANDOFF_DIR)/pf_channel/pf_channel.lef $(call handoff_libs,pf_channel) &: \
	  $(HANDOFF_DIR)/pf_channel/inputs/copied.sha256 $(HANDOFF_DIR)/pf_channel/scripts.stamp
	grep -v set_driving_cell $(pf_channel_SDC) > $(HANDOFF_DIR)/pf_channel/view.sdc
	for view in lef $(HANDOFF_CORNERS); do \
	  VIEW=$$view VIEW_STAGE=final BUILD_DIR=$(HANDOFF_DIR)/pf_channel/inputs SDC_FILE=$(HANDOFF_DIR)/pf_channel/view.sdc \
	  NUM_THREADS=$(NUM_THREADS) $(LAYOUT_RUN) -log $(HANDOFF_DIR)/pf_channel/logs/views_$$view.log flow/pf_channel/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/pf_channel/logs/views_$$view.log; exit 1; }; \
	done
	ln -f $(HANDOFF_DIR)/pf_channel/inputs/views/pf_channel.lef $(HANDOFF_DIR)/pf_channel/pf_channel.lef
	for corner in $(HANDOFF_CORNERS); do \
	  ln -f $(HANDOFF_DIR)/pf_channel/inputs/views/pf_channel_$$corner.lib $(HANDOFF_DIR)/pf_channel/pf_channel_$$corner.lib || exit 1; \
	done

$(HANDOFF_DIR)/menkalinan_pf/menkalinan_pf.lef $(call handoff_libs,menkalinan_pf) &: \
	  $(HANDOFF_DIR)/menkalinan_pf/inputs/copied.sha256 $(HANDOFF_DIR)/menkalinan_pf/scripts.stamp $(menkalinan_pf_HANDOFF_BLOCKS) \
	  $(HANDOFF_DIR)/pf_channel/inputs/copied.sha256
	grep -v set_driving_cell $(menkalinan_pf_SDC) > $(HANDOFF_DIR)/menkalinan_pf/view.sdc
	for view in lef $(HANDOFF_CORNERS); do \
	  VIEW=$$view BUILD_DIR=$(HANDOFF_DIR)/menkalinan_pf/inputs SDC_FILE=$(HANDOFF_DIR)/menkalinan_pf/view.sdc \
	  HANDOFF_DIR=$(HANDOFF_DIR)/menkalinan_pf CHANNEL_DIR=$(HANDOFF_DIR)/pf_channel/inputs \
	  $(call handoff_block_env,menkalinan_pf) \
	  NUM_THREADS=$(NUM_THREADS) $(LAYOUT_RUN) -log $(HANDOFF_DIR)/menkalinan_pf/logs/views_$$view.log \
	  flow/menkalinan_pf/handoff_views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/menkalinan_pf/logs/views_$$view.log; exit 1; }; \
	done

.PHONY: handoff handoff-views
handoff-views: $(addprefix handoff-,$(LEVELS))
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

# CHECKS ON THE VIEWS
# Each check writes its verdict, and every one runs before the target fails.
# A check that runs past its time-out fails. They read only the hand-off
# folder, so handoff-check can be run again on its own without the flow.
# A timing view may differ from the layout by the size of the levels'
# remaining hold margins at most, since a larger error could hide a miss.
HANDOFF_TIMING_TOLERANCE ?= 5
HANDOFF_PENDING ?= signoff/pending
pf_channel_HANDOFF_PORTS    := host_req_addr[0] host_wr_addr[19] dct_rsp_data[0] deg_upd_valid cxl_s2m0_data[0] \
	cxl_snp_valid host_rsp_data[210] host_req_ready stat_hit cxl_m2s0_addr[0] cxl_clk
menkalinan_pf_HANDOFF_PORTS := host0_req_addr[0] host3_wr_addr[19] ahb_haddr[2] ahb_hwrite host0_rsp_data[210] \
	host3_req_ready ahb_hrdata[0] ahb_clk cxl0_clk cxl3_clk
pf_channel_HANDOFF_LAYOUT    :=
menkalinan_pf_HANDOFF_LAYOUT := --partition-lef $(HANDOFF_DIR)/pf_channel/pf_channel.lef \
	--partition-gds $(HANDOFF_DIR)/pf_channel/pf_channel.gds

HANDOFF_CHECK_TIMEOUT ?= 1800
handoff_verdict = verdict() { name=$$1; shift; timeout --foreground $(HANDOFF_CHECK_TIMEOUT) "$$@" > $(HANDOFF_DIR)/checks/$$name.log 2>&1; status=$$?; \
	  line=$$(grep -E '^(PASS|OPEN|FAIL) ' $(HANDOFF_DIR)/checks/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$line" | grep -qE '^(PASS|OPEN) '; then echo "$$line"; \
	  else echo "$${line:-FAIL  $$name: exit $$status without a verdict}"; failed=1; fi; }

define handoff_check_level
.PHONY: handoff-check-$(1)
handoff-check-$(1):
	@mkdir -p $(HANDOFF_DIR)/checks
	@failed=0; $$(handoff_verdict); \
	verdict layout_$(1) $(PYTHON_EXE) scripts/handoff_check_layout.py --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
	  --gds $(HANDOFF_DIR)/$(1)/$(1).gds $($(1)_HANDOFF_LAYOUT) --report $(HANDOFF_DIR)/checks/layout_$(1).rpt \
	  $(if $($(1)_HANDOFF_RECORDS),--stamps $(addprefix $(HANDOFF_DIR)/$(1)/inputs/,$($(1)_HANDOFF_RECORDS))); \
	verdict netlist_$(1) python3 scripts/handoff_check_netlist.py --top $(1) --plain $(HANDOFF_DIR)/$(1)/$(1).v \
	  --supply $(HANDOFF_DIR)/$(1)/$(1)_supply.v --report $(HANDOFF_DIR)/checks/netlist_$(1).rpt; \
	for mode in $(HANDOFF_MODES); do \
	  verdict sdc_$(1)_$$$$mode env LEVEL=$(1) INPUT_DIR=$(HANDOFF_DIR)/$(1)/inputs SDC_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc \
	    WRITTEN=$(HANDOFF_DIR)/$(1)/checks/$(1)_$$$$mode\_written.sdc REPORT=$(HANDOFF_DIR)/checks/sdc_$(1)_$$$$mode.rpt \
	    $(call handoff_block_env,$(1)) NUM_THREADS=$(NUM_THREADS) $$(LAYOUT_RUN) scripts/handoff_check_sdc.tcl; \
	done; \
	for corner in slow fast; do \
	  verdict timing_$(1)_$$$$corner env LEVEL=$(1) CORNER=$$$$corner INPUT_DIR=$(HANDOFF_DIR)/$(1)/inputs \
	    CHANNEL_INPUT_DIR=$(HANDOFF_DIR)/pf_channel/inputs LIBERTY=$(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.lib \
	    SDC_FILE=$(HANDOFF_DIR)/$(1)/$(1)_func.sdc PORTS='$($(1)_HANDOFF_PORTS)' TOLERANCE=$(HANDOFF_TIMING_TOLERANCE) \
	    REPORT=$(HANDOFF_DIR)/checks/timing_$(1)_$$$$corner.rpt PENDING=$(HANDOFF_PENDING) NUM_THREADS=$(NUM_THREADS) $$(LAYOUT_RUN) scripts/handoff_check_timing.tcl; \
	done; \
	test $$$$failed -eq 0
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_check_level,$(level))))

.PHONY: handoff-check
handoff-check:
	@$(MAKE) --no-print-directory -k $(addprefix handoff-check-,$(LEVELS))
