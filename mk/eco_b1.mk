# B1 stepping: metal-only changes on B0's routed database
# The B1 RTL is the B0 RTL with the patches of eco/b1 applied on top. The change reads the routed B0
# database in place and builds into build/b1.

B1_BUILD := build/b1
B1_RTL_DIR := $(B1_BUILD)/rtl
B1_RTL := $(patsubst rtl/%,$(B1_RTL_DIR)/%,$(RTL_FILES))
B1_PATCHES := eco/b1/temporal_bypass.patch eco/b1/frame_done.patch
B1_STAMPS := $(B1_BUILD)/stamps
B1_SIGNOFF_CONFIG := signoff/$(DESIGN)_b1.toml
B1_DESIGN := designs/$(DESIGN)_b1.json

.PHONY: b1-rtl b1-synth

b1-rtl: $(B1_RTL_DIR)/patched
b1-synth: $(B1_BUILD)/synth/$(DESIGN).v

# B1 RTL
$(B1_STAMPS)/rtl.sha: FORCE | b0-rtl
	@$(STAMP) $@ $(B0_RTL) $(B1_PATCHES)

$(B1_RTL_DIR)/patched: $(B1_STAMPS)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(B0_RTL) $(@D)/
	for patch in $(B1_PATCHES); do patch -p1 -d $(B1_BUILD) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Synthesis of the B1 RTL, for the proof and for sign-off's netlist comparison
$(B1_STAMPS)/synth.sha: FORCE | $(B1_RTL_DIR)/patched
	@$(STAMP) $@ $(B1_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) CLK_PERIOD=$(CLK_PERIOD) LANES=$(LANES) \
	  "SYNTH=$(SYNTH_VERSION)"

$(B1_BUILD)/synth/$(DESIGN).v: override BUILD := $(B1_BUILD)
$(B1_BUILD)/synth/$(DESIGN).v: $(B1_STAMPS)/synth.sha
	@mkdir -p $(@D)
	TOP=$(DESIGN) LANES=$(LANES) SDC=$(SDC) RTL_FILES="$(B1_RTL)" RESULTS=$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: eco-b1 eco-b1-route eco-b1-gates eco-b1-timing eco-b1-gds eco-b1-xor eco-b1-equivalence eco-b1-layers \
  eco-b1-spares

eco-b1: eco-b1-gates eco-b1-timing eco-b1-xor eco-b1-equivalence eco-b1-spares
eco-b1-route: $(B1_BUILD)/route/$(DESIGN).odb
eco-b1-gates: $(B1_BUILD)/gate_count.rpt
eco-b1-timing: $(B1_BUILD)/timing/stages.rpt
eco-b1-gds: $(B1_BUILD)/gds/$(DESIGN).gds
eco-b1-xor: $(B1_BUILD)/xor_b0.rst
eco-b1-equivalence: $(B1_BUILD)/equivalence/passed
eco-b1-spares: $(B1_BUILD)/spares.rpt

# The change on the routed B0 database, which is read in place and never written
B1_SCRIPTS := eco/b1/apply.tcl eco/b1/scan_enable.tcl eco/b1/ring_spacing.tcl eco/a1/netlist_query.tcl eco/spare_edit.tcl eco/reach_rule.tcl flow/setup.tcl \
  flow/report.tcl $(SDC_FILES) CLK_PERIOD=$(CLK_PERIOD)
B1_USED := $(B1_BUILD)/route/spares_used.tsv

$(B1_STAMPS)/route.sha: FORCE | $(B0_ROUTED_DB)
	@$(STAMP) $@ $(B0_ROUTED_DB) $(B1_SCRIPTS) "LAYOUT=$(LAYOUT_VERSION)"

$(B1_BUILD)/route/$(DESIGN).odb: $(B1_STAMPS)/route.sha
	@mkdir -p $(@D)
	INPUT_DB=$(B0_ROUTED_DB) SDC=$(SDC) RESULTS=$(@D) $(LAYOUT_RUN) -log $(@D)/apply.log \
	  eco/b1/apply.tcl > /dev/null || { tail -20 $(@D)/apply.log; exit 1; }

# Spares used by each change, once the report has refused the B0 DEF as a changed one
$(B1_BUILD)/gate_count.rpt: $(B1_BUILD)/route/$(DESIGN).odb eco/a1/gate_count.py
	$(PYTHON) eco/a1/gate_count.py --self-test --before $(B0_BUILD)/route/$(DESIGN).def \
	  --after $(B1_BUILD)/route/$(DESIGN).def --used $(B1_USED)
	$(PYTHON) eco/a1/gate_count.py --before $(B0_BUILD)/route/$(DESIGN).def --after $(B1_BUILD)/route/$(DESIGN).def \
	  --used $(B1_USED) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Setup slack of the changed stages at slow and hold slack at fast, in B0 and B1, on the change
# script's own extraction
B1_TIMING := $(B1_BUILD)/timing

