# SIGN-OFF
# Whole runs of the sign-off command at both levels, the partition first,
# since the top's run asks for the partition's, then the project's own
# checks on the final layouts. The own checks run with -k, so that each
# reports before make fails.
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-own $(addprefix signoff-,$(LEVELS))
signoff: $(addprefix signoff-,$(LEVELS)) signoff-own

signoff-pf_channel: pf_channel-final
	signoff run signoff/pf_channel.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pf_channel

signoff-menkalinan_pf: menkalinan_pf-final signoff-pf_channel
	signoff run signoff/menkalinan_pf.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/menkalinan_pf

signoff-own: pf_channel-final menkalinan_pf-final
	$(MAKE) -k STAGE=final timing-flat skew layout-figures scan-shift
