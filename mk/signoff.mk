# Sign-off: every stage rebuilt to GDS, the whole sign-off run and the project's own checks, then
# the A1 stepping on that database and the A2 stepping on A1's, each with its own run and checks,
# the spare maps, and the 110 MHz grade on the A2 masks. The whole runs go one after another.

# SIGNOFF_CHECKS narrows the run (--only lock, say) while the target itself is tried out. SIGNOFF_CLEAN=0
# keeps the stages that are already built, whose content stamps then decide what reruns.
SIGNOFF_CHECKS ?=
SIGNOFF_CLEAN ?= 1
SIGNOFF_RUN_OUT ?= $(BUILD)/signoff
SIGNOFF_CORES := 6
SIGNOFF_STEPS := signoff-run scan-sim xprop-sim spares-check routed-floorplan-check pad-terminals-check keepout-check \
  wide-spacing-check clock-check signoff-a1 spare-map signoff-a2 spare-map-a2 signoff-110 signoff-b0 signoff-b1 b1-spare-map

# A whole run renews runs/signoff.csv; a narrowed one records nothing
SIGNOFF_RECORD ?= $(if $(SIGNOFF_CHECKS),,--record)
ROUTED_DEF := $(BUILD)/route/$(DESIGN).def
ROUTED_DB := $(BUILD)/route/$(DESIGN).odb

# Sign-off reads the [files] of its configuration. A build folder other than the default gets a
# copy of the configuration with those paths moved there, under the same name.
ifeq ($(BUILD),build/$(DESIGN))
SIGNOFF_RUN_CONFIG := $(SIGNOFF_CONFIG)
else
SIGNOFF_RUN_CONFIG := $(BUILD)/config/$(notdir $(SIGNOFF_CONFIG))
endif

.PHONY: signoff signoff-run routed-floorplan-check pad-terminals-check keepout-check wide-spacing-check clock-check

