# Power by part and by register group: sign-off's power check alone on a routed database, then the
# group table of scripts/power_groups.py from its instance power and activity. POWER_CONFIG and
# POWER_BUILD pick the stepping; the default is A0's release database.

POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_BUILD ?= $(BUILD)
POWER_OUT ?= $(POWER_BUILD)/power_groups

.PHONY: power-groups

power-groups: $(POWER_BUILD)/route/$(DESIGN).def
	CLK_PERIOD= $(SIGNOFF) run $(POWER_CONFIG) --only power -j $(SIGNOFF_CORES) --out $(POWER_OUT)
	$(PYTHON) scripts/power_groups.py --instances $(POWER_OUT)/power/instances.tsv \
	  --activity $(POWER_OUT)/activity/activity.tcl --def $< > $(POWER_OUT)/groups.txt \
	  || { cat $(POWER_OUT)/groups.txt; exit 1; }
	@cat $(POWER_OUT)/groups.txt
