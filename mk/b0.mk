# B0 stepping: the main flow's stages on the B0 RTL into build/b0, with the stage scripts of b0/flow
# The B0 RTL (b0-rtl, B0_RTL) comes from mk/b0_rtl.mk. Each stage runs in a make of its own that is
# started once that RTL exists.

B0_BUILD := build/b0
B0_HOOKS := b0/flow
B0_SIGNOFF_CONFIG := signoff/$(DESIGN)_b0.toml
B0_SIGNOFF_OUT ?= $(B0_BUILD)/signoff
B0_ROUTED_DB := $(B0_BUILD)/route/$(DESIGN).odb
B0_PLACED_DEF := $(B0_BUILD)/detail_place/$(DESIGN).def
B0_STAGES := synth floorplan global_place detail_place cts route gds equivalence
B0_MAKE = $(MAKE) --no-print-directory

# B0 keeps every spare flop and adds spare gates, so that every cell has nine gates in reach
B0_GATES_IN_REACH := 9
B0_SETTINGS = BUILD=$(B0_BUILD) RTL_FILES="$(B0_RTL)" FLOW_HOOKS=$(B0_HOOKS) SIGNOFF_CONFIG=$(B0_SIGNOFF_CONFIG) \
  SPARE_GATES_IN_REACH=$(B0_GATES_IN_REACH)

.PHONY: b0-synth b0-floorplan b0-global-place b0-place b0-cts b0-route b0-gds b0-equivalence b0-stage \
  b0-flow-checks b0-ci-flow b0-clock-report b0-early-check b0-floorplan-check b0-function-check signoff-b0 \
  signoff-b0-run b0-handoff b0-handoff-boundary b0-spare-map b0-spare-map-doc

# The hand-off views are the main flow's, written to build/b0/handoff
b0-synth b0-floorplan b0-global-place b0-place b0-cts b0-route b0-gds b0-equivalence b0-flow-checks b0-handoff: b0-rtl
	@$(B0_MAKE) b0-stage B0_STAGE=$(subst -,_,$(patsubst b0-%,%,$@))

b0-handoff-boundary: b0-rtl
	@$(B0_MAKE) $(B0_SETTINGS) handoff-boundary

b0-stage:
	@test -n "$(strip $(B0_RTL))" || { echo "b0: B0_RTL lists no file"; exit 1; }
	@$(B0_MAKE) $(B0_SETTINGS) $(subst flow_checks,flow-checks,$(B0_STAGE))

# Insertion and skew of the gated and the free-running clk sinks on the routed parasitics, after a
# copy of the database with one spare flop moved behind a clock gate has been refused
B0_CLOCK := $(B0_BUILD)/clock_gated

b0-clock-report: b0-route
	@mkdir -p $(B0_CLOCK)
	@echo "== gated clock report self-test: a spare flop behind a gate"
	@if INPUT_DB=$(B0_ROUTED_DB) SPEF_DIR=$(B0_BUILD)/route SDC=$(SDC) CORNERS=slow MODES=func RESULTS=$(B0_CLOCK)/planted PLANT=spare_flop \
	    $(LAYOUT_RUN) -log $(B0_CLOCK)/planted.log flow/gated_clock_report.tcl > /dev/null 2>&1; then \
	  echo "b0-clock-report: a spare flop behind a clock gate passed"; exit 1; fi
	@grep -h "Gated clock report:" $(B0_CLOCK)/planted.log | tail -1
	for corner in slow fast; do \
	  INPUT_DB=$(B0_ROUTED_DB) SPEF_DIR=$(B0_BUILD)/route SDC=$(SDC) CORNERS=$$corner MODES=func \
	    RESULTS=$(B0_CLOCK)/$$corner $(LAYOUT_RUN) -log $(B0_CLOCK)/$$corner.log flow/gated_clock_report.tcl \
	    > /dev/null || { tail -20 $(B0_CLOCK)/$$corner.log; exit 1; }; \
	done
	@cat $(B0_CLOCK)/slow/gated_sinks.rpt $(B0_CLOCK)/fast/gated_sinks.rpt

# Sign-off of B0: the whole run, recorded, unless SIGNOFF_CHECKS narrows it
signoff-b0-run:
	$(call signoff_run,$(B0_SIGNOFF_CONFIG),$(B0_SIGNOFF_OUT))

# The A0 checks on the B0 layout, each with B0's build folder, RTL, database and configuration, so
# that the stamps find the B0 build as it is and rebuild nothing from another RTL
B0_OWN_CHECKS := scan-sim xprop-sim spares-check routed-floorplan-check pad-terminals-check keepout-check wide-spacing-check \
  clock-check

