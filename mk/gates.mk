# B0 clock gate activity: the bench with tb/gate_activity.sv on the B0 RTL and on both B0 netlists,
# and planted faults on the B0 RTL

GATES := build/tb/gates
GATES_THREADS := 4
GATES_BENCH := tb/timpani_tb.sv tb/gate_activity.sv
GATES_SYNTH_NETLIST := build/b0/synth/$(DESIGN).v
GATES_LAYOUT_NETLIST := build/b0/handoff/$(DESIGN).v

# The stepping judged: B0 unless a later stepping's make passes its own (b1-gates in mk/eco_b1.mk)
GATES_LEVEL := B0
GATES_CONFIG := signoff/$(DESIGN)_b0.toml
GATES_RTL = $(B0_RTL)
GATES_RTL_READY = $(B0_RTL_DIR)/patched

# Cells of the netlists: functions from the typical Liberty, the gate cell and pads from
# tb/models/sg13g2_cells.sv, and empty pad fillers and corners
GATES_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATES_IO_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
GATES_CELLS := $(GATES)/cells/cells.v

# Each fault patch names the runs that must fail on it in lines "Run: PLUSARGS" above the diff, or
# in lines "Pass: PLUSARGS" the runs that can't see it
GATES_FAULT_PATCHES := $(sort $(wildcard tests/faults/b0/*.patch))
GATES_FAULT_NAMES := $(basename $(notdir $(GATES_FAULT_PATCHES)))

.PHONY: b0-gates b0-gate-faults
.SECONDARY: $(foreach name,$(GATES_FAULT_NAMES),$(GATES)/faults/$(name)/rtl/patched)

# The runs of the extra bench in signoff/timpani_b0.toml that loads tb/gate_activity.sv, at 10 ns
define gates_runs
	$(PYTHON) -c 'import sys, tomllib; \
	  benches = [bench for bench in tomllib.load(open("$(GATES_CONFIG)", "rb")).get("extra_bench", []) \
	             if "tb/gate_activity.sv" in bench["files"]]; \
	  sys.exit("b0-gates: no extra bench with tb/gate_activity.sv") if len(benches) != 1 else None; \
	  [print(":".join(entry.split() + ["+period_ns=10"])) for entry in benches[0]["plusargs"]]'
endef

# One line per run for tb/bench_runs.sh (gates_line VERDICT LABEL BINARY DIR PLUSARGS)
gates_line = echo "$(1) $(2) $(3) $(4)/$$(echo "$(5)" | sed 's/^+//; s/:+/,/g; s/[^a-z0-9_.,=]/_/g').log $$(echo "$(5)" | tr ':' ' ')"

# Bench builds with the settings of bench-lanes (gates_build LABEL FILES)
define gates_build
	@echo "== gate activity build: $(1)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(BENCH_VERILATOR) --Mdir $(@D) $(2) $(GATES_BENCH) > $(@D)/../verilate.log 2>&1 \
	  || { tail -20 $(@D)/../verilate.log; exit 1; }
	@$(MAKE) -s -C $(@D) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 > $(@D)/../compile.log 2>&1 \
	  || { tail -20 $(@D)/../compile.log; exit 1; }
endef

# Cell models
$(GATES)/cells/inputs.sha: FORCE
	@$(STAMP) $@ $(GATES_LIBERTY) $(GATES_IO_VERILOG) mk/gates.mk

$(GATES_CELLS): $(GATES)/cells/inputs.sha
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(GATES_LIBERTY); delete sg13g2_mux2_1; write_verilog -noattr $@.new" \
	  > $(@D)/yosys.log 2>&1 || { tail -5 $(@D)/yosys.log; exit 1; }
	@test "$$(grep -c '^module sg13g2_sdfrbp_1(' $@.new)" = 1 || { echo "b0-gates: no scan flop model in $@"; exit 1; }
	awk '/^module sg13g2_(Filler[0-9]+|Corner) /, /^endmodule/' $(GATES_IO_VERILOG) >> $@.new
	@test "$$(grep -c '^module sg13g2_Filler' $@.new)" -ge 1 || { echo "b0-gates: no pad filler model in $@"; exit 1; }
	@mv $@.new $@

# Builds: the RTL, its synthesized netlist and the netlist of its routed layout
$(GATES)/rtl/inputs.sha: FORCE | $(GATES_RTL_READY)
	@$(STAMP) $@ $(GATES_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(GATES_BENCH) mk/gates.mk

$(GATES)/rtl/obj/bench: $(GATES)/rtl/inputs.sha
	$(call gates_build,$(GATES_LEVEL) RTL,$(BENCH_MODELS) $(GATES_RTL))

$(GATES)/synth/inputs.sha: FORCE $(GATES_CELLS)
	@$(STAMP) $@ $(GATES_SYNTH_NETLIST) $(BENCH_MODELS) $(GATES_CELLS) $(BENCH_FILES) $(GATES_BENCH) mk/gates.mk

$(GATES)/synth/obj/bench: $(GATES)/synth/inputs.sha $(GATES_CELLS)
	$(call gates_build,$(GATES_LEVEL) synthesized netlist,$(BENCH_MODELS) $(GATES_CELLS) $(GATES_SYNTH_NETLIST))

$(GATES)/layout/inputs.sha: FORCE $(GATES_CELLS)
	@$(STAMP) $@ $(GATES_LAYOUT_NETLIST) $(BENCH_MODELS) $(GATES_CELLS) $(BENCH_FILES) $(GATES_BENCH) mk/gates.mk

$(GATES)/layout/obj/bench: $(GATES)/layout/inputs.sha $(GATES_CELLS)
	$(call gates_build,$(GATES_LEVEL) layout netlist,$(BENCH_MODELS) $(GATES_CELLS) $(GATES_LAYOUT_NETLIST))

# The runs on each build
b0-gates:
	@$(MAKE) --no-print-directory -j 3 $(GATES)/rtl/obj/bench $(GATES)/synth/obj/bench $(GATES)/layout/obj/bench
	@$(call gates_runs) > $(GATES)/entries.txt
	@for build in rtl synth layout; do \
	  while read -r run; do $(call gates_line,PASS,$(GATES_LEVEL)-$$build,$(GATES)/$$build/obj/bench,$(GATES)/$$build/runs,$$run); done \
	    < $(GATES)/entries.txt; \
	done > $(GATES)/runs.txt
	@sh tb/bench_runs.sh $(GATES)/runs.txt $(GATES_THREADS)

# B0 RTL copies with one planted fault each
$(GATES)/faults/%/rtl/patched: $(B0_RTL_DIR)/patched tests/faults/b0/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(B0_RTL) $(@D)/
	@patch -s -p1 -d $(GATES)/faults/$* --no-backup-if-mismatch < tests/faults/b0/$*.patch \
	  || { echo "b0-gate-faults: tests/faults/b0/$*.patch does not apply to the B0 RTL"; exit 1; }
	@if diff -q $(B0_RTL_DIR) $(@D) | grep -v patched | grep -q differ; then :; else \
	  echo "b0-gate-faults: tests/faults/b0/$*.patch changes nothing"; exit 1; fi
	@touch $@

$(GATES)/faults/%/obj/bench: $(GATES)/faults/%/rtl/patched $(BENCH_MODELS) $(BENCH_FILES) $(GATES_BENCH) mk/gates.mk
	$(call gates_build,B0 RTL with fault $*,$(BENCH_MODELS) $(patsubst $(B0_RTL_DIR)/%,$(GATES)/faults/$*/rtl/%,$(B0_RTL)))