define b1_stage_slack
	DB=$(1) SPEF=$(2) USED=$(3) ENDPOINTS=$(B1_TIMING)/endpoints.txt SDC=$(SDC) STAGE_CORNER=$(4) PATH_DELAY=$(5) \
	  REPORT=$(B1_TIMING)/$(6).rpt $(LAYOUT_RUN) -log $(B1_TIMING)/$(6).log eco/a2/stage_slack.tcl > /dev/null \
	  || { tail -5 $(B1_TIMING)/$(6).log; exit 1; }
endef

$(B1_TIMING)/stages.rpt: $(B1_BUILD)/route/$(DESIGN).odb eco/a2/stage_slack.tcl eco/stage_timing.tcl
	@mkdir -p $(@D)
	$(call b1_stage_slack,$<,$(B1_BUILD)/route/$(DESIGN).spef,$(B1_USED),slow,max,b1_setup_slow)
	$(call b1_stage_slack,$<,$(B1_BUILD)/route/$(DESIGN).fast.spef,$(B1_USED),fast,min,b1_hold_fast)
	$(call b1_stage_slack,$(B0_ROUTED_DB),$(B0_BUILD)/route/$(DESIGN).slow.spef,none,slow,max,b0_setup_slow)
	$(call b1_stage_slack,$(B0_ROUTED_DB),$(B0_BUILD)/route/$(DESIGN).fast.spef,none,fast,min,b0_hold_fast)
	@for run in b0_setup_slow b1_setup_slow b0_hold_fast b1_hold_fast; do \
	  grep -h -E 'stage_(setup|hold)_slack_ns' $(@D)/$$run.rpt | sed "s/^/$$run /"; done > $@
	@cat $@

# GDS of the B1 layout and the XOR against B0: nothing below Metal1 may differ, and on Metal1 and up
# every difference must touch a wire of a net that the change rerouted
$(B1_STAMPS)/gds.sha: FORCE | $(B1_BUILD)/route/$(DESIGN).odb
	@$(STAMP) $@ $(B1_BUILD)/route/$(DESIGN).def $(ECO_GDS_INPUTS)

$(B1_BUILD)/gds/$(DESIGN).gds: $(B1_STAMPS)/gds.sha
	$(call eco_gds,$(B1_BUILD)/route/$(DESIGN).def)

$(B1_BUILD)/xor_b0.rst: $(B0_BUILD)/gds/$(DESIGN).gds $(B1_BUILD)/gds/$(DESIGN).gds eco/a1/xor_base.py
	$(KLAYOUT_PYTHON) eco/a1/xor_base.py --self-test --before $(B0_BUILD)/gds/$(DESIGN).gds \
	  --work $(B1_BUILD)/xor_self_test > $(B1_BUILD)/xor_self_test.log 2>&1 || { cat $(B1_BUILD)/xor_self_test.log; exit 1; }
	@tail -1 $(B1_BUILD)/xor_self_test.log
	$(KLAYOUT_PYTHON) eco/a1/xor_base.py --before $(B0_BUILD)/gds/$(DESIGN).gds --after $(B1_BUILD)/gds/$(DESIGN).gds \
	  --names B0,B1 --target eco-b1-xor --def-before $(B0_BUILD)/route/$(DESIGN).def \
	  --def-after $(B1_BUILD)/route/$(DESIGN).def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map --nets $(B1_BUILD)/route/touched_nets.txt --report $@.new \
	  > $(@:.rst=.log) 2>&1 || { cat $(@:.rst=.log); exit 1; }
	@mv $@.new $@
	@tail -1 $(@:.rst=.log)

