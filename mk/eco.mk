# A1 stepping: metal-only changes on a copy of the A0 routed database
# The A1 build lies beside the A0 build folder (build/eco for build/timpani), so that removing build/
# also starts A1 afresh. The copy of the A0 database is taken again whenever the content of the
# routed A0 database changes.

ECO_BUILD := $(patsubst %/,%,$(dir $(BUILD)))/eco
ECO_START := $(ECO_BUILD)/a0
ECO_A1 := $(ECO_BUILD)/a1
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/a1/blend_index.patch eco/a1/saturation_flag.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_A1)/rtl/%,$(RTL_FILES))
ECO_SCRIPTS := eco/a1/apply.tcl eco/a1/netlist_query.tcl eco/spare_edit.tcl flow/setup.tcl flow/report.tcl $(SDC_FILES) \
  CLK_PERIOD=$(CLK_PERIOD)
ECO_SIGNOFF_CONFIG := signoff/timpani_a1.toml
ECO_DESIGN := designs/timpani_a1.json
PYTHON ?= python3

.PHONY: eco-a1 eco-a1-rtl eco-a1-synth eco-a1-route eco-a1-gates eco-a1-timing eco-a1-gds eco-a1-xor \
  eco-a1-equivalence eco-a1-bench eco-a1-layers signoff-a1 signoff-a1-run

eco-a1: eco-a1-gates eco-a1-timing eco-a1-xor eco-a1-equivalence
eco-a1-rtl: $(ECO_A1)/rtl/patched
eco-a1-synth: $(ECO_A1)/synth/$(DESIGN).v
eco-a1-route: $(ECO_A1)/route/$(DESIGN).odb
eco-a1-gates: $(ECO_A1)/gate_count.rpt
eco-a1-timing: $(ECO_BUILD)/timing/index.rpt
eco-a1-gds: $(ECO_A1)/gds/$(DESIGN).gds
eco-a1-xor: $(ECO_A1)/xor.rst
eco-a1-equivalence: $(ECO_A1)/equivalence/passed

# Start: the A0 routed database, its DEF and SPEF, and the netlist written from it
# The copy names no rule of the main flow, so that no target here can start a stage of it.
$(ECO_STAMPS)/start.sha: FORCE
	@test -f $(BUILD)/route/$(DESIGN).spef || { echo "eco: no routed A0 database in $(BUILD)/route"; exit 1; }
	@$(STAMP) $@ $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).spef

$(ECO_START)/$(DESIGN).odb: $(ECO_STAMPS)/start.sha
	@mkdir -p $(@D)
	cp $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).spef $(@D)/

$(ECO_START)/$(DESIGN).v: $(ECO_START)/$(DESIGN).odb eco/a1/write_netlist.tcl
	INPUT_DB=$< NETLIST=$@ $(LAYOUT_RUN) -log $(@D)/write_netlist.log eco/a1/write_netlist.tcl > /dev/null \
	  || { tail -5 $(@D)/write_netlist.log; exit 1; }

# A1 RTL: a copy of rtl/ with both patches applied
$(ECO_STAMPS)/rtl.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(ECO_PATCHES)

$(ECO_A1)/rtl/patched: $(ECO_STAMPS)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_A1) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Synthesis of the A1 RTL: the netlist that sign-off compares with the layout, and the stages that
# guide the proof
$(ECO_STAMPS)/synth.sha: FORCE | $(ECO_A1)/rtl/patched
	@$(STAMP) $@ $(ECO_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) CLK_PERIOD=$(CLK_PERIOD) LANES=$(LANES) \
	  "SYNTH=$(SYNTH_VERSION)"

# The run record goes beside the A1 netlist, also when BUILD is given on the command line
$(ECO_A1)/synth/$(DESIGN).v: override BUILD := $(ECO_A1)
$(ECO_A1)/synth/$(DESIGN).v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(@D)
	TOP=$(DESIGN) LANES=$(LANES) SDC=$(SDC) RTL_FILES="$(ECO_RTL)" RESULTS=$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The change on the routed database: spares rewired, touched nets routed, DEF, netlist and SPEF
$(ECO_STAMPS)/route.sha: FORCE | $(ECO_START)/$(DESIGN).odb
	@$(STAMP) $@ $(ECO_START)/$(DESIGN).odb $(ECO_SCRIPTS) "LAYOUT=$(LAYOUT_VERSION)"

