# Bench runs in the four-state simulator, outside the sign-off command.
SIM_DIR := $(BUILD)/sim
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
SIM_TESTS ?= workload reset_core reset_link reset_cfg reset_sweep cancel full_buffer stream_degree credits_link ahb scan_shift
SIM_SEED ?= 1

$(SIM_DIR)/files.f: designs/menkalinan_pf.json FORCE
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; d = json.load(open("designs/menkalinan_pf.json")); print("\n".join(d["files"]))' > $@.new
	@printf '%s\n' sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv $(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram7_256x32.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v >> $@.new
	@python3 -c 'import json; d = json.load(open("designs/menkalinan_pf.json")); print("\n".join(d["bench"]["files"]))' >> $@.new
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