# Proof: the B1 layout's netlist against the B1 RTL, after a copy of that netlist with one planted
# wrong change (the two data inputs of the STATUS[5] read-back mux swapped) has been refused with a
# counterexample (exit 1). An undecided proof of the planted copy fails the self-test.
$(B1_STAMPS)/equivalence.sha: FORCE | $(B1_BUILD)/route/$(DESIGN).odb $(B1_BUILD)/synth/$(DESIGN).v
	@$(STAMP) $@ $(B1_BUILD)/route/$(DESIGN).v $(B1_RTL) $(wildcard $(B1_BUILD)/synth/stages/*) \
	  tools/equivalence.sh tools/eco_equivalence.sh LANES=$(LANES) "EQUIVALENCE=$(EQUIVALENCE_VERSION)"

$(B1_BUILD)/planted.v: $(B1_BUILD)/route/$(DESIGN).odb eco/plant.py
	$(PYTHON) eco/plant.py $(B1_BUILD)/route/$(DESIGN).v $@ eco_b1_misc5

$(B1_BUILD)/equivalence/passed: $(B1_STAMPS)/equivalence.sha $(B1_BUILD)/planted.v
	$(call eco_proofs,B1,$(B1_BUILD),$(B1_RTL))

# Clock gate activity on the B1 RTL and both B1 netlists, with the extra bench of B1's configuration
.PHONY: b1-gates

b1-gates: b1-rtl $(B1_BUILD)/synth/$(DESIGN).v $(B1_BUILD)/route/$(DESIGN).odb
	@$(MAKE) --no-print-directory b0-gates GATES=build/tb/gates_b1 GATES_LEVEL=B1 GATES_CONFIG=$(B1_SIGNOFF_CONFIG) \
	  GATES_RTL="$(B1_RTL)" GATES_RTL_READY=$(B1_RTL_DIR)/patched GATES_SYNTH_NETLIST=$(B1_BUILD)/synth/$(DESIGN).v \
	  GATES_LAYOUT_NETLIST=$(B1_BUILD)/route/$(DESIGN).v

# Floorplan targets and bond-pad terminals of the B1 layout, as for B0
eco-b1-layers: $(B1_BUILD)/route/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py --def $(B1_BUILD)/route/$(DESIGN).def --settings flow/floorplan.tcl \
	  --settings flow/macros.tcl --settings $(B0_HOOKS)/outline.tcl --signoff $(B1_SIGNOFF_CONFIG) --stage routed --chains 4
	$(PYTHON) scripts/pad_terminals.py --def $(B1_BUILD)/route/$(DESIGN).def > $(B1_BUILD)/pad_terminals.rpt \
	  || { cat $(B1_BUILD)/pad_terminals.rpt; exit 1; }
	@tail -1 $(B1_BUILD)/pad_terminals.rpt

# Scan shift through the four chains and the four-state reset, on the stitched netlist of the B1
# layout and on the synthesized B1 netlist, each after its self-test
.PHONY: b1-scan-sim b1-xprop-sim
B1_DFT := DFT_DB=$(B1_BUILD)/route/$(DESIGN).odb DFT_BUILD=$(B1_BUILD)/dft DFT_SYNTH_DB=$(B1_BUILD)/synth/$(DESIGN).v

b1-scan-sim b1-xprop-sim: $(B1_BUILD)/route/$(DESIGN).odb $(B1_BUILD)/synth/$(DESIGN).v
	@$(MAKE) --no-print-directory $(patsubst b1-%,%,$@) $(B1_DFT)

# Sign-off of B1: the whole run, recorded, unless SIGNOFF_CHECKS narrows it
B1_SIGNOFF_OUT ?= $(B1_BUILD)/signoff
.PHONY: signoff-b1 signoff-b1-run

signoff-b1-run: b1-rtl $(B1_BUILD)/synth/$(DESIGN).v $(B1_BUILD)/gds/$(DESIGN).gds
	$(call signoff_run,$(B1_SIGNOFF_CONFIG),$(B1_SIGNOFF_OUT))

# B0 rebuilt to GDS (which leaves its released database as it is), then every B1 step, counted like
# the B0 sign-off
.PHONY: eco-b1-wide-spacing
eco-b1-wide-spacing: $(B1_BUILD)/gds/$(DESIGN).gds
	@$(MAKE) --no-print-directory wide-spacing-check WIDE_SPACING_GDS=$<

SIGNOFF_B1_STEPS := eco-b1-gates eco-b1-timing eco-b1-xor eco-b1-equivalence b1-synth-equivalence eco-b1-layers eco-b1-spares \
  eco-b1-wide-spacing b1-scan-sim b1-xprop-sim b1-gates signoff-b1-run

signoff-b1:
	@echo "== signoff-b1: B0 to GDS"
	@$(MAKE) --no-print-directory b0-gds || { echo "signoff-b1: the B0 build stopped, so nothing was checked"; \
	  echo "signoff-b1: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_B1_STEPS); do \
	  echo "== signoff-b1: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff-b1: failed:$$failures"; fi; \
	echo "signoff-b1: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of B1, by the main flow's rules on build/b1, which has no clock tree stage and so is
# taken as the change left it
.PHONY: b1-handoff

b1-handoff: $(B1_BUILD)/route/$(DESIGN).odb $(B1_BUILD)/gds/$(DESIGN).gds
	@$(MAKE) --no-print-directory handoff BUILD=$(B1_BUILD) RTL_FILES="$(B1_RTL)" FLOW_HOOKS=$(B0_HOOKS) \
	  SIGNOFF_CONFIG=$(B1_SIGNOFF_CONFIG)

# CI: lock, design and bench of the B1 configuration on the B1 RTL
.PHONY: b1-function-check

b1-function-check: b1-rtl
	$(SIGNOFF) run $(B1_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/b1_function

# Proof of the synthesized B1 netlist against the B1 RTL, as the main flow proves its own
.PHONY: b1-synth-equivalence

b1-synth-equivalence: $(B1_BUILD)/synth_equivalence/passed

$(B1_STAMPS)/synth_equivalence.sha: FORCE | $(B1_BUILD)/synth/$(DESIGN).v
	@$(STAMP) $@ $(B1_BUILD)/synth/$(DESIGN).v $(B1_RTL) tools/equivalence.sh LANES=$(LANES) \
	  "EQUIVALENCE=$(EQUIVALENCE_VERSION)"

$(B1_BUILD)/synth_equivalence/passed: $(B1_STAMPS)/synth_equivalence.sha
	@mkdir -p $(@D)
	$(EQUIVALENCE_RUN) $(@D) $(B1_BUILD)/synth/$(DESIGN).v $(B1_BUILD)/synth/stages $(LANES) $(B1_RTL) \
	  > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	@grep -h Verdict $(@D)/eqcheck.log | tail -1 | cut -c1-120
	@date -u +%FT%TZ > $@
