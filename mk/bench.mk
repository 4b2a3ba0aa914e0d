# The bench at other LANES: every run of design.json's bench on a chip built from a copy of the top
# with another LANES default, since the bench may not override parameters

PYTHON ?= python3
BENCH_LANES ?= 18 24 32
BENCH_DIR := build/tb/lanes
BENCH_THREADS := 4
BENCH_TOP := rtl/$(DESIGN).sv
BENCH_RTL := $(filter-out $(BENCH_TOP),$(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])'))
BENCH_MODELS := tb/models/sg13g2_cells.sv $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
BENCH_FILES := $(wildcard tb/*.sv tb/*.svh)
BENCH_BINARIES := $(foreach lanes,$(BENCH_LANES),$(BENCH_DIR)/$(lanes)/obj/bench)
BENCH_COPIES := $(foreach lanes,$(BENCH_LANES),$(BENCH_DIR)/$(lanes)/$(DESIGN).sv)

# Sign-off's Verilator settings, with the C++ split finer so that the compile spreads over the threads
BENCH_VERILATOR := verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --output-split 5000 --output-split-cfuncs 500 \
  --top-module timpani_tb --prefix Vbench -o bench -Itb

.PHONY: bench-lanes
.SECONDARY: $(BENCH_COPIES)

bench-lanes:
	@$(MAKE) --no-print-directory -j $(BENCH_THREADS) $(BENCH_BINARIES)
	@sh tb/bench_lanes.sh $(BENCH_DIR) $(BENCH_THREADS) $(BENCH_LANES)

# Copy of the top with the LANES default changed, refused unless exactly one default was there to change
$(BENCH_DIR)/%/$(DESIGN).sv: $(BENCH_TOP)
	@mkdir -p $(@D)
	@test "$$(grep -cE '^  parameter int LANES = [0-9]+$$' $<)" = 1 \
	  || { echo "bench-lanes: $< has no single LANES default to change"; exit 1; }
	@sed -E 's/^(  parameter int LANES = )[0-9]+$$/\1$*/' $< > $@.new
	@grep -qx '  parameter int LANES = $*' $@.new || { echo "bench-lanes: LANES = $* not set in $@"; exit 1; }
	@mv $@.new $@

$(BENCH_DIR)/%/obj/bench: $(BENCH_DIR)/%/$(DESIGN).sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) mk/bench.mk
	@echo "== bench at LANES = $*"
	@rm -rf $(@D)
	@$(BENCH_VERILATOR) --Mdir $(@D) $(BENCH_MODELS) $(BENCH_RTL) $< tb/timpani_tb.sv > $(BENCH_DIR)/$*/verilate.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/$*/verilate.log; exit 1; }
	@$(MAKE) -s -C $(@D) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 > $(BENCH_DIR)/$*/compile.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/$*/compile.log; exit 1; }
