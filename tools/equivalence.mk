# EQUIVALENCE OF NETLISTS WITH THE RTL
# STAGE picks the netlist: synth, final, or a layout stage whose database is
# written out as a netlist here (floorplan, place, clock, eco).
STAGE              ?= synth
EQUIV_DIR          ?= $(BUILD)/equiv
EQUIV_WALL_SECONDS ?= 1800
EQUIV_PLATFORM     := $(FLOW_HOME)/platforms/asap7

# The slow-corner cell libraries that synthesis reads, then the level's macros.
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                     $(wildcard $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
equiv_liberty = $(EQUIV_CELL_LIBS) $(foreach macro,$($(1)_MACROS),$(EQUIV_PLATFORM)/lib/NLDM/$(macro).lib)

# Outputs that the layout stitches to scan chains. At the top these are its
# own two chains only, because the partitions' chain outputs pass through the
# top unchanged and are compared.
pf_channel_SCAN_OUTPUTS    := scan_out
menkalinan_pf_SCAN_OUTPUTS := scan_out

# NETLIST OF ONE STAGE
define equiv_netlist
$(1)_SYNTH_DIR ?= $(BUILD)/$(1)/synth

ifeq ($(STAGE),synth)
$(1)_EQUIV_NETLIST = $$($(1)_SYNTH_DIR)/$(1).v
else ifeq ($(STAGE),final)
$(1)_EQUIV_NETLIST = $(BUILD)/$(1)/final.v
else
$(1)_EQUIV_NETLIST = $(EQUIV_DIR)/$(1)/$(STAGE).v
endif

$(EQUIV_DIR)/$(1)/%.v: $(BUILD)/$(1)/%.odb tools/equivalence/write_netlist.tcl
	@mkdir -p $(EQUIV_DIR)/$(1)
	LAYOUT_DB=$$< NETLIST=$$@ NUM_THREADS=$(NUM_THREADS) \
	$$(LAYOUT_RUN) -log $(EQUIV_DIR)/$(1)/write_$$*.log tools/equivalence/write_netlist.tcl > /dev/null \
	|| (tail -20 $(EQUIV_DIR)/$(1)/write_$$*.log; rm -f $$@; exit 1)

# CHECK
# The reference is written from the RTL on every call, in under a second.
# The checker refuses a path through a symbolic link, so it runs in the
# physical folder.
.PHONY: equivalence-$(1)
equivalence-$(1): $$($(1)_EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)/$(1)/ref
	$$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$$(call equiv_liberty,$(1))) \
	  $$(addprefix --blackbox ,$$($(1)_BLOCKS)) $$(addprefix --remove-port ,$$($(1)_SCAN_OUTPUTS)) \
	  --threads $(NUM_THREADS) -o $(EQUIV_DIR)/$(1)/ref/ref.v --findings $(EQUIV_DIR)/$(1)/ref/findings.txt \
	  $$($(1)_RTL) > $(EQUIV_DIR)/$(1)/ref/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(1)/ref/ref.log; exit 1)
	EQUIV_TEMPLATE=tools/equivalence/$(1).yaml EQUIV_DIR=$(EQUIV_DIR)/$(1)/check_$(STAGE) \
	EQUIV_REFERENCE=$(EQUIV_DIR)/$(1)/ref/ref.v EQUIV_NETLIST=$$< EQUIV_STAGES=$$($(1)_SYNTH_DIR)/stages \
	EQUIV_SCAN_OUTPUTS="$$($(1)_SCAN_OUTPUTS)" EQUIV_LIBERTY="$$(call equiv_liberty,$(1))" \
	EQUIV_THREADS=$(NUM_THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
	tclsh tools/equivalence/prepare.tcl
	status=0; (cd -P $(EQUIV_DIR)/$(1)/check_$(STAGE) && $$(EQUIV_TOOL) --config job.yaml) \
	  > $(EQUIV_DIR)/$(1)/check_$(STAGE)/run.log 2>&1 || status=$$$$?; \
	grep -h "Verdict" $(EQUIV_DIR)/$(1)/check_$(STAGE)/run.log || tail -5 $(EQUIV_DIR)/$(1)/check_$(STAGE)/run.log; \
	echo "equivalence of $(1) at $(STAGE): exit $$$$status"; exit $$$$status
endef

$(foreach level,pf_channel menkalinan_pf,$(eval $(call equiv_netlist,$(level))))

.PHONY: equivalence
equivalence: equivalence-pf_channel equivalence-menkalinan_pf
