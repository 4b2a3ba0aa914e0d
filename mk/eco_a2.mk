# A2 stepping: metal-only changes on a copy of the A1 routed database
# The A2 RTL is the A1 RTL with the patches of eco/a2 applied on top. The change starts from the A1
# database of mk/eco.mk and builds into build/eco/a2.

ECO_A2 := $(ECO_BUILD)/a2
ECO_A2_PATCHES := eco/a2/padding_stretch.patch eco/a2/exact_period.patch
ECO_A2_RTL := $(patsubst rtl/%,$(ECO_A2)/rtl/%,$(RTL_FILES))
ECO_A2_SCRIPTS := eco/a2/apply.tcl eco/a1/netlist_query.tcl eco/spare_edit.tcl eco/reach_rule.tcl flow/setup.tcl flow/report.tcl \
  $(SDC_FILES) CLK_PERIOD=$(CLK_PERIOD)
ECO_A2_SIGNOFF_CONFIG := signoff/timpani_a2.toml
ECO_A1_USED := $(ECO_A1)/route/spares_used.tsv
ECO_A2_USED := $(ECO_A2)/route/spares_used.tsv

.PHONY: eco-a2 eco-a2-rtl eco-a2-synth eco-a2-route eco-a2-gates eco-a2-timing eco-a2-gds eco-a2-xor \
  eco-a2-equivalence eco-a2-layers eco-a2-xprop eco-a2-spares signoff-a2 signoff-a2-run

eco-a2: eco-a2-gates eco-a2-timing eco-a2-xor eco-a2-equivalence eco-a2-spares
eco-a2-rtl: $(ECO_A2)/rtl/patched
eco-a2-synth: $(ECO_A2)/synth/$(DESIGN).v
eco-a2-route: $(ECO_A2)/route/$(DESIGN).odb
eco-a2-gates: $(ECO_A2)/gate_count.rpt
eco-a2-timing: $(ECO_A2)/timing/stages.rpt
eco-a2-gds: $(ECO_A2)/gds/$(DESIGN).gds
eco-a2-xor: $(ECO_A2)/xor_a0.rst $(ECO_A2)/xor_a1.rst
eco-a2-equivalence: $(ECO_A2)/equivalence/passed
eco-a2-spares: $(ECO_A2)/spares.rpt

# A2 RTL
$(ECO_STAMPS)/rtl_a2.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(ECO_PATCHES) $(ECO_A2_PATCHES)

$(ECO_A2)/rtl/patched: $(ECO_STAMPS)/rtl_a2.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	for patch in $(ECO_PATCHES) $(ECO_A2_PATCHES); do patch -p1 -d $(ECO_A2) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Synthesis of the A2 RTL, for the proof and for sign-off's netlist comparison
$(ECO_STAMPS)/synth_a2.sha: FORCE | $(ECO_A2)/rtl/patched
	@$(STAMP) $@ $(ECO_A2_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) CLK_PERIOD=$(CLK_PERIOD) LANES=$(LANES) \
	  "SYNTH=$(SYNTH_VERSION)"

$(ECO_A2)/synth/$(DESIGN).v: override BUILD := $(ECO_A2)
$(ECO_A2)/synth/$(DESIGN).v: $(ECO_STAMPS)/synth_a2.sha
	@mkdir -p $(@D)
	TOP=$(DESIGN) LANES=$(LANES) SDC=$(SDC) RTL_FILES="$(ECO_A2_RTL)" RESULTS=$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The change on the routed A1 database. The A1 database is read in place and never written.
$(ECO_STAMPS)/route_a2.sha: FORCE | $(ECO_A1)/route/$(DESIGN).odb
	@$(STAMP) $@ $(ECO_A1)/route/$(DESIGN).odb $(ECO_A2_SCRIPTS) "LAYOUT=$(LAYOUT_VERSION)"

