# PARTITION VIEWS FOR THE TOP
# Each view is written in a session of its own, from the constraints less
# their driving cells, which the timing model would count into every arc.
$(BUILD)/pf_channel/views.stamp: FORCE $(BUILD)/pf_channel/clock.odb
	$(call update_stamp,$@,$(BUILD)/pf_channel/clock.odb $(pf_channel_SDC) flow/pf_channel/setup.tcl flow/pf_channel/views.tcl $(FLOW_LIB))

$(BUILD)/pf_channel/views/pf_channel.lef $(BUILD)/pf_channel/views/pf_channel_slow.lib &: $(BUILD)/pf_channel/views.stamp
	@mkdir -p $(BUILD)/pf_channel/views $(BUILD)/pf_channel/logs
	grep -v set_driving_cell $(pf_channel_SDC) > $(BUILD)/pf_channel/views/view.sdc
	for view in lef slow; do \
	  VIEW=$$view BUILD_DIR=$(BUILD)/pf_channel SDC_FILE=$(BUILD)/pf_channel/views/view.sdc NUM_THREADS=$(NUM_THREADS) \
	  $(LAYOUT_RUN) -log $(BUILD)/pf_channel/logs/views_$$view.log flow/pf_channel/views.tcl > /dev/null || exit 1; \
	done

.PHONY: pf_channel-views
pf_channel-views: $(BUILD)/pf_channel/views/pf_channel.lef
