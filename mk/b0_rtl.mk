# B0 stepping RTL: the A2 RTL with the patches of b0/rtl, and A2's bench runs on it
# This file is read before mk/bench.mk, mk/eco_a2.mk and mk/eco_bench.mk, so their variables appear
# only in recipes, and the stamps carry the dependencies on their files.

B0_RTL_DIR := build/b0/rtl
B0_RTL := $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(RTL_FILES))
B0_PATCHES := $(sort $(wildcard b0/rtl/*.patch))
B0_RTL_STAMP := build/b0/rtl.sha

B0_BENCH := build/tb/b0
B0_BENCH_STAMP := $(B0_BENCH)/inputs.sha

# B0 keeps the function of A2, so it must pass the A2 run list as it stands
B0_BENCH_LISTS := designs/timpani_a2.json

B0_SYNTH_CHECK := build/b0/synth_check

.PHONY: b0-rtl b0-bench b0-synth-check

b0-rtl: $(B0_RTL_DIR)/patched
b0-synth-check: $(B0_SYNTH_CHECK)/synth/$(DESIGN).v

# B0 RTL
$(B0_RTL_STAMP): FORCE | eco-a2-rtl
	@test -n "$(B0_PATCHES)" || { echo "b0-rtl: no patch in b0/rtl"; exit 1; }
	@$(STAMP) $@ $(ECO_A2_RTL) $(B0_PATCHES)

$(B0_RTL_DIR)/patched: $(B0_RTL_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO_A2_RTL) $(@D)/
	for patch in $(B0_PATCHES); do patch -p1 -d $(@D)/.. --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Bench on the B0 RTL, built and run like the A2 bench
$(B0_BENCH_STAMP): FORCE | $(B0_RTL_DIR)/patched
	@$(STAMP) $@ $(B0_RTL) $(BENCH_MODELS) $(BENCH_FILES) mk/b0_rtl.mk

$(B0_BENCH)/obj/bench: $(B0_BENCH_STAMP)
	$(call bench_a2_build,B0 RTL,$(B0_RTL))

b0-bench: $(B0_BENCH)/obj/bench
	@for design in $(B0_BENCH_LISTS); do $(call bench_a2_json_lines,$$design) || exit 1; done > $(B0_BENCH)/entries.txt
	@while read -r run; do \
	  period=$$(echo $$run | sed 's/.*+period_ns=//'); \
	  $(call bench_a2_line,PASS,B0@$$period,$(B0_BENCH)/obj/bench,$(B0_BENCH)/runs/$$period,$$run); \
	done < $(B0_BENCH)/entries.txt > $(B0_BENCH)/runs.txt
	@sh tb/bench_runs.sh $(B0_BENCH)/runs.txt $(BENCH_A2_THREADS)

# One synthesis of the B0 RTL, for its cell count, area and clock gates
$(B0_SYNTH_CHECK)/inputs.sha: FORCE | $(B0_RTL_DIR)/patched
	@$(STAMP) $@ $(B0_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) CLK_PERIOD=$(CLK_PERIOD) LANES=$(LANES) \
	  "SYNTH=$(SYNTH_VERSION)"

$(B0_SYNTH_CHECK)/synth/$(DESIGN).v: override BUILD := $(B0_SYNTH_CHECK)
$(B0_SYNTH_CHECK)/synth/$(DESIGN).v: $(B0_SYNTH_CHECK)/inputs.sha
	@mkdir -p $(@D)
	TOP=$(DESIGN) LANES=$(LANES) SDC=$(SDC) RTL_FILES="$(B0_RTL)" RESULTS=$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@echo "clock gates: $$(grep -c '^ *sg13g2_slgcp_1 ' $@)"