$(ECO_A2)/route/$(DESIGN).odb: $(ECO_STAMPS)/route_a2.sha
	@mkdir -p $(@D)
	INPUT_DB=$(ECO_A1)/route/$(DESIGN).odb SDC=$(SDC) RESULTS=$(@D) $(LAYOUT_RUN) -log $(@D)/apply.log \
	  eco/a2/apply.tcl > /dev/null || { tail -20 $(@D)/apply.log; exit 1; }

# Spares used by each change, once the report has refused the A1 DEF as a changed one
$(ECO_A2)/gate_count.rpt: $(ECO_A2)/route/$(DESIGN).odb eco/a1/gate_count.py
	$(PYTHON) eco/a1/gate_count.py --self-test --before $(ECO_A1)/route/$(DESIGN).def \
	  --after $(ECO_A2)/route/$(DESIGN).def --used $(ECO_A2_USED) --earlier $(ECO_A1_USED)
	$(PYTHON) eco/a1/gate_count.py --before $(ECO_A1)/route/$(DESIGN).def --after $(ECO_A2)/route/$(DESIGN).def \
	  --used $(ECO_A2_USED) --earlier $(ECO_A1_USED) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Slow-corner setup slack of the changed stages at 10 ns and at the grade's 9.09 ns, in A1 and A2, on
# the change script's own extraction. SIGNOFF_SPEF_A2 names sign-off's parasitics of A2 for a second
# report on the same endpoints.
ECO_A2_TIMING := $(ECO_A2)/timing
SIGNOFF_SPEF_A2 ?=

define stage_slack
	DB=$(1) SPEF=$(2) USED=$(3) ENDPOINTS=$(ECO_A2_TIMING)/endpoints.txt SDC=$(SDC) CLK_PERIOD=$(4) \
	  REPORT=$(ECO_A2_TIMING)/$(5).rpt $(LAYOUT_RUN) -log $(ECO_A2_TIMING)/$(5).log eco/a2/stage_slack.tcl > /dev/null \
	  || { tail -5 $(ECO_A2_TIMING)/$(5).log; exit 1; }
endef

$(ECO_A2_TIMING)/stages.rpt: $(ECO_A2)/route/$(DESIGN).odb eco/a2/stage_slack.tcl eco/stage_timing.tcl
	@mkdir -p $(@D)
	$(call stage_slack,$<,$(ECO_A2)/route/$(DESIGN).spef,$(ECO_A2_USED),10.0,a2_10)
	$(call stage_slack,$<,$(ECO_A2)/route/$(DESIGN).spef,$(ECO_A2_USED),9.09,a2_9.09)
	$(call stage_slack,$(ECO_A1)/route/$(DESIGN).odb,$(ECO_A1)/route/$(DESIGN).spef,none,10.0,a1_10)
	$(call stage_slack,$(ECO_A1)/route/$(DESIGN).odb,$(ECO_A1)/route/$(DESIGN).spef,none,9.09,a1_9.09)
	$(if $(SIGNOFF_SPEF_A2),$(call stage_slack,$<,$(SIGNOFF_SPEF_A2),$(ECO_A2_USED),10.0,a2_10_signoff))
	$(if $(SIGNOFF_SPEF_A2),$(call stage_slack,$<,$(SIGNOFF_SPEF_A2),$(ECO_A2_USED),9.09,a2_9.09_signoff))
	@for run in a1_10 a2_10 a1_9.09 a2_9.09 $(if $(SIGNOFF_SPEF_A2),a2_10_signoff a2_9.09_signoff); do \
	  grep -h stage_setup_slack_ns $(@D)/$$run.rpt | sed "s/^/$$run /"; done > $@
	@cat $@

# GDS of the A2 layout and the XOR against A0 (nothing below Metal1 may differ) and against A1 (the
# layers that the change rewired)
$(ECO_STAMPS)/gds_a2.sha: FORCE | $(ECO_A2)/route/$(DESIGN).odb
	@$(STAMP) $@ $(ECO_A2)/route/$(DESIGN).def $(ECO_GDS_INPUTS)

