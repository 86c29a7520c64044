# Bench runs in the four-state simulator, outside the sign-off command.
SIM_DIR := $(BUILD)/sim
SIM_DESIGN ?= designs/menkalinan_pf.json
KIT_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_TESTS ?= workload reset_core reset_link reset_cfg reset_sweep cancel full_buffer stream_degree credits_link ahb scan_shift
SIM_SEED ?= 1

# SRAM MODELS
# The kit's models of fakeram_256x64 and fakeram7_256x32 OR a write into the
# row, so the project's own models stand in for every SRAM.
SIM_MODELS := sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv

$(SIM_DIR)/files.f: $(SIM_DESIGN) $(SIM_MODELS) FORCE
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["files"]))' > $@.new
	@printf '%s\n' $(SIM_MODELS) $(KIT_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  $(KIT_STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v >> $@.new
	@python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["bench"]["files"]))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A run passes only when the simulator exits cleanly and the last line of the
# bench's output is BENCH PASS. The simulator's own warnings go to a separate
# file, since they follow the bench's last line.
.PHONY: sim sim-power-on
sim: $(SIM_DIR)/files.f
	@fails=0; for test in $(SIM_TESTS); do \
	  $(call SIM_RUN,$(SIM_DIR)/files.f,$(SIM_SEED)) +test=$$test +seed=$(SIM_SEED) +period_ns=0.833 > $(SIM_DIR)/$$test.log 2> $(SIM_DIR)/$$test.err; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(SIM_DIR)/$$test.log | grep -qx 'BENCH PASS'; then echo "PASS  $$test"; \
	  else echo "FAIL  $$test (exit $$status): $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/$$test.log)"; fails=$$((fails + 1)); fi; \
	done; test $$fails -eq 0

# The short four-state run: the bench fails on any unknown control output
# once reset has acted, so the core reset run serves.
sim-power-on:
	$(MAKE) sim SIM_TESTS=reset_core

# GATED-ARRAY BENCH
# The extra bench of the partition's sign-off configuration, with every run
# that it holds. The deep run is a listed miss (see the verification note)
# and is left out of the sign-off configuration, so this target fails
# until it passes.
GATING_DIR   := $(BUILD)/sim_gating
GATING_TESTS ?= misses bypass sweep resets cancel_wait deep

.PHONY: sim-gating
sim-gating: $(SIM_DIR)/files.f
	@mkdir -p $(GATING_DIR)
	@grep -v '^tb/' $(SIM_DIR)/files.f | grep -v '^model/pf_scoreboard_pkg.sv$$' | grep -v '^model/pf_link_pkg.sv$$' > $(GATING_DIR)/files.f
	@printf '%s\n' tb_gating/pf_gating_pkg.sv tb_gating/pf_gating_host.sv tb_gating/pf_gating_port.sv tb_gating/pf_gating_tb.sv >> $(GATING_DIR)/files.f
	@fails=0; for test in $(GATING_TESTS); do \
	  $(call GATING_SIM_RUN,$(GATING_DIR)/files.f,$(SIM_SEED)) +test=$$test +seed=$(SIM_SEED) +period_ns=0.833 > $(GATING_DIR)/$$test.log 2> $(GATING_DIR)/$$test.err; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(GATING_DIR)/$$test.log | grep -qx 'BENCH PASS'; then echo "PASS  $$test"; \
	  else echo "FAIL  $$test (exit $$status): $$(grep -m1 'BENCH FAIL' $(GATING_DIR)/$$test.log)"; fails=$$((fails + 1)); fi; \
	done; test $$fails -eq 0

# MUTANT PROOFS
# A survivor of the partition's mutant draw that changes nothing at the pins
# is proved equal to the RTL on its own module. The mutated copy is made here
# and must differ from the RTL in the module name and the mutated line alone.
# The kit's clock gate cells are read as black boxes, the same in both copies.
# Neither copy may stay marked as top, or flattening drops the other one.
PROOF_DIR := $(BUILD)/mutant_proofs

.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(PROOF_DIR)
	sed -e "s/response_valid <= 1'b0;/response_valid <= 1'b1;/" -e 's/^module pf_shared_if$$/module pf_shared_if_mutant/' \
	  rtl/channel/pf_shared_if.sv > $(PROOF_DIR)/pf_shared_if_mutant.sv
	test $$(diff rtl/channel/pf_shared_if.sv $(PROOF_DIR)/pf_shared_if_mutant.sv | grep -c '^>') -eq 2
	echo response_valid > $(PROOF_DIR)/response_valid.unmatched
	printf '%s\n' 'read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib' \
	  'read_slang rtl/common/pf_pkg.sv rtl/common/pf_clock_gate.sv rtl/channel/pf_shared_if.sv $(PROOF_DIR)/pf_shared_if_mutant.sv --top pf_shared_if --top pf_shared_if_mutant' \
	  'proc' 'memory' 'setattr -mod -unset top' 'flatten' 'opt_clean' 'equiv_make -blacklist $(PROOF_DIR)/response_valid.unmatched pf_shared_if pf_shared_if_mutant equiv' \
	  'hierarchy -top equiv' 'equiv_simple -seq 4' 'equiv_induct -seq 4' 'equiv_status -assert' > $(PROOF_DIR)/response_valid.ys
	yosys -q -l $(PROOF_DIR)/response_valid.log -s $(PROOF_DIR)/response_valid.ys
	@echo "PROOF PASS response_valid reset value"
