# Four-state simulation of the bench: one run per test, exit status kept.
SIM_RUN = poppy sim -f $(1) --top menkalinan_pf_tb --seed $(2) --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(NUM_THREADS)

# Gate-level scan shift bench of a netlist, without timing.
SCAN_SIM_RUN = poppy sim -f $(1) --top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(NUM_THREADS)

# Four-state simulation of the gated-array bench: one run per test.
GATING_SIM_RUN = poppy sim -f $(1) --top pf_gating_tb --seed $(2) --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(NUM_THREADS)

# The same from a random two-state start of the design, seeded by the run.
GATING_RANDOM_START_RUN = $(call GATING_SIM_RUN,$(1),$(2)) --two-state=random:$(2) --two-state-module menkalinan_pf