$(ECO_A2)/gds/$(DESIGN).gds: $(ECO_STAMPS)/gds_a2.sha
	$(call eco_gds,$(ECO_A2)/route/$(DESIGN).def)

$(ECO_A2)/touched_since_a0.txt: $(ECO_A2)/route/$(DESIGN).odb
	sort -u $(ECO_A1)/route/touched_nets.txt $(ECO_A2)/route/touched_nets.txt > $@

define eco_xor
	$(KLAYOUT_PYTHON) eco/a1/xor_base.py --before $(1) --after $(ECO_A2)/gds/$(DESIGN).gds --names $(4),A2 --target eco-a2-xor \
	  --def-before $(2) --def-after $(ECO_A2)/route/$(DESIGN).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --layer-map $(PLATFORM_DIR)/sg13g2.map \
	  --nets $(3) --report $@.new > $(@:.rst=.log) 2>&1 || { cat $(@:.rst=.log); exit 1; }
	@mv $@.new $@
	@tail -1 $(@:.rst=.log)
endef

$(ECO_A2)/xor_a0.rst: $(ECO_START)/gds/$(DESIGN).gds $(ECO_A2)/gds/$(DESIGN).gds $(ECO_A2)/touched_since_a0.txt eco/a1/xor_base.py
	$(KLAYOUT_PYTHON) eco/a1/xor_base.py --self-test --before $(ECO_START)/gds/$(DESIGN).gds \
	  --work $(ECO_A2)/xor_self_test > $(ECO_A2)/xor_self_test.log 2>&1 || { cat $(ECO_A2)/xor_self_test.log; exit 1; }
	@tail -1 $(ECO_A2)/xor_self_test.log
	$(call eco_xor,$(ECO_START)/gds/$(DESIGN).gds,$(ECO_START)/$(DESIGN).def,$(ECO_A2)/touched_since_a0.txt,A0)

$(ECO_A2)/xor_a1.rst: $(ECO_A1)/gds/$(DESIGN).gds $(ECO_A2)/gds/$(DESIGN).gds eco/a1/xor_base.py
	$(call eco_xor,$(ECO_A1)/gds/$(DESIGN).gds,$(ECO_A1)/route/$(DESIGN).def,$(ECO_A2)/route/touched_nets.txt,A1)

