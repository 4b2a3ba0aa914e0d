# timpani: synthesis, floorplan and placement
# The tools and their options are in tools/tools.mk. Each stage writes build/timpani/<stage>/ and
# reruns only when the content of its inputs changes (scripts/stamp.sh).

include tools/tools.mk

DESIGN := timpani
LANES ?= 27
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/timpani.sdc
BUILD ?= build/$(DESIGN)
CORE_HEIGHT ?= 1550
STAMP := scripts/stamp.sh
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SDC_FILES := $(sort $(SDC) $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/setup.tcl flow/report.tcl tools/tools.mk $(SDC_FILES) $(STAMP)
FLOOR_SCRIPTS := flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan.tcl flow/pdn.tcl

.PHONY: all synth floorplan global_place place picture equivalence flow-checks ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth/$(DESIGN).odb
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
global_place: $(BUILD)/global_place/$(DESIGN).odb
place: $(BUILD)/detail_place/$(DESIGN).odb
picture: $(BUILD)/detail_place/$(DESIGN).png
equivalence: $(BUILD)/equivalence/passed
ci-flow: global_place flow-checks equivalence

# Synthesis, then the netlist linked into a database with its cells by unit
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl flow/link.tcl $(FLOW_COMMON) LANES=$(LANES) SDC=$(SDC) \
	  "SYNTH=$(SYNTH_VERSION)" "LAYOUT=$(LAYOUT_VERSION)" FLOW_HOME=$(FLOW_HOME)

$(BUILD)/synth/$(DESIGN).odb: $(BUILD)/synth/inputs.sha
	@echo "== synthesis"
	TOP=$(DESIGN) LANES=$(LANES) SDC=$(SDC) RTL_FILES="$(RTL_FILES)" RESULTS=$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	NETLIST=$(@D)/$(DESIGN).v SDC=$(SDC) RESULTS=$(@D) $(LAYOUT_RUN) -log $(@D)/link.log flow/link.tcl > /dev/null \
	  || { tail -20 $(@D)/link.log; exit 1; }

# Layout stages
$(BUILD)/floorplan/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/synth/$(DESIGN).v $(FLOOR_SCRIPTS) $(FLOW_COMMON) CORE_HEIGHT=$(CORE_HEIGHT) \
	  "LAYOUT=$(LAYOUT_VERSION)"

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	@echo "== floorplan"
	NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(SDC) CORE_HEIGHT=$(CORE_HEIGHT) RESULTS=$(@D) \
	  $(LAYOUT_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/global_place/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/floorplan/$(DESIGN).odb flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON) "LAYOUT=$(LAYOUT_VERSION)"

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/global_place/inputs.sha
	@echo "== global placement"
	INPUT_DB=$(BUILD)/floorplan/$(DESIGN).odb SDC=$(SDC) RESULTS=$(@D) \
	  $(LAYOUT_RUN) -log $(@D)/global_place.log flow/global_place.tcl > /dev/null || { tail -20 $(@D)/global_place.log; exit 1; }

$(BUILD)/detail_place/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/global_place/$(DESIGN).odb flow/detail_place.tcl $(FLOW_COMMON) "LAYOUT=$(LAYOUT_VERSION)"

$(BUILD)/detail_place/$(DESIGN).odb: $(BUILD)/detail_place/inputs.sha
	@echo "== detailed placement"
	INPUT_DB=$(BUILD)/global_place/$(DESIGN).odb SDC=$(SDC) RESULTS=$(@D) \
	  $(LAYOUT_RUN) -log $(@D)/detail_place.log flow/detail_place.tcl > /dev/null || { tail -20 $(@D)/detail_place.log; exit 1; }

# The stage databases pass between stages in order, so each one waits for the one before
$(BUILD)/floorplan/inputs.sha: | $(BUILD)/synth/$(DESIGN).odb
$(BUILD)/global_place/inputs.sha: | $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/detail_place/inputs.sha: | $(BUILD)/global_place/$(DESIGN).odb

# The stage checks, each fed a bad floorplan or constraint once
flow-checks: $(BUILD)/floorplan/$(DESIGN).odb
	INPUT_DB=$< SDC=$(SDC) RESULTS=$(BUILD)/flow_checks $(LAYOUT_RUN) -log $(BUILD)/flow_checks.log \
	  flow/test_checks.tcl > /dev/null || { tail -20 $(BUILD)/flow_checks.log; exit 1; }
	@grep -E '^(PASS|FAIL)|passed' $(BUILD)/flow_checks.log

# Picture of the placed design, drawn from its DEF
$(BUILD)/detail_place/$(DESIGN).png: $(BUILD)/detail_place/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/detail_place/$(DESIGN).def PICTURE=$@ \
	  openroad -exit -no_init -threads 4 -log $(@D)/picture.log flow/picture.tcl > /dev/null

# Equivalence of the synthesized netlist to the RTL
$(BUILD)/equivalence/inputs.sha: FORCE | $(BUILD)/synth/$(DESIGN).odb
	@$(STAMP) $@ $(BUILD)/synth/$(DESIGN).v $(RTL_FILES) tools/equivalence.sh tools/tools.mk LANES=$(LANES) \
	  "EQUIVALENCE=$(EQUIVALENCE_VERSION)"

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha
	@echo "== equivalence"
	$(EQUIVALENCE_RUN) $(@D) $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/stages $(LANES) $(RTL_FILES) \
	  > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	@date -u +%FT%TZ > $@

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/global_place $(BUILD)/detail_place $(BUILD)/equivalence

FORCE:
