NUM_THREADS ?= 4
BUILD       ?= build

# SOURCES
COMMON_RTL   := rtl/common/pf_pkg.sv $(filter-out rtl/common/pf_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TOP_ONLY_RTL := rtl/common/pf_sram_256x64.sv rtl/common/pf_sram_256x32.sv

pf_channel_RTL       = $(filter-out $(TOP_ONLY_RTL),$(COMMON_RTL)) $(sort $(wildcard rtl/channel/*.sv))
pf_channel_MACROS    = fakeram7_128x64 fakeram7_64x256
pf_channel_SDC      ?= constraints/pf_channel/func.sdc
pf_channel_SHIFT_SDC = constraints/pf_channel/shift.sdc

# The top reads the partition's declaration only and takes its layout views.
menkalinan_pf_RTL        = $(COMMON_RTL) rtl/channel/pf_channel.sv $(sort $(wildcard rtl/top/*.sv))
menkalinan_pf_MACROS     = fakeram_256x64 fakeram7_256x32
menkalinan_pf_SDC       ?= constraints/menkalinan_pf/func.sdc
menkalinan_pf_BLOCKS     = pf_channel
menkalinan_pf_BLOCK_LEFS = $(BUILD)/pf_channel/views/pf_channel.lef
menkalinan_pf_BLOCK_LIBS = $(BUILD)/pf_channel/views/pf_channel_slow.lib
menkalinan_pf_BLOCK_INSERTION = $(BUILD)/pf_channel/views/pf_channel_slow_insertion.txt

# Files read by one stage only are named by that stage.
FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/report.tcl flow/lib/final.tcl flow/lib/route_eco.tcl,$(sort $(wildcard flow/lib/*.tcl)))
PYTHON_EXE ?= /opt/eda/bin/python

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, never on a new date alone.
define update_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# STAGES OF ONE LEVEL
define flow_level
$(BUILD)/$(1)/synth.stamp: FORCE $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS)
	$$(call update_stamp,$$@,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) $(SYNTH_SCRIPT) tools/tools.mk mk/flow.mk)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_SOURCES="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_MACROS="$$($(1)_MACROS)" SYNTH_BLACKBOXES="$$($(1)_BLOCKS)" \
	SYNTH_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" SYNTH_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" NUM_THREADS=$(NUM_THREADS) \
	$$(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1)

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth/$(1).v $$($(1)_BLOCK_LEFS)
	$$(call update_stamp,$$@,$(BUILD)/$(1)/synth/$(1).v $$($(1)_SDC) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_LIB))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call layout_stage,$(1),floorplan)

$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/floorplan.odb
	$$(call update_stamp,$$@,$(BUILD)/$(1)/floorplan.odb $$($(1)_SDC) $$($(1)_BLOCK_LIBS) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(FLOW_LIB))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call layout_stage,$(1),place)

$(BUILD)/$(1)/clock.stamp: FORCE $(BUILD)/$(1)/place.odb $$($(1)_BLOCK_INSERTION)
	$$(call update_stamp,$$@,$(BUILD)/$(1)/place.odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) $$($(1)_BLOCK_LIBS) $$($(1)_BLOCK_INSERTION) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(FLOW_LIB) tools/layout_hooks.tcl)

$(BUILD)/$(1)/clock.odb: $(BUILD)/$(1)/clock.stamp
	$$(call layout_stage,$(1),clock)

$(BUILD)/$(1)/eco.stamp: FORCE $(BUILD)/$(1)/clock.odb
	$$(call update_stamp,$$@,$(BUILD)/$(1)/clock.odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(FLOW_LIB))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call layout_stage,$(1),eco)

$(BUILD)/$(1)/route.stamp: FORCE $(BUILD)/$(1)/eco.odb
	$$(call update_stamp,$$@,$(BUILD)/$(1)/eco.odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) flow/$(1)/setup.tcl flow/$(1)/route.tcl $(FLOW_LIB))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$$(call layout_stage,$(1),route)

$(BUILD)/$(1)/route_eco.stamp: FORCE $(BUILD)/$(1)/route.odb
	$$(call update_stamp,$$@,$(BUILD)/$(1)/route.odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) flow/$(1)/setup.tcl flow/$(1)/route_eco.tcl $(FLOW_LIB) flow/lib/route_eco.tcl tools/layout_hooks.tcl)

$(BUILD)/$(1)/route_eco.odb: $(BUILD)/$(1)/route_eco.stamp
	$$(call layout_stage,$(1),route_eco)

$(BUILD)/$(1)/final.stamp: FORCE $(BUILD)/$(1)/route_eco.odb $$($(1)_BLOCK_GDS)
	$$(call update_stamp,$$@,$(BUILD)/$(1)/route_eco.odb $$($(1)_BLOCK_GDS) $$($(1)_SDC) flow/$(1)/setup.tcl flow/$(1)/final.tcl $(FLOW_LIB) flow/lib/final.tcl flow/lib/merge_gds.py)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	$$(call layout_stage,$(1),final)
	$$(call merge_gds,$(1))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-clock $(1)-eco $(1)-route $(1)-route_eco $(1)-final
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-route_eco: $(BUILD)/$(1)/route_eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-clock: $(BUILD)/$(1)/clock.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
endef

define layout_stage
	@mkdir -p $(BUILD)/$(1)/logs
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) SHIFT_SDC_FILE=$($(1)_SHIFT_SDC) \
	BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
	NUM_THREADS=$(NUM_THREADS) $(LAYOUT_RUN) -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	|| (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
	@test -f $(BUILD)/$(1)/$(2).odb -a -f $(BUILD)/$(1)/$(2).def
	LEVEL=$(1) STAGE=$(2) FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) \
	BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" NUM_THREADS=$(NUM_THREADS) \
	$(LAYOUT_RUN) -log $(BUILD)/$(1)/logs/$(2)_report.log flow/lib/report.tcl > /dev/null \
	|| (tail -20 $(BUILD)/$(1)/logs/$(2)_report.log; mv $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).unreported.odb; exit 1)
endef

# GDS
# The kit's cell layouts and, for a macro without a layout, its LEF pins.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS  := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
pf_channel_MACRO_LEFS    = $(foreach macro,$(pf_channel_MACROS),$(KIT)/lef/$(macro).lef)
menkalinan_pf_MACRO_LEFS = $(foreach macro,$(menkalinan_pf_MACROS),$(KIT)/lef/$(macro).lef)
menkalinan_pf_BLOCK_GDS  = $(BUILD)/pf_channel/final.gds

define merge_gds
	$(PYTHON_EXE) flow/lib/merge_gds.py $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def $(KIT)/KLayout/asap7.lyt \
	  $(KIT_LEFS) $($(1)_MACRO_LEFS) $($(1)_BLOCK_LEFS) -- $(KIT_GDS) $($(1)_MACRO_LEFS) $($(1)_BLOCK_GDS) \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1)
endef

$(foreach level,pf_channel menkalinan_pf,$(eval $(call flow_level,$(level))))

.PHONY: synth floorplan place
synth: pf_channel-synth menkalinan_pf-synth
floorplan: pf_channel-floorplan menkalinan_pf-floorplan
place: pf_channel-place menkalinan_pf-place

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

doc/images/%_placed.png: $(BUILD)/%/place.odb flow/lib/picture.tcl
	@mkdir -p doc/images
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PICTURE_STAGE=place IMAGE=$(BUILD)/$*/placed_full.png $(PICTURE_RUN) flow/lib/picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1
	convert $(BUILD)/$*/placed_full.png -resize 1000x -colors 64 $@

doc/images/%_routed.png: $(BUILD)/%/final.odb flow/lib/picture.tcl
	@mkdir -p doc/images
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PICTURE_STAGE=final IMAGE=$(BUILD)/$*/routed_full.png $(PICTURE_RUN) flow/lib/picture.tcl \
	  > $(BUILD)/$*/logs/picture_routed.log 2>&1
	convert $(BUILD)/$*/routed_full.png -resize 1000x -colors 64 $@

.PHONY: pictures
pictures: doc/images/pf_channel_placed.png doc/images/menkalinan_pf_placed.png doc/images/pf_channel_routed.png doc/images/menkalinan_pf_routed.png

# The final stage writes each corner's parasitics beside its database.
$(BUILD)/%/final_slow.spef $(BUILD)/%/final_typical.spef $(BUILD)/%/final_fast.spef: $(BUILD)/%/final.odb
	@test -f $@
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	@test -f $@
$(BUILD)/%/final.v: $(BUILD)/%/final.odb
	@test -f $@
