# A1 stepping: metal-only changes on a copy of the A0 routed database
# The A0 database is copied once into build/eco/a0 and stays there while the main flow reruns, since
# the change script reconnects pins of that very database.

ECO_BUILD := build/eco
ECO_START := $(ECO_BUILD)/a0
ECO_A1 := $(ECO_BUILD)/a1
ECO_PATCHES := eco/a1/blend_index.patch eco/a1/saturation_flag.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_A1)/rtl/%,$(RTL_FILES))
ECO_SCRIPTS := eco/a1/apply.tcl flow/setup.tcl flow/report.tcl $(SDC_FILES)
ECO_EQUIVALENCE_RUN := tools/eco_equivalence.sh
PYTHON ?= python3

.PHONY: eco-a1 eco-a1-rtl eco-a1-synth eco-a1-route eco-a1-timing eco-a1-gds eco-a1-xor eco-a1-equivalence eco-a1-selftest

eco-a1: eco-a1-synth eco-a1-timing $(ECO_A1)/gate_count.rpt eco-a1-gds
eco-a1-rtl: $(ECO_A1)/rtl/patched
eco-a1-synth: $(ECO_A1)/synth/$(DESIGN).v
eco-a1-route: $(ECO_A1)/route/$(DESIGN).odb
eco-a1-timing: $(ECO_BUILD)/timing/index_a0.rpt $(ECO_BUILD)/timing/index_a1.rpt
eco-a1-gds: $(ECO_A1)/gds/$(DESIGN).gds
eco-a1-equivalence: $(ECO_A1)/equivalence/passed

# Start: the A0 routed database, its DEF and SPEF, and the netlist written from it
# The copy names no rule of the main flow, so that no target here can start a stage of it.
$(ECO_START)/$(DESIGN).odb:
	@test -f $(BUILD)/route/$(DESIGN).spef || { echo "eco: no routed A0 database in $(BUILD)/route"; exit 1; }
	@mkdir -p $(@D)
	cp $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).spef $(@D)/

$(ECO_START)/$(DESIGN).v: $(ECO_START)/$(DESIGN).odb eco/a1/write_netlist.tcl
	INPUT_DB=$< NETLIST=$@ $(LAYOUT_RUN) -log $(@D)/write_netlist.log eco/a1/write_netlist.tcl > /dev/null \
	  || { tail -5 $(@D)/write_netlist.log; exit 1; }

# A1 RTL: a copy of rtl/ with both patches applied
$(ECO_A1)/rtl/patched: $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_A1) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Synthesis of the A1 RTL, for comparison and as the golden netlist of the proof
$(ECO_A1)/synth/$(DESIGN).v: BUILD := $(ECO_A1)
$(ECO_A1)/synth/$(DESIGN).v: $(ECO_A1)/rtl/patched tools/synth.tcl tools/tools.mk $(SDC_FILES)
	@mkdir -p $(@D)
	TOP=$(DESIGN) LANES=$(LANES) SDC=$(SDC) RTL_FILES="$(ECO_RTL)" RESULTS=$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The change on the routed database: spares rewired, touched nets routed, DEF, netlist and SPEF
$(ECO_A1)/route/$(DESIGN).odb: $(ECO_START)/$(DESIGN).odb $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	INPUT_DB=$< SDC=$(SDC) RESULTS=$(@D) $(LAYOUT_RUN) -log $(@D)/apply.log eco/a1/apply.tcl > /dev/null \
	  || { tail -20 $(@D)/apply.log; exit 1; }

# Spares used by each change, after the report has refused the A0 DEF as a changed one
$(ECO_A1)/gate_count.rpt: $(ECO_A1)/route/$(DESIGN).odb $(ECO_START)/$(DESIGN).odb eco/a1/gate_count.py
	$(PYTHON) eco/a1/gate_count.py --self-test --before $(ECO_START)/$(DESIGN).def \
	  --after $(ECO_A1)/route/$(DESIGN).def --used $(ECO_A1)/route/spares_used.tsv
	$(PYTHON) eco/a1/gate_count.py --before $(ECO_START)/$(DESIGN).def --after $(ECO_A1)/route/$(DESIGN).def \
	  --used $(ECO_A1)/route/spares_used.tsv > $@ || { cat $@; exit 1; }
	@cat $@

# Slow-corner setup slack of the blend index stage, before and after
$(ECO_BUILD)/timing/index_a0.rpt: $(ECO_START)/$(DESIGN).odb eco/a1/index_slack.tcl
	@mkdir -p $(@D)
	DB=$< SPEF=$(ECO_START)/$(DESIGN).spef SDC=$(SDC) REPORT=$@ $(LAYOUT_RUN) -log $(@D)/index_a0.log \
	  eco/a1/index_slack.tcl > /dev/null || { tail -5 $(@D)/index_a0.log; exit 1; }
	@grep index_stage $@