$(ECO_A1)/route/$(DESIGN).odb: $(ECO_STAMPS)/route.sha
	@mkdir -p $(@D)
	INPUT_DB=$(ECO_START)/$(DESIGN).odb SDC=$(SDC) RESULTS=$(@D) $(LAYOUT_RUN) -log $(@D)/apply.log \
	  eco/a1/apply.tcl > /dev/null || { tail -20 $(@D)/apply.log; exit 1; }

# Spares used by each change, after the report has refused the A0 DEF as a changed one
$(ECO_A1)/gate_count.rpt: $(ECO_A1)/route/$(DESIGN).odb eco/a1/gate_count.py
	$(PYTHON) eco/a1/gate_count.py --self-test --before $(ECO_START)/$(DESIGN).def \
	  --after $(ECO_A1)/route/$(DESIGN).def --used $(ECO_A1)/route/spares_used.tsv
	$(PYTHON) eco/a1/gate_count.py --before $(ECO_START)/$(DESIGN).def --after $(ECO_A1)/route/$(DESIGN).def \
	  --used $(ECO_A1)/route/spares_used.tsv > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Slow-corner setup slack of the blend index stage, before and after, once the report has refused a
# DEF whose index register is renamed
$(ECO_BUILD)/timing/index.rpt: $(ECO_A1)/route/$(DESIGN).odb eco/a1/index_slack.tcl eco/stage_timing.tcl
	@mkdir -p $(@D)
	sed 's/u_datapath\.u_motion\.index\\\[4\\\]/u_datapath.u_motion.renamed_4/g' $(ECO_START)/$(DESIGN).def \
	  > $(@D)/renamed.def
	@if DB=$(@D)/renamed.def SPEF=$(ECO_START)/$(DESIGN).spef SDC=$(SDC) REPORT=$(@D)/renamed.rpt \
	    $(LAYOUT_RUN) -log $(@D)/renamed.log eco/a1/index_slack.tcl > /dev/null 2>&1; then \
	  echo "eco: the index stage report passed a DEF without index[4]"; exit 1; fi
	@grep -h "index stage:" $(@D)/renamed.log
	DB=$(ECO_START)/$(DESIGN).odb SPEF=$(ECO_START)/$(DESIGN).spef SDC=$(SDC) REPORT=$(@D)/index_a0.rpt \
	  $(LAYOUT_RUN) -log $(@D)/index_a0.log eco/a1/index_slack.tcl > /dev/null || { tail -5 $(@D)/index_a0.log; exit 1; }
	DB=$< SPEF=$(ECO_A1)/route/$(DESIGN).spef SDC=$(SDC) REPORT=$(@D)/index_a1.rpt \
	  $(LAYOUT_RUN) -log $(@D)/index_a1.log eco/a1/index_slack.tcl > /dev/null || { tail -5 $(@D)/index_a1.log; exit 1; }
	@for stepping in a0 a1; do echo "$$stepping $$(grep -h index_stage_setup_slack_ns $(@D)/index_$$stepping.rpt)"; done > $@
	@cat $@

# GDS of a DEF, as the chip's GDS stage makes it: the A1 layout, and the A0 start for the XOR
define eco_gds
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(1) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cell-gds ,$(GDS_CELLS)) --layer-map $(PLATFORM_DIR)/sg13g2.map --work $(@D) \
	  --output $(@D)/unchecked.gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/check_keepout.py --gds $(@D)/unchecked.gds --def $(1) \
	  > $(@D)/keepout.rpt || { cat $(@D)/keepout.rpt; exit 1; }
	mv $(@D)/unchecked.gds $@
endef

ECO_GDS_INPUTS := flow/gds.py flow/check_keepout.py $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sg13g2.map

$(ECO_STAMPS)/gds_a1.sha: FORCE | $(ECO_A1)/route/$(DESIGN).odb
	@$(STAMP) $@ $(ECO_A1)/route/$(DESIGN).def $(ECO_GDS_INPUTS)

$(ECO_STAMPS)/gds_a0.sha: FORCE | $(ECO_START)/$(DESIGN).odb
	@$(STAMP) $@ $(ECO_START)/$(DESIGN).def $(ECO_GDS_INPUTS)

$(ECO_A1)/gds/$(DESIGN).gds: $(ECO_STAMPS)/gds_a1.sha
	$(call eco_gds,$(ECO_A1)/route/$(DESIGN).def)

$(ECO_START)/gds/$(DESIGN).gds: $(ECO_STAMPS)/gds_a0.sha
	$(call eco_gds,$(ECO_START)/$(DESIGN).def)

