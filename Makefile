# Menkalinan-PF: RTL, bench, flow and sign-off for both levels.

NUM_THREADS ?= 4
BUILD := build
LEVELS := pf_channel menkalinan_pf

.PHONY: all test ci
all: test

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

# CI
test: ci
ci: ci-function ci-flow ci-early ci-floorplan ci-equivalence