# Proof: the A2 layout's netlist against the A2 RTL, after a copy of that netlist with one planted
# wrong change (the two data inputs of the CONTROL[4] read-back mux swapped) has been refused with a
# counterexample (exit 1). An undecided proof of the planted copy fails the self-test.
$(ECO_STAMPS)/equivalence_a2.sha: FORCE | $(ECO_A2)/route/$(DESIGN).odb $(ECO_A2)/synth/$(DESIGN).v
	@$(STAMP) $@ $(ECO_A2)/route/$(DESIGN).v $(ECO_A2_RTL) $(wildcard $(ECO_A2)/synth/stages/*) \
	  tools/equivalence.sh tools/eco_equivalence.sh LANES=$(LANES) "EQUIVALENCE=$(EQUIVALENCE_VERSION)"

$(ECO_A2)/planted.v: $(ECO_A2)/route/$(DESIGN).odb eco/plant.py
	$(PYTHON) eco/plant.py $(ECO_A2)/route/$(DESIGN).v $@ eco_a2_misc4

$(ECO_A2)/equivalence/passed: $(ECO_STAMPS)/equivalence_a2.sha $(ECO_A2)/planted.v
	$(call eco_proofs,A2,$(ECO_A2),$(ECO_A2_RTL))

# Spare check with the spares of A1 and A2 counted as logic, after its self-test
$(ECO_A2)/spares_used_all.tsv: $(ECO_A2)/route/$(DESIGN).odb
	{ cat $(ECO_A1_USED); tail -n +2 $(ECO_A2_USED); } > $@

$(ECO_A2)/spares.rpt: $(ECO_A2)/spares_used_all.tsv scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --def $(ECO_A2)/route/$(DESIGN).def --used $< --self-test $(ECO_A2)/spares_self_test
	$(PYTHON) scripts/check_spares.py --def $(ECO_A2)/route/$(DESIGN).def --used $< > $@.new || { grep -v '^PASS' $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# Floorplan targets and bond-pad terminals of the A2 layout, as for A0 and A1
eco-a2-layers: $(ECO_A2)/route/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_A2)/route/$(DESIGN).def --settings flow/floorplan.tcl \
	  --settings flow/macros.tcl --signoff $(SIGNOFF_CONFIG) --stage routed --chains 4
	$(PYTHON) scripts/pad_terminals.py --def $(ECO_A2)/route/$(DESIGN).def > $(ECO_A2)/pad_terminals.rpt \
	  || { cat $(ECO_A2)/pad_terminals.rpt; exit 1; }
	@tail -1 $(ECO_A2)/pad_terminals.rpt

# Four-state run through two frames and their padding lines with padding_stretch set and pipe_reset
# in the first, on the netlists of the patched RTL and of the A2 layout. It must first fail with the
# reset of one phase flop cut.
ECO_A2_XPROP := $(ECO_A2)/xprop
ECO_A2_PHASE_FLOP := $$(awk -F'\t' '$$2 == "phase0" { print $$3 }' $(ECO_A2_USED))

eco-a2-xprop: $(ECO_A2)/synth/$(DESIGN).v $(ECO_A2)/route/$(DESIGN).odb
	@echo "== four-state padding self-test: phase flop reset cut"
	@flop=$(ECO_A2_PHASE_FLOP); test -n "$$flop" || { echo "eco-a2-xprop: no phase0 flop in $(ECO_A2_USED)"; exit 1; }; \
	if tools/xprop_sim.sh --bench padding_xprop_tb --cut-reset "$$flop" $(ECO_A2)/route/$(DESIGN).v $(ECO_A2_XPROP)/cut; then \
	  echo "eco-a2-xprop: the run passed a netlist with the reset of $$flop cut"; exit 1; fi
	@echo "== four-state padding: netlist of the patched RTL"
	tools/xprop_sim.sh --bench padding_xprop_tb $(ECO_A2)/synth/$(DESIGN).v $(ECO_A2_XPROP)/synth
	@echo "== four-state padding: netlist of the A2 layout"
	tools/xprop_sim.sh --bench padding_xprop_tb $(ECO_A2)/route/$(DESIGN).v $(ECO_A2_XPROP)/route

# Sign-off of A2 at 10 ns, moved like the A1 configuration when the build folder is another
ECO_A2_SIGNOFF_RUN_CONFIG := $(call eco_run_config,$(ECO_A2_SIGNOFF_CONFIG))

signoff-a2-run: $(ECO_A2_SIGNOFF_RUN_CONFIG)
	$(call signoff_run,$(ECO_A2_SIGNOFF_RUN_CONFIG),$(ECO_BUILD)/signoff_a2)

# Every A2 step, counted like the A1 sign-off
.PHONY: eco-a2-wide-spacing
eco-a2-wide-spacing: $(ECO_A2)/gds/$(DESIGN).gds
	@$(MAKE) --no-print-directory wide-spacing-check WIDE_SPACING_GDS=$<

SIGNOFF_A2_STEPS := eco-a2-gates eco-a2-timing eco-a2-xor eco-a2-equivalence eco-a2-bench eco-a2-layers eco-a2-xprop \
  eco-a2-spares eco-a2-wide-spacing signoff-a2-run

signoff-a2:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_A2_STEPS); do \
	  echo "== signoff-a2: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff-a2: failed:$$failures"; fi; \
	echo "signoff-a2: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