signoff:
	@if [ "$(SIGNOFF_CLEAN)" = 1 ]; then $(MAKE) --no-print-directory clean-flow; fi
	@echo "== signoff: build to GDS"
	@$(MAKE) --no-print-directory gds || { echo "signoff: the build stopped, so nothing was checked"; \
	  echo "signoff: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step DFT_DB=$(ROUTED_DB) DFT_BUILD=$(BUILD)/dft; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff: failed:$$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/config/$(notdir $(SIGNOFF_CONFIG)): $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	sed 's|= "build/$(DESIGN)/|= "$(BUILD)/|' $< > $@
	@test "$$(grep -c '= "$(BUILD)/' $@)" = "$$(grep -c '= "build/$(DESIGN)/' $<)" \
	  || { echo "signoff: the [files] of $@ were not all moved to $(BUILD)"; rm -f $@; exit 1; }

# One sign-off run of a configuration into a folder, whole unless SIGNOFF_CHECKS narrows it. CLK_PERIOD is
# cleared, so that the configuration's modes alone set the core period.
signoff_run = CLK_PERIOD= $(SIGNOFF) run $(1) $(SIGNOFF_CHECKS) $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(2)

# The whole run unless SIGNOFF_CHECKS narrows it; its verdict is the exit status
signoff-run: $(SIGNOFF_RUN_CONFIG)
	$(call signoff_run,$(SIGNOFF_RUN_CONFIG),$(SIGNOFF_RUN_OUT))

# Floorplan and scan targets on the routed design
# The layer rule must first refuse a copy of the routed DEF with one signal wire planted on TopMetal1.
# FLOORPLAN_OUTLINE=final also holds utilization to its band, for a stepping whose outline is new.
FLOORPLAN_OUTLINE ?=
FLOORPLAN_SETTINGS = --settings flow/floorplan.tcl --settings flow/macros.tcl$(if $(FLOW_HOOK_FILES), \
  $(addprefix --settings ,$(FLOW_HOOK_FILES)))$(if $(filter final,$(FLOORPLAN_OUTLINE)), --final-outline)

routed-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --self-test --work $(BUILD)/floorplan_self_test
	awk '/^NETS/ { nets = 1 } nets && !planted && /^ *\+ ROUTED Metal/ { sub(/\+ ROUTED /, "+ ROUTED TopMetal1 ( 500000 1200000 ) ( 540000 * ) NEW "); planted = 1 } { print }' \
	  $(ROUTED_DEF) > $(BUILD)/floorplan_self_test/planted_top_metal.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/floorplan_self_test/planted_top_metal.def --settings flow/floorplan.tcl \
	    --settings flow/macros.tcl --signoff $(SIGNOFF_CONFIG) --stage routed --chains 4 > $(BUILD)/floorplan_self_test/planted.log 2>&1; then \
	  echo "floorplan check: a signal wire on TopMetal1 passed"; exit 1; fi
	@grep -h "layers/routing" $(BUILD)/floorplan_self_test/planted.log
	$(PYTHON) scripts/check_floorplan.py --def $(ROUTED_DEF) $(FLOORPLAN_SETTINGS) \
	  --signoff $(SIGNOFF_CONFIG) --stage routed --chains 4

# Each signal port's top-metal shape inside its bond pad, for the top-layer row of the pending list
pad-terminals-check:
	$(PYTHON) scripts/pad_terminals.py --self-test
	$(PYTHON) scripts/pad_terminals.py --def $(ROUTED_DEF) > $(BUILD)/pad_terminals.rpt || { cat $(BUILD)/pad_terminals.rpt; exit 1; }
	@tail -1 $(BUILD)/pad_terminals.rpt

# Nothing of any layer in the keep-out square of the GDS
keepout-check:
	$(KLAYOUT_PYTHON) flow/check_keepout.py --self-test
	$(KLAYOUT_PYTHON) flow/check_keepout.py --gds $(BUILD)/gds/$(DESIGN).gds --def $(ROUTED_DEF)

# The kit's spacing beside wide lines (Metal1 to Metal5, and TopMetal2's TM2.bR), wide lines
# against each other included, which the kit's deck leaves out
WIDE_SPACING_GDS ?= $(BUILD)/gds/$(DESIGN).gds

wide-spacing-check:
	$(KLAYOUT_PYTHON) scripts/wide_spacing.py --self-test
	$(KLAYOUT_PYTHON) scripts/wide_spacing.py --gds $(WIDE_SPACING_GDS) > $(dir $(WIDE_SPACING_GDS))wide_spacing.rpt \
	  || { cat $(dir $(WIDE_SPACING_GDS))wide_spacing.rpt; exit 1; }
	@tail -1 $(dir $(WIDE_SPACING_GDS))wide_spacing.rpt

# Clock tree report on the routed design's parasitics, which stops on a fault
clock-check:
	@mkdir -p $(BUILD)/clock_check
	INPUT_DB=$(ROUTED_DB) SPEF_DIR=$(BUILD)/route SDC=$(SDC) $(SCENES) RESULTS=$(BUILD)/clock_check \
	  $(LAYOUT_RUN) -log $(BUILD)/clock_check/clock_check.log flow/clock_check.tcl > /dev/null \
	  || { tail -20 $(BUILD)/clock_check/clock_check.log; exit 1; }
	cat $(BUILD)/clock_check/clock_trees.rpt

# Flow against sign-off timing on the same routed DEF, from the whole run's report. CORRELATION_BEFORE
# names the route report of an earlier flow on the same DEF, for a column of figures before the change,
# and CORRELATION_BEFORE_COMMIT the commit of that flow, whose routed DEF must be the same.
CORRELATION_BEFORE ?=
CORRELATION_BEFORE_COMMIT ?=

correlation:
	$(PYTHON) scripts/correlation.py --flow $(BUILD)/route/scenes.rpt --def $(ROUTED_DEF) --signoff $(SIGNOFF_RUN_OUT) \
	  $(if $(CORRELATION_BEFORE),--before $(CORRELATION_BEFORE) --before-commit $(CORRELATION_BEFORE_COMMIT) \
	    --before-def $(dir $(CORRELATION_BEFORE))$(DESIGN).def) --causes runs/correlation_causes.txt --output runs/correlation.rst
