# timpani: synthesis, floorplan, placement, clock trees, routing, the chip's GDS and its hand-off views
# The tools and their options are in tools/tools.mk. Each stage writes build/timpani/<stage>/ and
# reruns only when the content of its inputs changes (scripts/stamp.sh).

include tools/tools.mk

DESIGN := timpani
LANES ?= 27
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/timpani.sdc
SPARES := flow/spares.tcl
BUILD ?= build/$(DESIGN)
UTILIZATION ?= 0.53
AREA_GROWTH ?= 1.17
STAMP := scripts/stamp.sh
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
export FLOW_HOME PDK_ROOT

SDC_FILES := $(sort $(SDC) $(wildcard constraints/*.sdc))

# Core clock period of the constraints in ns. Empty keeps their own 10 ns. The speed grade sets it
# for its sign-off and hand-off only, since it judges the masks built at 10 ns.
CLK_PERIOD ?=
export CLK_PERIOD

# A stepping's own stage scripts (mk/b0.mk), which stage_hook in flow/setup.tcl sources; none for A0
FLOW_HOOKS ?=
export FLOW_HOOKS
FLOW_HOOK_FILES := $(if $(FLOW_HOOKS),$(sort $(wildcard $(FLOW_HOOKS)/*.tcl)))
FLOW_COMMON := flow/setup.tcl flow/report.tcl tools/tools.mk $(SDC_FILES) $(STAMP) CLK_PERIOD=$(CLK_PERIOD)$(if \
  $(FLOW_HOOK_FILES), $(FLOW_HOOK_FILES) FLOW_HOOKS=$(FLOW_HOOKS))
FLOOR_SCRIPTS := flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan.tcl flow/pdn.tcl

# From the clock tree on, every stage times all three modes at the slow and the fast corner
SCENES := CORNERS="slow fast" MODES="func shift capture"

.PHONY: all synth floorplan global_place place cts route gds layout handoff handoff-boundary picture equivalence flow-checks ci-flow \
  clean-flow FORCE
.DELETE_ON_ERROR:

all: layout

synth: $(BUILD)/synth/$(DESIGN).odb
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
global_place: $(BUILD)/global_place/$(DESIGN).odb
place: $(BUILD)/detail_place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
gds: $(BUILD)/gds/$(DESIGN).gds
layout: gds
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
	@$(STAMP) $@ $(BUILD)/synth/$(DESIGN).v $(FLOOR_SCRIPTS) $(FLOW_COMMON) UTILIZATION=$(UTILIZATION) \
	  AREA_GROWTH=$(AREA_GROWTH) "LAYOUT=$(LAYOUT_VERSION)"

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	@echo "== floorplan"
	NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(SDC) UTILIZATION=$(UTILIZATION) AREA_GROWTH=$(AREA_GROWTH) RESULTS=$(@D) \
	  $(LAYOUT_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/global_place/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/floorplan/$(DESIGN).odb flow/global_place.tcl flow/scan.tcl $(SPARES) $(FLOW_COMMON) \
	  "LAYOUT=$(LAYOUT_VERSION)"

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

$(BUILD)/cts/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/detail_place/$(DESIGN).odb flow/cts.tcl flow/clock_report.tcl $(FLOW_COMMON) \
	  "CTS_OPTIONS=$(CTS_OPTIONS)" "LAYOUT=$(LAYOUT_VERSION)"

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	@echo "== clock trees"
	INPUT_DB=$(BUILD)/detail_place/$(DESIGN).odb SDC=$(SDC) $(SCENES) CTS_OPTIONS="$(CTS_OPTIONS)" RESULTS=$(@D) \
	  $(LAYOUT_RUN) -log $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }

$(BUILD)/route/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/cts/$(DESIGN).odb flow/route.tcl flow/clock_report.tcl $(FLOW_COMMON) \
	  "LAYOUT=$(LAYOUT_VERSION)"

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	@echo "== routing"
	INPUT_DB=$(BUILD)/cts/$(DESIGN).odb SDC=$(SDC) $(SCENES) RESULTS=$(@D) \
	  $(LAYOUT_RUN) -log $(@D)/route.log flow/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }

# Chip GDS: the routed DEF with the kit's layouts, fill and seal ring, then the keep-out check
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORIES := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  $(addsuffix .lef,$(MEMORIES)))
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/,$(addsuffix .gds,$(MEMORIES)))

$(BUILD)/gds/inputs.sha: FORCE
	@$(STAMP) $@ $(BUILD)/route/$(DESIGN).def flow/gds.py flow/check_keepout.py $(GDS_LEFS) $(GDS_CELLS) \
	  $(PLATFORM_DIR)/sg13g2.map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py $(STAMP)

$(BUILD)/gds/$(DESIGN).gds: $(BUILD)/gds/inputs.sha
	@echo "== GDS"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/route/$(DESIGN).def $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cell-gds ,$(GDS_CELLS)) --layer-map $(PLATFORM_DIR)/sg13g2.map --work $(@D) \
	  --output $(@D)/unchecked.gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/check_keepout.py --self-test > $(@D)/keepout.rpt
	$(KLAYOUT_PYTHON) flow/check_keepout.py --gds $(@D)/unchecked.gds --def $(BUILD)/route/$(DESIGN).def >> $(@D)/keepout.rpt \
	  || { cat $(@D)/keepout.rpt; exit 1; }
	mv $(@D)/unchecked.gds $@

# Hand-off views: the GDS, a LEF abstract, the netlist and its scan chains, the SDC of each mode, and
# a Liberty view and SPEF at each corner. Every mode and every corner is written in a session of its
# own, and the Liberty views are timed without the board driver of the SDC (set_driving_cell).
# The views read only route/ and gds/ of the build folder, so the A1 stepping's folder (build/eco/a1)
# is handed off by the same rules. A folder with a routed database but no clock tree stage is taken as
# it stands, and any other builds its GDS first.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift capture scan
HANDOFF_CORNERS := slow typ fast
HANDOFF_DB := $(BUILD)/route/$(DESIGN).odb
HANDOFF_GDS := $(BUILD)/gds/$(DESIGN).gds
HANDOFF_LAYOUT := $(if $(wildcard $(HANDOFF_DB)),$(if $(wildcard $(BUILD)/cts),$(HANDOFF_GDS)),$(HANDOFF_GDS))
HANDOFF_RUN = INPUT_DB=$(HANDOFF_DB) RESULTS=$(HANDOFF) $(LAYOUT_RUN)
PYTHON ?= python3

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/inputs.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_DB) $(HANDOFF_GDS) flow/handoff.tcl flow/scan.tcl scripts/check_views.py $(FLOW_COMMON) \
	  "HANDOFF=$(HANDOFF_MODES) $(HANDOFF_CORNERS)" "LAYOUT=$(LAYOUT_VERSION)"

$(HANDOFF)/manifest.txt: $(HANDOFF)/inputs.sha
	@echo "== hand-off views"
	rm -rf $(HANDOFF)/logs && mkdir -p $(HANDOFF)/logs
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_VIEW=sdc MODES=$$mode SDC=$(SDC) $(HANDOFF_RUN) -log $(HANDOFF)/logs/sdc_$$mode.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF)/logs/sdc_$$mode.log; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(HANDOFF)/$(DESIGN).func.sdc > $(HANDOFF)/logs/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_VIEW=timing CORNERS=$$corner SDC=$(HANDOFF)/logs/views.sdc $(HANDOFF_RUN) -log $(HANDOFF)/logs/timing_$$corner.log \
	    flow/handoff.tcl > /dev/null || { tail -20 $(HANDOFF)/logs/timing_$$corner.log; exit 1; }; \
	done
	HANDOFF_VIEW=abstract SDC=$(SDC) $(HANDOFF_RUN) -log $(HANDOFF)/logs/abstract.log flow/handoff.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF)/$(DESIGN).gds
# The view check, once it has refused each planted fault
	$(PYTHON) scripts/check_views.py --self-test > $(HANDOFF)/logs/check_views.log || { cat $(HANDOFF)/logs/check_views.log; exit 1; }
	$(PYTHON) scripts/check_views.py --dir $(HANDOFF) --design $(DESIGN) --corners "$(HANDOFF_CORNERS)" \
	  --modes "$(HANDOFF_MODES)" >> $(HANDOFF)/logs/check_views.log || { cat $(HANDOFF)/logs/check_views.log; exit 1; }
	@tail -n $(words x $(HANDOFF_CORNERS) $(HANDOFF_CORNERS)) $(HANDOFF)/logs/check_views.log
	cd $(HANDOFF) && for view in $(DESIGN).*; do \
	  printf '%s  %11d  %s\n' "$$(sha256sum < $$view | cut -d' ' -f1)" "$$(stat -c %s $$view)" "$$view"; \
	done > manifest.txt
	@cat $@

# Port slack of the routed design against that of the Liberty views, each inside a netlist of one
# instance and timed with the functional SDC, at the slow and the fast corner. BOUNDARY_LOAD puts
# another load (pF) on every output of the views, and only there.
BOUNDARY_LOAD ?=
BOUNDARY ?= $(HANDOFF)/boundary$(if $(BOUNDARY_LOAD),_$(BOUNDARY_LOAD)pF)
BOUNDARY_CORNERS := slow fast

handoff-boundary: $(BOUNDARY)/report.txt

$(BOUNDARY)/inputs.sha: FORCE | $(HANDOFF)/manifest.txt
	@$(STAMP) $@ $(HANDOFF)/manifest.txt flow/handoff_boundary.tcl flow/setup.tcl scripts/boundary_table.py \
	  scripts/check_views.py "BOUNDARY=$(BOUNDARY_CORNERS) $(BOUNDARY_LOAD)" "LAYOUT=$(LAYOUT_VERSION)"

$(BOUNDARY)/report.txt: $(BOUNDARY)/inputs.sha
	@echo "== hand-off boundary"
	$(PYTHON) scripts/boundary_table.py wrapper $(HANDOFF)/$(DESIGN).v --design $(DESIGN) > $(BOUNDARY)/board.v
	$(PYTHON) scripts/boundary_table.py sdc $(HANDOFF)/logs/views.sdc $(if $(BOUNDARY_LOAD),--load $(BOUNDARY_LOAD)) \
	  > $(BOUNDARY)/board.sdc
	for corner in $(BOUNDARY_CORNERS); do \
	  mkdir -p $(BOUNDARY)/$$corner; \
	  BOUNDARY_VIEW=flat CORNERS=$$corner SDC=$(HANDOFF)/logs/views.sdc SPEF_DIR=$(HANDOFF) INPUT_DB=$(HANDOFF_DB) \
	    RESULTS=$(BOUNDARY)/$$corner $(LAYOUT_RUN) -log $(BOUNDARY)/$$corner/flat.log flow/handoff_boundary.tcl > /dev/null \
	    || { tail -20 $(BOUNDARY)/$$corner/flat.log; exit 1; }; \
	  BOUNDARY_VIEW=model MODEL_LIB=$(HANDOFF)/$(DESIGN).$$corner.lib MODEL_NETLIST=$(BOUNDARY)/board.v MODEL_TOP=board \
	    SDC=$(BOUNDARY)/board.sdc RESULTS=$(BOUNDARY)/$$corner $(LAYOUT_RUN) -log $(BOUNDARY)/$$corner/model.log \
	    flow/handoff_boundary.tcl > /dev/null || { tail -20 $(BOUNDARY)/$$corner/model.log; exit 1; }; \
	done
	for corner in $(BOUNDARY_CORNERS); do \
	  $(PYTHON) scripts/boundary_table.py table $(BOUNDARY)/$$corner/flat.txt $(BOUNDARY)/$$corner/model.txt --corner $$corner \
	    || exit 1; echo; \
	done > $(BOUNDARY)/unchecked.txt
	mv $(BOUNDARY)/unchecked.txt $@
	@grep -h "view less design" $@

# The stage databases pass between stages in order, so each one waits for the one before
$(BUILD)/floorplan/inputs.sha: | $(BUILD)/synth/$(DESIGN).odb
$(BUILD)/global_place/inputs.sha: | $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/detail_place/inputs.sha: | $(BUILD)/global_place/$(DESIGN).odb
$(BUILD)/cts/inputs.sha: | $(BUILD)/detail_place/$(DESIGN).odb
$(BUILD)/route/inputs.sha: | $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/gds/inputs.sha: | $(BUILD)/route/$(DESIGN).odb
$(HANDOFF)/inputs.sha: | $(HANDOFF_LAYOUT)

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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/global_place $(BUILD)/detail_place $(BUILD)/cts $(BUILD)/route \
	  $(BUILD)/gds $(BUILD)/handoff $(BUILD)/equivalence $(ECO_BUILD)

FORCE:

# Verification, sign-off and CI targets
include $(sort $(wildcard mk/*.mk))
