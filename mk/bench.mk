# The bench at other LANES: every run of every list on a chip built from a copy of the list's top
# with another LANES default, since the bench may not override parameters

PYTHON ?= python3
BENCH_LANES ?= 18 24 32
BENCH_DIR := build/tb/lanes
BENCH_THREADS := 4
BENCH_MODELS := tb/models/sg13g2_cells.sv $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
BENCH_FILES := $(wildcard tb/*.sv tb/*.svh)

# Run lists and the RTL folder that each one names: design.json on rtl/, the steppings' lists on
# the copies that their own targets make (each folder but rtl/ has a file 'patched' when complete)
BENCH_LISTS := design.json $(sort $(wildcard designs/*.json))
BENCH_LIST_FOLDERS := $(shell sh tb/bench_lanes.sh --folders $(BENCH_LISTS))
BENCH_FOLDERS := $(sort $(foreach pair,$(BENCH_LIST_FOLDERS),$(lastword $(subst =, ,$(pair)))))

# A folder's builds go to BENCH_DIR under its path without build/
bench_key = $(patsubst build/%,%,$(1))

# Sign-off's Verilator settings, with the C++ split finer so that the compile spreads over the threads
BENCH_VERILATOR := verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --output-split 5000 --output-split-cfuncs 500 \
  --top-module timpani_tb --prefix Vbench -o bench -Itb

BENCH_BINARIES := $(foreach folder,$(BENCH_FOLDERS),$(foreach lanes,$(BENCH_LANES), \
  $(BENCH_DIR)/$(call bench_key,$(folder))/$(lanes)/obj/bench))

.PHONY: bench-lanes

bench-lanes:
	@test -n "$(BENCH_FOLDERS)" || { echo "bench-lanes: no RTL folder found in $(BENCH_LISTS)"; exit 1; }
	@$(MAKE) --no-print-directory -j $(BENCH_THREADS) $(BENCH_BINARIES)
	@sh tb/bench_lanes.sh $(BENCH_DIR) $(BENCH_THREADS) "$(BENCH_LANES)" $(BENCH_LIST_FOLDERS)

# Copy of a folder's top with the LANES default changed, refused unless exactly one default was
# there to change, and the bench built on it with the folder's other files
define bench_lanes_rules
$(BENCH_DIR)/$(call bench_key,$(1))/$(2)/$(DESIGN).sv: $(1)/$(DESIGN).sv $(if $(filter rtl,$(1)),,$(1)/patched)
	@mkdir -p $$(@D)
	@test "$$$$(grep -cE '^  parameter int LANES = [0-9]+$$$$' $$<)" = 1 \
	  || { echo "bench-lanes: $$< has no single LANES default to change"; exit 1; }
	@sed -E 's/^(  parameter int LANES = )[0-9]+$$$$/\1$(2)/' $$< > $$@.new
	@grep -qx '  parameter int LANES = $(2)' $$@.new || { echo "bench-lanes: LANES = $(2) not set in $$@"; exit 1; }
	@mv $$@.new $$@

$(BENCH_DIR)/$(call bench_key,$(1))/$(2)/obj/bench: $(BENCH_DIR)/$(call bench_key,$(1))/$(2)/$(DESIGN).sv \
  $(wildcard $(1)/*.sv) $(BENCH_MODELS) $(BENCH_FILES) mk/bench.mk tb/bench_lanes.sh
	@echo "== bench of $(1) at LANES = $(2)"
	@rm -rf $$(@D)
	@files=$$$$(sh tb/bench_lanes.sh --files $(1) $(BENCH_LISTS)) || exit 1; \
	  $(BENCH_VERILATOR) --Mdir $$(@D) $(BENCH_MODELS) $$$$files $$< tb/timpani_tb.sv \
	  > $(BENCH_DIR)/$(call bench_key,$(1))/$(2)/verilate.log 2>&1 || { tail -20 $(BENCH_DIR)/$(call bench_key,$(1))/$(2)/verilate.log; exit 1; }
	@$(MAKE) -s -C $$(@D) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 > $(BENCH_DIR)/$(call bench_key,$(1))/$(2)/compile.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/$(call bench_key,$(1))/$(2)/compile.log; exit 1; }
endef

$(foreach folder,$(BENCH_FOLDERS),$(foreach lanes,$(BENCH_LANES),$(eval $(call bench_lanes_rules,$(folder),$(lanes)))))

.SECONDARY: $(foreach folder,$(BENCH_FOLDERS),$(foreach lanes,$(BENCH_LANES), \
  $(BENCH_DIR)/$(call bench_key,$(folder))/$(lanes)/$(DESIGN).sv))
