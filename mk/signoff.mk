# SIGN-OFF
# Whole runs of the sign-off command at both levels, the partition first,
# since the top's run asks for the partition's, then the project's own
# checks on the final layouts. The own checks run with -k, so that each
# reports before make fails. Each run writes its figures to runs/signoff.csv,
# whose 'record' item asks for them; SIGNOFF_FLAGS= leaves them out.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?= --record

# A level whose verdict is FAIL leaves a mark, so that the top still runs and
# the own checks still report; the goal then fails at its end. The top's
# 'levels' item reads the partition's report whatever its verdict.
.PHONY: signoff signoff-own $(addprefix signoff-,$(LEVELS))
signoff: $(addprefix signoff-,$(LEVELS)) signoff-own
	@status=0; for level in $(LEVELS); do \
	  if [ -e $(BUILD)/signoff/$$level.failed ]; then echo "signoff: $$level ended SIGNOFF FAIL"; status=1; fi; \
	done; exit $$status

signoff-pf_channel: pf_channel-final
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/pf_channel.failed
	signoff run signoff/pf_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pf_channel \
	  || touch $(BUILD)/signoff/pf_channel.failed

signoff-menkalinan_pf: menkalinan_pf-final signoff-pf_channel
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/menkalinan_pf.failed
	signoff run signoff/menkalinan_pf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/menkalinan_pf \
	  || touch $(BUILD)/signoff/menkalinan_pf.failed

signoff-own: pf_channel-final menkalinan_pf-final
	$(MAKE) -k STAGE=final timing-flat skew layout-figures scan-shift