# Each fault against its runs, and the same runs on the B0 RTL
b0-gate-faults:
	@test -n "$(GATES_FAULT_NAMES)" || { echo "b0-gate-faults: no patch in tests/faults/b0"; exit 1; }
	@$(MAKE) --no-print-directory -j 3 $(GATES)/rtl/obj/bench $(foreach name,$(GATES_FAULT_NAMES),$(GATES)/faults/$(name)/obj/bench)
	@for name in $(GATES_FAULT_NAMES); do \
	  fails=$$(sed -n 's/^Run: *//p' tests/faults/b0/$$name.patch | tr ' ' ':'); \
	  passes=$$(sed -n 's/^Pass: *//p' tests/faults/b0/$$name.patch | tr ' ' ':'); \
	  test -n "$$fails$$passes" || { echo "b0-gate-faults: tests/faults/b0/$$name.patch names no run" >&2; exit 1; }; \
	  for run in $$fails; do \
	    $(call gates_line,FAIL,$$name,$(GATES)/faults/$$name/obj/bench,$(GATES)/faults/$$name,$$run); \
	    $(call gates_line,PASS,B0,$(GATES)/rtl/obj/bench,$(GATES)/faults/b0,$$run); \
	  done; \
	  for run in $$passes; do \
	    $(call gates_line,PASS,$$name,$(GATES)/faults/$$name/obj/bench,$(GATES)/faults/$$name,$$run); \
	  done; \
	done | sort -u > $(GATES)/faults/runs.txt
	@sh tb/bench_runs.sh $(GATES)/faults/runs.txt $(GATES_THREADS)
