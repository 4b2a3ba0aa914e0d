# Spare cells, scan shift and four-state reset checks
# The runners that name the simulator are tools/scan_sim.sh and tools/xprop_sim.sh.

PYTHON ?= python3
DFT_BUILD := build/dft
DFT_DB ?= $(BUILD)/detail_place/$(DESIGN).odb
DFT_DEF ?= $(basename $(DFT_DB)).def
DFT_SYNTH_DB ?= $(BUILD)/synth/$(DESIGN).odb
DFT_SYNTH_NETLIST = $(basename $(DFT_SYNTH_DB)).v
DFT_NETLIST := $(DFT_BUILD)/netlist/$(DESIGN).v

# The out_clk divider, whose reset the four-state self-test cuts
XPROP_CUT_FLOP := u_out_port.divider_low$$

.PHONY: spares-check scan-sim xprop-sim

# Spare clusters on the placed DEF, after the check has refused a copy without one cluster. A
# stepping that asks for more spare gates in reach than A0's eight sets SPARE_GATES_IN_REACH.
SPARE_GATES_IN_REACH ?=
SPARE_REACH_OPTION = $(if $(SPARE_GATES_IN_REACH), --gates-in-reach $(SPARE_GATES_IN_REACH))

spares-check: $(DFT_DB)
	$(PYTHON) scripts/check_spares.py --def $(DFT_DEF)$(SPARE_REACH_OPTION) --self-test $(DFT_BUILD)/spares_self_test
	@mkdir -p $(DFT_BUILD)
	@status=0; $(PYTHON) scripts/check_spares.py --def $(DFT_DEF)$(SPARE_REACH_OPTION) > $(DFT_BUILD)/spares.rpt || status=$$?; \
	  cat $(DFT_BUILD)/spares.rpt; exit $$status

# Stitched netlist of the placed database
$(DFT_NETLIST): $(DFT_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< NETLIST=$@ $(LAYOUT_RUN) -log $(@D)/write_netlist.log tests/scan/write_netlist.tcl > /dev/null \
	  || { tail -5 $(@D)/write_netlist.log; exit 1; }

# Shift through the four chains, after a copy with one chain cut has failed
scan-sim: $(DFT_NETLIST)
	@echo "== scan shift self-test: one chain cut"
	@if tools/scan_sim.sh --cut $< $(DFT_BUILD)/scan_cut; then \
	  echo "scan-sim: the shift passed a netlist with a cut chain"; exit 1; fi
	@echo "== scan shift"
	tools/scan_sim.sh $< $(DFT_BUILD)/scan

# Reset from all-X: the synthesized netlist, a copy of it with the out_clk divider's reset cut,
# which must fail, and the stitched netlist, where scan_out shows the chain ends
xprop-sim: $(DFT_SYNTH_DB) $(DFT_NETLIST)
	@echo "== four-state reset self-test: divider reset cut"
	@if tools/xprop_sim.sh --cut-reset '$(XPROP_CUT_FLOP)' $(DFT_SYNTH_NETLIST) $(DFT_BUILD)/xprop_cut; then \
	  echo "xprop-sim: the reset passed a netlist with a cut reset"; exit 1; fi
	@echo "== four-state reset: synthesized netlist"
	tools/xprop_sim.sh $(DFT_SYNTH_NETLIST) $(DFT_BUILD)/xprop_synth
	@echo "== four-state reset: stitched netlist"
	tools/xprop_sim.sh $(DFT_NETLIST) $(DFT_BUILD)/xprop_placed