$(ECO_BUILD)/timing/index_a1.rpt: $(ECO_A1)/route/$(DESIGN).odb eco/a1/index_slack.tcl
	@mkdir -p $(@D)
	DB=$< SPEF=$(ECO_A1)/route/$(DESIGN).spef SDC=$(SDC) REPORT=$@ $(LAYOUT_RUN) -log $(@D)/index_a1.log \
	  eco/a1/index_slack.tcl > /dev/null || { tail -5 $(@D)/index_a1.log; exit 1; }
	@grep index_stage $@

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

$(ECO_A1)/gds/$(DESIGN).gds: $(ECO_A1)/route/$(DESIGN).odb flow/gds.py flow/check_keepout.py
	$(call eco_gds,$(ECO_A1)/route/$(DESIGN).def)

$(ECO_START)/gds/$(DESIGN).gds: $(ECO_START)/$(DESIGN).odb flow/gds.py flow/check_keepout.py
	$(call eco_gds,$(ECO_START)/$(DESIGN).def)

# Layers below Metal1 of both GDS, after the XOR has found the change on Metal2
eco-a1-xor: $(ECO_START)/gds/$(DESIGN).gds $(ECO_A1)/gds/$(DESIGN).gds eco/a1/xor_base.py
	@if $(KLAYOUT_PYTHON) eco/a1/xor_base.py --before $(ECO_START)/gds/$(DESIGN).gds --after $(ECO_A1)/gds/$(DESIGN).gds \
	    --also 10/0 > $(ECO_A1)/xor_selftest.rpt 2>&1; then \
	  echo "eco: the XOR found no change on Metal2"; exit 1; fi
	@grep -h "^10/0" $(ECO_A1)/xor_selftest.rpt
	$(KLAYOUT_PYTHON) eco/a1/xor_base.py --before $(ECO_START)/gds/$(DESIGN).gds --after $(ECO_A1)/gds/$(DESIGN).gds \
	  > $(ECO_A1)/xor.rpt 2>&1 || { cat $(ECO_A1)/xor.rpt; exit 1; }
	@tail -1 $(ECO_A1)/xor.rpt

# Proof: the changed layout's netlist against the synthesized A1 RTL, after the A0 layout's
# netlist has been refused against the same golden
$(ECO_A1)/equivalence/passed: $(ECO_A1)/synth/$(DESIGN).v $(ECO_A1)/route/$(DESIGN).odb $(ECO_START)/$(DESIGN).v \
    tools/eco_equivalence.sh
	@echo "== equivalence self-test: the A0 layout against the A1 RTL"
	@if $(ECO_EQUIVALENCE_RUN) $(ECO_A1)/equivalence_a0 $(ECO_A1)/synth/$(DESIGN).v $(ECO_START)/$(DESIGN).v \
	    > $(ECO_A1)/equivalence_a0.log 2>&1; then \
	  echo "eco: the A0 netlist passed against the A1 RTL"; exit 1; fi
	@grep -h Verdict $(ECO_A1)/equivalence_a0.log | tail -1
	@echo "== equivalence: the A1 layout against the A1 RTL"
	$(ECO_EQUIVALENCE_RUN) $(@D) $(ECO_A1)/synth/$(DESIGN).v $(ECO_A1)/route/$(DESIGN).v > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	@grep -h Verdict $(@D).log | tail -1
	@date -u +%FT%TZ > $@

# The index stage report refuses a DEF whose index register is renamed
eco-a1-selftest: $(ECO_START)/$(DESIGN).odb eco/a1/index_slack.tcl
	@mkdir -p $(ECO_BUILD)/selftest
	sed 's/u_datapath\.u_motion\.index\\\[4\\\]/u_datapath.u_motion.renamed_4/g' $(ECO_START)/$(DESIGN).def \
	  > $(ECO_BUILD)/selftest/renamed.def
	@if DB=$(ECO_BUILD)/selftest/renamed.def SPEF=$(ECO_START)/$(DESIGN).spef SDC=$(SDC) \
	    REPORT=$(ECO_BUILD)/selftest/index.rpt $(LAYOUT_RUN) -log $(ECO_BUILD)/selftest/index.log \
	    eco/a1/index_slack.tcl > /dev/null 2>&1; then \
	  echo "eco: the index stage report passed a DEF without index[4]"; exit 1; fi
	@grep -h "index stage:" $(ECO_BUILD)/selftest/index.log

# The bench on the A1 RTL with +a1, which takes the cases' A1 variants and checks STATUS[3] after
# the saturation case. The A0 RTL, built with the same bench, must fail both runs.
ECO_BENCH := $(ECO_BUILD)/bench
ECO_BENCH_RUNS := +test=saturation:+a1 +test=motion:+a1

.PHONY: eco-a1-bench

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
