# The bench on the A2 RTL: the run lists of the A2 stepping at 10 ns and of the 110 MHz grade at
# 9.09 ns, and planted faults that each run added for A2 must catch

BENCH_A2 := build/tb/a2
BENCH_FAULTS := build/tb/faults
BENCH_A2_THREADS := 4

# The A1 and A2 RTL are the copies that eco-a1-rtl and eco-a2-rtl make (mk/eco.mk, mk/eco_a2.mk,
# read before this file)

# eco-a2-bench runs the lists of these design files at their own clk period, or else
# BENCH_A2_RUNS at BENCH_A2_PERIOD, one run per word with colons between its plusargs
BENCH_A2_LISTS := designs/timpani_a2.json designs/timpani_110.json
BENCH_A2_RUNS ?=
BENCH_A2_PERIOD ?= 10

# Each fault patch names the runs that must fail on it in lines "Run: PLUSARGS" above the diff.
# The same runs must pass on the A2 RTL. Runs that the A1 RTL must fail, since they expect A2:
BENCH_FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
BENCH_FAULT_NAMES := $(basename $(notdir $(BENCH_FAULT_PATCHES)))
BENCH_A1_MISSES := +test=spi:+a1:+a2:+period_ns=10 \
  +test=edge:+a1:+a2:+padding_stretch:+exact_period:+period_ns=9.09 \
  +test=controlchange:+a1:+a2:+padding_stretch:+exact_period:+period_ns=9.09 \
  +test=wrongcadence:+a1:+a2:+period_ns=10

.PHONY: eco-a2-bench bench-faults
.SECONDARY: $(foreach name,$(BENCH_FAULT_NAMES),$(BENCH_FAULTS)/$(name)/rtl/patched)

# RTL copies with one planted fault each
$(BENCH_FAULTS)/%/rtl/patched: $(ECO_A2)/rtl/patched tests/faults/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(ECO_A2_RTL) $(@D)/
	@patch -s -p1 -d $(BENCH_FAULTS)/$* --no-backup-if-mismatch < tests/faults/$*.patch \
	  || { echo "bench-faults: tests/faults/$*.patch does not apply to the A2 RTL"; exit 1; }
	@if diff -q $(ECO_A2)/rtl $(@D) | grep -v patched | grep -q differ; then :; else \
	  echo "bench-faults: tests/faults/$*.patch changes nothing"; exit 1; fi
	@touch $@

# Bench builds, with the settings of bench-lanes
define bench_a2_build
	@echo "== bench build: $(1)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(BENCH_VERILATOR) --Mdir $(@D) $(BENCH_MODELS) $(2) tb/timpani_tb.sv > $(@D)/../verilate.log 2>&1 \
	  || { tail -20 $(@D)/../verilate.log; exit 1; }
	@$(MAKE) -s -C $(@D) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 > $(@D)/../compile.log 2>&1 \
	  || { tail -20 $(@D)/../compile.log; exit 1; }
endef

$(BENCH_A2)/a0/obj/bench: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) mk/eco_bench.mk
	$(call bench_a2_build,A0 RTL,$(RTL_FILES))

$(BENCH_A2)/a1/obj/bench: $(ECO_A1)/rtl/patched $(BENCH_MODELS) $(BENCH_FILES) mk/eco_bench.mk
	$(call bench_a2_build,A1 RTL,$(ECO_RTL))

$(BENCH_A2)/a2/obj/bench: $(ECO_A2)/rtl/patched $(BENCH_MODELS) $(BENCH_FILES) mk/eco_bench.mk
	$(call bench_a2_build,A2 RTL,$(ECO_A2_RTL))

$(BENCH_FAULTS)/%/obj/bench: $(BENCH_FAULTS)/%/rtl/patched $(BENCH_MODELS) $(BENCH_FILES) mk/eco_bench.mk
	$(call bench_a2_build,A2 RTL with fault $*,$(patsubst rtl/%,$(BENCH_FAULTS)/$*/rtl/%,$(RTL_FILES)))

