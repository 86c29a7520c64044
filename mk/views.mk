# PARTITION VIEWS FOR THE TOP
# The views come from the clock stage until the partition is routed, and
# from the final stage with each corner's parasitics after that.
VIEW_STAGE   ?= final
VIEW_CORNERS := slow typical fast
VIEW_DIR      = $(BUILD)/pf_channel/views
VIEW_INPUTS   = $(BUILD)/pf_channel/$(VIEW_STAGE).odb \
                $(if $(filter final,$(VIEW_STAGE)),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/pf_channel/final_$(corner).spef))

$(BUILD)/pf_channel/views.stamp: FORCE $(VIEW_INPUTS)
	$(call update_stamp,$@,$(VIEW_INPUTS) $(pf_channel_SDC) flow/pf_channel/setup.tcl flow/pf_channel/views.tcl $(FLOW_LIB))

# Each view is written in a session of its own, from the constraints less
# their driving cells, which the timing model would count into every arc.
$(VIEW_DIR)/pf_channel.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pf_channel_$(corner).lib $(VIEW_DIR)/pf_channel_$(corner)_insertion.txt) &: $(BUILD)/pf_channel/views.stamp
	@mkdir -p $(VIEW_DIR) $(BUILD)/pf_channel/logs
	grep -v set_driving_cell $(pf_channel_SDC) > $(VIEW_DIR)/view.sdc
	for view in lef $(VIEW_CORNERS); do \
	  VIEW=$$view VIEW_STAGE=$(VIEW_STAGE) BUILD_DIR=$(BUILD)/pf_channel SDC_FILE=$(VIEW_DIR)/view.sdc NUM_THREADS=$(NUM_THREADS) \
	  $(LAYOUT_RUN) -log $(BUILD)/pf_channel/logs/views_$$view.log flow/pf_channel/views.tcl > /dev/null \
	  || { tail -20 $(BUILD)/pf_channel/logs/views_$$view.log; exit 1; }; \
	done

.PHONY: pf_channel-views
pf_channel-views: $(VIEW_DIR)/pf_channel.lef
