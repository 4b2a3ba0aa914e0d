# 110 MHz speed grade of the A2 stepping: the A2 masks judged and handed off at a 9.09 ns core clock
# Nothing of the layout is built at this period. The grade reads the A2 build of make signoff-a2,
# and builds it at the constraints' own 10 ns only when one of its files is missing.

GRADE_PERIOD := 9.09
GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN)_110.toml
GRADE_FILES := $(ECO_A2)/rtl/patched $(ECO_A2)/synth/$(DESIGN).v $(ECO_A2)/route/$(DESIGN).def \
  $(ECO_A2)/gds/$(DESIGN).gds
GRADE_HANDOFF := $(ECO_A2)/handoff_110

GRADE_RUN_CONFIG := $(call eco_run_config,$(GRADE_SIGNOFF_CONFIG))

.PHONY: signoff-110 signoff-110-run grade-a2-build handoff-110 sdc-unchanged grade-paths

signoff-110: grade-a2-build
	@$(MAKE) --no-print-directory signoff-110-run

grade-a2-build:
	@if ! ls $(GRADE_FILES) > /dev/null 2>&1; then \
	  echo "== signoff-110: the A2 build"; \
	  $(MAKE) --no-print-directory eco-a2-rtl eco-a2-synth eco-a2-gds CLK_PERIOD= || exit 1; \
	fi

GRADE_RUN_OUT ?= $(ECO_BUILD)/signoff_110

signoff-110-run: $(GRADE_RUN_CONFIG)
	$(call signoff_run,$(GRADE_RUN_CONFIG),$(GRADE_RUN_OUT))

# Hand-off views of the grade from the A2 layout, each written with the grade's constraints
handoff-110: grade-a2-build
	@$(MAKE) --no-print-directory handoff BUILD=$(ECO_A2) HANDOFF=$(GRADE_HANDOFF) CLK_PERIOD=$(GRADE_PERIOD)

# Constraints at the default period against those of release 1.0, in every mode, as the timer holds
# them on the routed A0 database (d54b066 is release 1.0). The grade's constraints must differ from the release's in func.
SDC_RELEASE ?= d54b066
SDC_CHECK := $(BUILD)/sdc_check

define sdc_view
	HANDOFF_VIEW=sdc MODES=$(2) SDC=$(3) CLK_PERIOD=$(4) INPUT_DB=$(ROUTED_DB) RESULTS=$(SDC_CHECK)/$(1) $(LAYOUT_RUN) \
	  -log $(SDC_CHECK)/$(1)/$(2).log flow/handoff.tcl > /dev/null || { tail -20 $(SDC_CHECK)/$(1)/$(2).log; exit 1; }
endef

sdc-unchanged: $(ROUTED_DB)
	rm -rf $(SDC_CHECK)
	mkdir -p $(SDC_CHECK)/release $(SDC_CHECK)/current $(SDC_CHECK)/grade
	git archive $(SDC_RELEASE) constraints | tar -x -C $(SDC_CHECK)/release
	$(call sdc_view,grade,func,$(SDC),$(GRADE_PERIOD))
	for mode in func shift capture; do \
	  $(call sdc_view,release,$$mode,$(SDC_CHECK)/release/$(SDC),); \
	  $(call sdc_view,current,$$mode,$(SDC),); \
	done
	@if diff $(SDC_CHECK)/release/$(DESIGN).func.sdc $(SDC_CHECK)/grade/$(DESIGN).func.sdc > $(SDC_CHECK)/grade.diff; then \
	  echo "sdc-unchanged: the constraints at $(GRADE_PERIOD) ns read as the release's"; exit 1; fi
	@echo "sdc-unchanged: at $(GRADE_PERIOD) ns, $$(grep -c '^>' $(SDC_CHECK)/grade.diff) lines of func differ from $(SDC_RELEASE)"
	for mode in func shift capture; do \
	  diff $(SDC_CHECK)/release/$(DESIGN).$$mode.sdc $(SDC_CHECK)/current/$(DESIGN).$$mode.sdc || exit 1; \
	  echo "sdc-unchanged: $$mode reads as in $(SDC_RELEASE)"; \
	done

# Worst path of each class in every mode at every corner, at 10 ns and at the grade's
# period, on the parasitics of a sign-off timing run of the grade (GRADE_TIMING, made by
# make signoff-110-run SIGNOFF_CHECKS="--only timing" GRADE_RUN_OUT=...)
GRADE_TIMING ?= $(ECO_BUILD)/timing_110
GRADE_PATHS := $(ECO_BUILD)/paths
GRADE_CORNERS := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

grade-paths:
	@test -d $(GRADE_TIMING)/parasitics || { echo "grade-paths: no sign-off parasitics in $(GRADE_TIMING)"; exit 1; }
	rm -rf $(GRADE_PATHS)
	for period in base:10 grade:$(GRADE_PERIOD); do \
	  for mode in func shift capture; do \
	    for corner in $(GRADE_CORNERS); do \
	      out=$(GRADE_PATHS)/$${period%%:*}/$${mode}_$${corner%%=*}; mkdir -p $$out; \
	      INPUT_DB=$(ECO_A2)/route/$(DESIGN).odb SDC=$(SDC) CLK_PERIOD=$${period#*:} MODES=$$mode CORNERS=$${corner%%=*} \
	        SIGNOFF_SPEF=$(GRADE_TIMING)/parasitics/$${corner#*=}.spef RESULTS=$$out $(LAYOUT_RUN) -log $$out.log \
	        flow/path_classes.tcl > /dev/null || { tail -20 $$out.log; exit 1; }; \
	    done; \
	  done; \
	done
	$(PYTHON) scripts/path_classes.py --base $(GRADE_PATHS)/base --grade $(GRADE_PATHS)/grade --base-period 10 \
	  --grade-period $(GRADE_PERIOD) > $(GRADE_PATHS)/classes.txt; status=$$?; cat $(GRADE_PATHS)/classes.txt; exit $$status