# One line per run: verdict, label, binary, log, plusargs (bench_a2_line VERDICT LABEL BINARY DIR PLUSARGS)
bench_a2_line = echo "$(1) $(2) $(3) $(4)/$$(echo "$(5)" | sed 's/^+//; s/:+/,/g; s/[^a-z0-9_.,=]/_/g').log $$(echo "$(5)" | tr ':' ' ')"

# The lists of the design files, with +period_ns of their first clock last, as sign-off runs them
define bench_a2_json_lines
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  period = design["clocks"][0]["period_ns"]; \
	  [print(":".join(entry.split() + [f"+period_ns={period}"])) for entry in design["bench"]["plusargs"]]' $(1)
endef

eco-a2-bench: $(BENCH_A2)/a2/obj/bench
	@rm -f $(BENCH_A2)/runs.txt
	@if [ -n "$(strip $(BENCH_A2_RUNS))" ]; then \
	  for run in $(BENCH_A2_RUNS); do echo "$$run:+period_ns=$(BENCH_A2_PERIOD)"; done; \
	else \
	  for design in $(BENCH_A2_LISTS); do $(call bench_a2_json_lines,$$design) || exit 1; done; \
	fi > $(BENCH_A2)/entries.txt
	@while read -r run; do \
	  period=$$(echo $$run | sed 's/.*+period_ns=//'); \
	  $(call bench_a2_line,PASS,A2@$$period,$(BENCH_A2)/a2/obj/bench,$(BENCH_A2)/runs/$$period,$$run); \
	done < $(BENCH_A2)/entries.txt > $(BENCH_A2)/runs.txt
	@sh tb/bench_runs.sh $(BENCH_A2)/runs.txt $(BENCH_A2_THREADS)

# Each fault against its runs, the same runs on the A2 RTL, and the A1 RTL against runs that expect A2,
# then the lines of B1's faults (mk/eco_b1_bench.mk)
bench-faults: $(BENCH_A2)/a1/obj/bench $(BENCH_A2)/a2/obj/bench $(B1_FAULTS)/runs.txt
	@test -n "$(BENCH_FAULT_NAMES)" || { echo "bench-faults: no patch in tests/faults"; exit 1; }
	@$(MAKE) --no-print-directory -j $(BENCH_A2_THREADS) $(foreach name,$(BENCH_FAULT_NAMES),$(BENCH_FAULTS)/$(name)/obj/bench)
	@mkdir -p $(BENCH_FAULTS)
	@for name in $(BENCH_FAULT_NAMES); do \
	  runs=$$(sed -n 's/^Run: *//p' tests/faults/$$name.patch | tr ' ' ':'); \
	  test -n "$$runs" || { echo "bench-faults: tests/faults/$$name.patch names no run" >&2; exit 1; }; \
	  for run in $$runs; do \
	    $(call bench_a2_line,FAIL,$$name,$(BENCH_FAULTS)/$$name/obj/bench,$(BENCH_FAULTS)/$$name,$$run); \
	    $(call bench_a2_line,PASS,A2,$(BENCH_A2)/a2/obj/bench,$(BENCH_FAULTS)/a2,$$run); \
	  done; \
	done | sort -u > $(BENCH_FAULTS)/runs.txt
	@for run in $(BENCH_A1_MISSES); do \
	  $(call bench_a2_line,FAIL,A1,$(BENCH_A2)/a1/obj/bench,$(BENCH_FAULTS)/a1,$$run); \
	  $(call bench_a2_line,PASS,A2,$(BENCH_A2)/a2/obj/bench,$(BENCH_FAULTS)/a2,$$run); \
	done | sort -u >> $(BENCH_FAULTS)/runs.txt
	@cat $(B1_FAULTS)/runs.txt >> $(BENCH_FAULTS)/runs.txt
	@sort -u -o $(BENCH_FAULTS)/runs.txt $(BENCH_FAULTS)/runs.txt
	@sh tb/bench_runs.sh $(BENCH_FAULTS)/runs.txt $(BENCH_A2_THREADS)
