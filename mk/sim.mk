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
# that it holds.
GATING_DIR   := $(BUILD)/sim_gating
GATING_TESTS ?= misses bypass sweep resets cancel_wait deep reset_overlap power_on_first attach_gearbox full_rate full_rate_held queue_room reset_pinned dct_burst degree_hold

# One gated-array run: $(1) its name, $(2) the simulator command, $(3) plusargs, $(4) the log without its suffix.
# A run passes when the simulator exits cleanly and its last line is BENCH PASS.
define GATING_CHECK
$(2) $(3) > $(4).log 2> $(4).err; \
status=$$?; \
if [ $$status -eq 0 ] && tail -1 $(4).log | grep -qx 'BENCH PASS'; then echo "PASS  $(1)"; \
else echo "FAIL  $(1) (exit $$status): $$(grep -m1 'BENCH FAIL' $(4).log)"; fails=$$((fails + 1)); fi
endef

$(GATING_DIR)/files.f: $(SIM_DIR)/files.f
	@mkdir -p $(GATING_DIR)
	@grep -v '^tb/' $< | grep -v '^model/pf_scoreboard_pkg.sv$$' | grep -v '^model/pf_link_pkg.sv$$' > $@.new
	@printf '%s\n' tb_gating/pf_gating_pkg.sv tb_gating/pf_gating_host.sv tb_gating/pf_gating_port.sv tb_gating/pf_gating_tb.sv >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: sim-gating sim-power-on-random sim-full-rate-size
sim-gating: $(GATING_DIR)/files.f
	@fails=0; for test in $(GATING_TESTS); do \
	  $(call GATING_CHECK,$$test,$(call GATING_SIM_RUN,$(GATING_DIR)/files.f,$(SIM_SEED)),+test=$$test +seed=$(SIM_SEED) +period_ns=0.833,$(GATING_DIR)/$$test); \
	done; test $$fails -eq 0

# POWER-ON FROM RANDOM STARTS
# The first demand after power-on, from a random start state of the design
# for each seed. Every run is short, so the seeds run one after another.
POWER_ON_SEEDS ?= 200

sim-power-on-random: $(GATING_DIR)/files.f
	@mkdir -p $(GATING_DIR)/power_on
	@rm -f $(GATING_DIR)/power_on/seed_*
	@fails=0; for seed in $$(seq 1 $(POWER_ON_SEEDS)); do \
	  $(call GATING_CHECK,power_on_first seed $$seed,$(call GATING_RANDOM_START_RUN,$(GATING_DIR)/files.f,$$seed),+test=power_on_first +seed=$$seed +period_ns=0.833,$(GATING_DIR)/power_on/seed_$$seed) \
	    > $(GATING_DIR)/power_on/seed_$$seed.verdict; \
	  grep -v '^PASS' $(GATING_DIR)/power_on/seed_$$seed.verdict; \
	done; \
	failed=$$(grep -l '^FAIL' $(GATING_DIR)/power_on/seed_*.verdict | wc -l); \
	echo "power_on_first: $$failed of $(POWER_ON_SEEDS) random starts failed"; test $$failed -eq 0

# FULL RATE AT THE PLANNED SIZE
# The sign-off build keeps the package's buffer size. This target repeats
# both full-rate runs with a copy of the package set to FULL_RATE_ENTRIES.
FULL_RATE_ENTRIES ?= 64
FULL_RATE_SEEDS ?= 1 2 3 4 5 6 7 8
FULL_RATE_TESTS := full_rate full_rate_held
FULL_RATE_DIR := $(GATING_DIR)/entries_$(FULL_RATE_ENTRIES)

sim-full-rate-size: $(GATING_DIR)/files.f
	@mkdir -p $(FULL_RATE_DIR)
	sed 's/CHANNEL_BUFFER_ENTRIES = [0-9]*;/CHANNEL_BUFFER_ENTRIES = $(FULL_RATE_ENTRIES);/' rtl/common/pf_pkg.sv > $(FULL_RATE_DIR)/pf_pkg.sv
	grep -q 'CHANNEL_BUFFER_ENTRIES = $(FULL_RATE_ENTRIES);' $(FULL_RATE_DIR)/pf_pkg.sv
	sed 's#^rtl/common/pf_pkg.sv$$#$(FULL_RATE_DIR)/pf_pkg.sv#' $(GATING_DIR)/files.f > $(FULL_RATE_DIR)/files.f
	@fails=0; for seed in $(FULL_RATE_SEEDS); do for test in $(FULL_RATE_TESTS); do \
	  $(call GATING_CHECK,$$test seed $$seed at $(FULL_RATE_ENTRIES) entries,$(call GATING_SIM_RUN,$(FULL_RATE_DIR)/files.f,$$seed),+test=$$test +seed=$$seed +period_ns=0.833,$(FULL_RATE_DIR)/$${test}_$$seed); \
	done; done; test $$fails -eq 0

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
