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

# A run passes only when its last line is BENCH PASS.
.PHONY: sim sim-power-on
sim: $(SIM_DIR)/files.f
	@fails=0; for test in $(SIM_TESTS); do \
	  $(call SIM_RUN,$(SIM_DIR)/files.f,$(SIM_SEED)) +test=$$test +seed=$(SIM_SEED) +period_ns=0.833 > $(SIM_DIR)/$$test.log 2>&1; \
	  if tail -1 $(SIM_DIR)/$$test.log | grep -qx 'BENCH PASS'; then echo "PASS  $$test"; else echo "FAIL  $$test: $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/$$test.log)"; fails=$$((fails + 1)); fi; \
	done; test $$fails -eq 0

# The short four-state run: the bench fails on any unknown control output
# once reset has acted, so the core reset run serves.
sim-power-on:
	$(MAKE) sim SIM_TESTS=reset_core
