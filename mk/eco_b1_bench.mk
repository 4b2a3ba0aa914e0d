# The bench on the B1 RTL: B1's run list, and planted faults that the runs added for B1 must catch
# This file is read before mk/eco_bench.mk, so the bench variables and functions of that file
# appear only in recipes, and the stamps carry the dependencies on their files.

B1_BENCH := build/tb/b1
B1_BENCH_STAMP := $(B1_BENCH)/inputs.sha
B1_FAULTS := build/tb/faults/b1

# Each fault patch names the runs that must fail on it in lines "Run: PLUSARGS" above the diff.
# The same runs must pass on the B1 RTL. Runs that the B0 RTL must fail, since they expect B1:
B1_FAULT_PATCHES := $(sort $(wildcard tests/faults/b1/*.patch))
B1_FAULT_NAMES := $(basename $(notdir $(B1_FAULT_PATCHES)))
B1_B0_MISSES := +test=bypass:+a1:+a2:+b1:+period_ns=10 +test=framedone:+a1:+a2:+b1:+period_ns=10 \
  +test=spi:+a1:+a2:+b1:+period_ns=10

.PHONY: b1-bench b1-bench-faults
.SECONDARY: $(foreach name,$(B1_FAULT_NAMES),$(B1_FAULTS)/$(name)/rtl/patched)

# Bench on the B1 RTL
$(B1_BENCH_STAMP): FORCE | $(B1_RTL_DIR)/patched
	@$(STAMP) $@ $(B1_RTL) $(BENCH_MODELS) $(BENCH_FILES) mk/eco_b1_bench.mk

$(B1_BENCH)/obj/bench: $(B1_BENCH_STAMP)
	$(call bench_a2_build,B1 RTL,$(B1_RTL))

b1-bench: $(B1_BENCH)/obj/bench
	@$(call bench_a2_json_lines,$(B1_DESIGN)) > $(B1_BENCH)/entries.txt
	@while read -r run; do \
	  period=$$(echo $$run | sed 's/.*+period_ns=//'); \
	  $(call bench_a2_line,PASS,B1@$$period,$(B1_BENCH)/obj/bench,$(B1_BENCH)/runs/$$period,$$run); \
	done < $(B1_BENCH)/entries.txt > $(B1_BENCH)/runs.txt
	@sh tb/bench_runs.sh $(B1_BENCH)/runs.txt $(BENCH_A2_THREADS)

# B1 RTL copies with one planted fault each
$(B1_FAULTS)/%/rtl/patched: $(B1_RTL_DIR)/patched tests/faults/b1/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(B1_RTL) $(@D)/
	@patch -s -p1 -d $(B1_FAULTS)/$* --no-backup-if-mismatch < tests/faults/b1/$*.patch \
	  || { echo "bench-faults: tests/faults/b1/$*.patch does not apply to the B1 RTL"; exit 1; }
	@if diff -q $(B1_RTL_DIR) $(@D) | grep -v patched | grep -q differ; then :; else \
	  echo "bench-faults: tests/faults/b1/$*.patch changes nothing"; exit 1; fi
	@touch $@

$(B1_FAULTS)/%/obj/bench: $(B1_FAULTS)/%/rtl/patched $(BENCH_MODELS) $(BENCH_FILES) mk/eco_b1_bench.mk
	$(call bench_a2_build,B1 RTL with fault $*,$(patsubst $(B1_RTL_DIR)/%,$(B1_FAULTS)/$*/rtl/%,$(B1_RTL)))

$(B1_FAULTS)/b0/obj/bench: $(B0_RTL_DIR)/patched $(BENCH_MODELS) $(BENCH_FILES) mk/eco_b1_bench.mk
	$(call bench_a2_build,B0 RTL,$(B0_RTL))

# The verdicts of B1's faults and of the B0 RTL, one line per run, for the list of bench-faults
$(B1_FAULTS)/runs.txt: FORCE $(B1_BENCH)/obj/bench $(B1_FAULTS)/b0/obj/bench
	@test -n "$(B1_FAULT_NAMES)" || { echo "bench-faults: no patch in tests/faults/b1"; exit 1; }
	@$(MAKE) --no-print-directory -j $(BENCH_A2_THREADS) $(foreach name,$(B1_FAULT_NAMES),$(B1_FAULTS)/$(name)/obj/bench)
	@for name in $(B1_FAULT_NAMES); do \
	  runs=$$(sed -n 's/^Run: *//p' tests/faults/b1/$$name.patch | tr ' ' ':'); \
	  test -n "$$runs" || { echo "bench-faults: tests/faults/b1/$$name.patch names no run" >&2; exit 1; }; \
	  for run in $$runs; do \
	    $(call bench_a2_line,FAIL,b1_$$name,$(B1_FAULTS)/$$name/obj/bench,$(B1_FAULTS)/$$name,$$run); \
	    $(call bench_a2_line,PASS,B1,$(B1_BENCH)/obj/bench,$(B1_FAULTS)/b1,$$run); \
	  done; \
	done > $@.new
	@for run in $(B1_B0_MISSES); do \
	  $(call bench_a2_line,FAIL,B0,$(B1_FAULTS)/b0/obj/bench,$(B1_FAULTS)/b0,$$run); \
	  $(call bench_a2_line,PASS,B1,$(B1_BENCH)/obj/bench,$(B1_FAULTS)/b1,$$run); \
	done >> $@.new
	@sort -u -o $@ $@.new
	@rm -f $@.new

# B1's verdicts alone
b1-bench-faults: $(B1_FAULTS)/runs.txt
	@sh tb/bench_runs.sh $(B1_FAULTS)/runs.txt $(BENCH_A2_THREADS)

# The runs added for B1 on the synthesized B1 netlist (make b1-synth), with the cell models that
# mk/gates.mk writes from the typical Liberty
B1_SYNTH_BENCH := $(B1_BENCH)/synth
B1_SYNTH_CELLS := build/tb/gates/cells/cells.v
B1_SYNTH_RUNS := +test=framedone:+a1:+a2:+b1:+period_ns=10 +test=bypass:+a1:+a2:+b1:+period_ns=10

.PHONY: b1-bench-synth

$(B1_SYNTH_BENCH)/inputs.sha: FORCE $(B1_SYNTH_CELLS) | $(B1_BUILD)/synth/$(DESIGN).v
	@$(STAMP) $@ $(B1_BUILD)/synth/$(DESIGN).v $(BENCH_MODELS) $(B1_SYNTH_CELLS) $(BENCH_FILES) mk/eco_b1_bench.mk

$(B1_SYNTH_BENCH)/obj/bench: $(B1_SYNTH_BENCH)/inputs.sha
	$(call bench_a2_build,B1 synthesized netlist,$(B1_SYNTH_CELLS) $(B1_BUILD)/synth/$(DESIGN).v)

b1-bench-synth: $(B1_SYNTH_BENCH)/obj/bench
	@for run in $(B1_SYNTH_RUNS); do \
	  $(call bench_a2_line,PASS,B1-synth,$(B1_SYNTH_BENCH)/obj/bench,$(B1_SYNTH_BENCH)/runs,$$run); \
	done > $(B1_SYNTH_BENCH)/runs.txt
	@sh tb/bench_runs.sh $(B1_SYNTH_BENCH)/runs.txt $(BENCH_A2_THREADS)
