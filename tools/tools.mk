# Synthesis, layout and equivalence tools, and their options

# Synthesis: gatesyn runs tools/synth.tcl
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 4
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(BUILD)/synth/synth.run.json tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# Layout: laypnr runs the OpenROAD scripts of flow/, on four threads
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads 4
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)
# laypnr's tree builder copies clock gates unless told not to
CTS_OPTIONS := -no_gate_clones

# Equivalence of the synthesized netlist to the RTL: eqcheck, by tools/equivalence.sh
EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_RUN = tools/equivalence.sh
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE_TOOL) --version 2>/dev/null | head -1)