# XOR of the two GDS: nothing below Metal1 may differ, and on Metal1 and up every difference must
# touch a wire of a net that the change rerouted. The self-test plants an Activ box in a copy of A0.
$(ECO_A1)/xor.rst: $(ECO_START)/gds/$(DESIGN).gds $(ECO_A1)/gds/$(DESIGN).gds eco/a1/xor_base.py
	$(KLAYOUT_PYTHON) eco/a1/xor_base.py --self-test --before $(ECO_START)/gds/$(DESIGN).gds \
	  --work $(ECO_A1)/xor_self_test > $(ECO_A1)/xor_self_test.log 2>&1 || { cat $(ECO_A1)/xor_self_test.log; exit 1; }
	@tail -1 $(ECO_A1)/xor_self_test.log
	$(KLAYOUT_PYTHON) eco/a1/xor_base.py --before $(ECO_START)/gds/$(DESIGN).gds --after $(ECO_A1)/gds/$(DESIGN).gds \
	  --def-before $(ECO_START)/$(DESIGN).def --def-after $(ECO_A1)/route/$(DESIGN).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --layer-map $(PLATFORM_DIR)/sg13g2.map \
	  --nets $(ECO_A1)/route/touched_nets.txt --report $@.new > $(ECO_A1)/xor.log 2>&1 || { cat $(ECO_A1)/xor.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO_A1)/xor.log

# Proof: the changed layout's netlist against the patched RTL, after a copy of that netlist with one
# planted wrong change (the two data inputs of the STATUS[3] read-back mux swapped) has been refused
# with a counterexample (exit 1). An undecided proof of the planted copy fails the self-test. The A0
# netlist was the self-test's input up to release 1.2, and its proof ended undecided.
$(ECO_STAMPS)/equivalence.sha: FORCE | $(ECO_A1)/route/$(DESIGN).odb $(ECO_A1)/synth/$(DESIGN).v
	@$(STAMP) $@ $(ECO_A1)/route/$(DESIGN).v $(ECO_RTL) $(wildcard $(ECO_A1)/synth/stages/*) \
	  tools/equivalence.sh tools/eco_equivalence.sh LANES=$(LANES) "EQUIVALENCE=$(EQUIVALENCE_VERSION)"

$(ECO_A1)/planted.v: $(ECO_A1)/route/$(DESIGN).odb eco/plant.py
	$(PYTHON) eco/plant.py $(ECO_A1)/route/$(DESIGN).v $@ eco_a1_misc3

# Planted copy, then the layout, of one stepping (eco_proofs NAME BUILD RTL_FILES)
define eco_proofs
	@echo "== equivalence self-test: the $(1) layout with a planted wrong change against the $(1) RTL"
	@status=0; tools/eco_equivalence.sh $(2)/equivalence_planted $(2)/planted.v $(2)/synth/stages \
	    $(LANES) $(3) > $(2)/equivalence_planted.log 2>&1 || status=$$?; \
	  grep -h Verdict $(2)/equivalence_planted.log | tail -1 | cut -c1-160; \
	  if [ $$status -ne 1 ]; then echo "eco: the planted wrong change ended with exit $$status, not a counterexample"; exit 1; fi
	@echo "== equivalence: the $(1) layout against the $(1) RTL"
	tools/eco_equivalence.sh $(2)/equivalence $(2)/route/$(DESIGN).v $(2)/synth/stages $(LANES) $(3) \
	  > $(2)/equivalence.log 2>&1 || { tail -20 $(2)/equivalence.log; exit 1; }
	@grep -h Verdict $(2)/equivalence.log | tail -1
	@date -u +%FT%TZ > $(2)/equivalence/passed
endef

$(ECO_A1)/equivalence/passed: $(ECO_STAMPS)/equivalence.sha $(ECO_A1)/planted.v
	$(call eco_proofs,A1,$(ECO_A1),$(ECO_RTL))

# The bench on the A1 RTL with +a1, which takes the cases' A1 variants, checks STATUS[3] after the
# saturation case and around single saturations of each requantizer, and the centre term on a moving
# edge. The A0 RTL, built with the same bench, must fail every run.
ECO_BENCH := $(ECO_BUILD)/bench
ECO_BENCH_RUNS := +test=saturation:+a1 +test=motion:+a1 +test=edge:+a1 +test=requantizers:+a1

$(ECO_BENCH)/%/obj/bench: $(ECO_A1)/rtl/patched $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) mk/eco.mk
	@echo "== bench build: $* RTL"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D) $(BENCH_MODELS) \
	  $(if $(filter a1,$*),$(ECO_RTL),$(RTL_FILES)) tb/timpani_tb.sv > $(ECO_BENCH)/$*/verilate.log 2>&1 \
	  || { tail -20 $(ECO_BENCH)/$*/verilate.log; exit 1; }
	$(MAKE) -s -C $(@D) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 > $(ECO_BENCH)/$*/compile.log 2>&1 \
	  || { tail -20 $(ECO_BENCH)/$*/compile.log; exit 1; }

eco-a1-bench: $(ECO_BENCH)/a0/obj/bench $(ECO_BENCH)/a1/obj/bench
	@for run in $(ECO_BENCH_RUNS); do \
	  plusargs=$$(echo $$run | tr ':' ' '); log=$(ECO_BENCH)/a0/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  timeout 600 $(ECO_BENCH)/a0/obj/bench +verilator+seed+1 $$plusargs > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log; then echo "eco: the A0 RTL passed $$plusargs"; exit 1; fi; \
	  echo "A0 RTL, $$plusargs: refused ($$(grep -m1 -E 'A1 STATUS|mismatch|BENCH FAIL' $$log))"; \
	done
	@for run in $(ECO_BENCH_RUNS); do \
	  plusargs=$$(echo $$run | tr ':' ' '); log=$(ECO_BENCH)/a1/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  timeout 600 $(ECO_BENCH)/a1/obj/bench +verilator+seed+1 $$plusargs > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ]; then echo "A1 RTL, $$plusargs: FAIL"; tail -5 $$log; exit 1; fi; \
	  echo "A1 RTL, $$plusargs: BENCH PASS"; \
	done