$(addprefix b0-,$(B0_OWN_CHECKS)):
	@$(B0_MAKE) $(patsubst b0-%,%,$@) $(B0_SETTINGS) DFT_DB=$(B0_ROUTED_DB) DFT_BUILD=$(B0_BUILD)/dft \
	  FLOORPLAN_OUTLINE=final

SIGNOFF_B0_STEPS := signoff-b0-run $(addprefix b0-,$(B0_OWN_CHECKS)) b0-clock-report b0-equivalence

# Every stage rebuilt to GDS, then each step counted like the A0 sign-off
signoff-b0:
	@if [ "$(SIGNOFF_CLEAN)" = 1 ]; then rm -rf $(addprefix $(B0_BUILD)/,$(B0_STAGES) dft signoff); fi
	@echo "== signoff-b0: build to GDS"
	@$(B0_MAKE) b0-gds || { echo "signoff-b0: the build stopped, so nothing was checked"; \
	  echo "signoff-b0: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_B0_STEPS); do \
	  echo "== signoff-b0: $$step"; \
	  if $(B0_MAKE) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff-b0: failed:$$failures"; fi; \
	echo "signoff-b0: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CI: lock, design, bench, coverage and mutants of the B0 configuration, the B0 flow through
# placement with its early run and floorplan check, and the proof of its netlist
b0-function-check: b0-rtl
	$(SIGNOFF) run $(B0_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/b0_function

b0-ci-flow: b0-global-place b0-flow-checks b0-equivalence

b0-early-check: b0-place
	$(SIGNOFF) run $(B0_SIGNOFF_CONFIG) --early $(B0_PLACED_DEF) --out $(SIGNOFF_OUT)/b0_early

b0-floorplan-check: b0-place
	$(PYTHON) scripts/check_floorplan.py --def $(B0_PLACED_DEF) --settings flow/floorplan.tcl --settings flow/macros.tcl \
	  --settings $(B0_HOOKS)/outline.tcl --signoff $(B0_SIGNOFF_CONFIG) --stage placed --chains 4

# Spare map of B0 on its own routed DEF, since B0 takes no spare, with the spare check at B0's reach.
# It is kept out of build/b0/spares, which the A0 map's rules name whenever a B0 make sets BUILD.
B0_SPARES := $(B0_BUILD)/spare_map
B0_SPARE_DEF := $(B0_BUILD)/route/$(DESIGN).def
B0_SPARE_MAP := $(B0_SPARES)/spares.csv $(B0_SPARES)/spares.rst $(B0_SPARES)/spares.png

b0-spare-map: $(B0_SPARE_MAP)
	@grep -H -E '^(FAIL|spares:)' $(B0_SPARES)/b0_check.rpt
	@! grep -q '^spares: FAIL' $(B0_SPARES)/b0_check.rpt

$(B0_SPARES)/b0.sha: FORCE
	@test -f $(B0_SPARE_DEF) || { echo "b0-spare-map: no B0 DEF at $(B0_SPARE_DEF) (make b0-route)"; exit 1; }
	@$(STAMP) $@ $(B0_SPARE_DEF) scripts/check_spares.py FLOW_HOME=$(FLOW_HOME) GATES_IN_REACH=$(B0_GATES_IN_REACH)

$(B0_SPARES)/map.sha: FORCE | $(B0_SPARES)/b0.sha
	@$(STAMP) $@ $(B0_SPARES)/b0.sha scripts/spare_map.py

# As for A0, a FAIL of the check stays in the report and shows in the map
$(B0_SPARES)/b0_check.rpt: $(B0_SPARES)/b0.sha
	$(PYTHON) scripts/check_spares.py --def $(B0_SPARE_DEF) --gates-in-reach $(B0_GATES_IN_REACH) \
	  --self-test $(B0_SPARES)/selftest_check
	@status=0; $(PYTHON) scripts/check_spares.py --def $(B0_SPARE_DEF) --gates-in-reach $(B0_GATES_IN_REACH) > $@ \
	  || status=$$?; test $$status -le 1

$(B0_SPARE_MAP) &: $(B0_SPARES)/map.sha $(B0_SPARES)/b0_check.rpt
	$(KLAYOUT_PYTHON) scripts/spare_map.py --stepping B0 --base $(B0_SPARE_DEF) --base-check $(B0_SPARES)/b0_check.rpt \
	  --self-test $(B0_SPARES)/selftest_map
	$(KLAYOUT_PYTHON) scripts/spare_map.py --stepping B0 --base $(B0_SPARE_DEF) --base-check $(B0_SPARES)/b0_check.rpt \
	  --table $(B0_SPARES)/spares.csv --summary $(B0_SPARES)/spares.rst --picture $(B0_SPARES)/spares.png

b0-spare-map-doc: $(B0_SPARE_MAP)
	@mkdir -p doc/spares/b0
	cp $(B0_SPARE_MAP) doc/spares/b0/
