# Verification and CI targets

PYTHON ?= python3
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/timpani.toml
SIGNOFF_OUT := build/signoff
PLACED_DEF := $(BUILD)/detail_place/$(DESIGN).def

.PHONY: test-model config-check function-check ci-function early-check floorplan-check ci doc-picture

# Reference model unit tests
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Lock, design description, every bench run on the RTL, coverage and mutants
function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

# Every sign-off configuration, A1's and the speed grade's too, read without running a check
config-check:
	for config in signoff/*.toml; do \
	  case $$config in *.limits.toml) continue ;; esac; \
	  $(SIGNOFF) validate $$config || { echo "config-check: $$config is not valid"; exit 1; }; \
	done

# Constraints of every mode on the placed design
early-check: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed design
floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/floorplan.tcl --settings flow/macros.tcl \
	  --signoff $(SIGNOFF_CONFIG) --stage placed --chains 4

# The function checks of A0, B0 and B1 run side by side, each on four cores
ci-function:
	$(MAKE) --no-print-directory -j 3 --output-sync=target function-check b0-function-check b1-function-check

CI_STEPS := test-model config-check ci-function ci-flow early-check floorplan-check \
  b0-ci-flow b0-early-check b0-floorplan-check

ci:
	@for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The README's picture, drawn from the routed DEF without the top-metal mesh
doc-picture: $(BUILD)/route/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(BUILD)/route/picture.png \
	  openroad -exit -no_init -threads 4 -log $(BUILD)/route/picture.log flow/picture.tcl > /dev/null
	convert $(BUILD)/route/picture_cells.png -resize 640x -colors 64 PNG8:doc/layout.png