# Sign-off of A1
# The configuration and the design description name build/eco. Another build folder gets copies
# of both with those paths moved to its own A1 build, under the same names.
eco_run_config = $(if $(filter build/eco,$(ECO_BUILD)),$(1),$(ECO_BUILD)/config/$(notdir $(1)))
ECO_SIGNOFF_RUN_CONFIG := $(call eco_run_config,$(ECO_SIGNOFF_CONFIG))

# The speed grade's configuration (mk/grade.mk) is moved by the same rule.
$(ECO_BUILD)/config/$(DESIGN)_%.toml: signoff/$(DESIGN)_%.toml designs/$(DESIGN)_%.json
	@mkdir -p $(@D)
	sed 's|"build/eco/|"$(ECO_BUILD)/|' designs/$(DESIGN)_$*.json > $(@D)/$(DESIGN)_$*.json
	sed -e 's|= "build/eco/|= "$(ECO_BUILD)/|' -e 's|^design = "designs/$(DESIGN)_$*.json"|design = "$(@D)/$(DESIGN)_$*.json"|' \
	  $< > $@
	@! grep -q '"build/eco/' $@ $(@D)/$(DESIGN)_$*.json && grep -q '^design = "$(@D)/' $@ \
	  || { echo "eco: the paths of $@ were not all moved to $(ECO_BUILD)"; rm -f $@; exit 1; }

# The sign-off command's run, narrowed by SIGNOFF_CHECKS and recorded when whole, like the A0 run
signoff-a1-run: $(ECO_SIGNOFF_RUN_CONFIG)
	$(call signoff_run,$(ECO_SIGNOFF_RUN_CONFIG),$(ECO_BUILD)/signoff)

# Floorplan targets and bond-pad terminals of the A1 layout, as for A0
eco-a1-layers: $(ECO_A1)/route/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_A1)/route/$(DESIGN).def --settings flow/floorplan.tcl \
	  --settings flow/macros.tcl --signoff $(SIGNOFF_CONFIG) --stage routed --chains 4
	$(PYTHON) scripts/pad_terminals.py --def $(ECO_A1)/route/$(DESIGN).def > $(ECO_A1)/pad_terminals.rpt \
	  || { cat $(ECO_A1)/pad_terminals.rpt; exit 1; }
	@tail -1 $(ECO_A1)/pad_terminals.rpt

# Every A1 step, counted like the A0 sign-off: the build with its own checks, the bench, the run
.PHONY: eco-a1-wide-spacing
eco-a1-wide-spacing: $(ECO_A1)/gds/$(DESIGN).gds
	@$(MAKE) --no-print-directory wide-spacing-check WIDE_SPACING_GDS=$<

SIGNOFF_A1_STEPS := eco-a1-gates eco-a1-timing eco-a1-xor eco-a1-equivalence eco-a1-bench eco-a1-layers eco-a1-wide-spacing \
  signoff-a1-run

signoff-a1:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_A1_STEPS); do \
	  echo "== signoff-a1: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff-a1: failed:$$failures"; fi; \
	echo "signoff-a1: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
