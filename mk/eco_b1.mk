# B1 stepping: metal-only changes on B0's routed database
# The B1 RTL is the B0 RTL with the patches of eco/b1 applied on top. The change reads the routed B0
# database in place and builds into build/b1.

B1_BUILD := build/b1
B1_RTL_DIR := $(B1_BUILD)/rtl
B1_RTL := $(patsubst rtl/%,$(B1_RTL_DIR)/%,$(RTL_FILES))
B1_PATCHES := eco/b1/temporal_bypass.patch eco/b1/frame_done.patch
B1_STAMPS := $(B1_BUILD)/stamps
B1_SIGNOFF_CONFIG := signoff/$(DESIGN)_b1.toml
B1_DESIGN := designs/$(DESIGN)_b1.json

.PHONY: b1-rtl b1-synth

b1-rtl: $(B1_RTL_DIR)/patched
b1-synth: $(B1_BUILD)/synth/$(DESIGN).v

# B1 RTL
$(B1_STAMPS)/rtl.sha: FORCE | b0-rtl
	@$(STAMP) $@ $(B0_RTL) $(B1_PATCHES)

$(B1_RTL_DIR)/patched: $(B1_STAMPS)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(B0_RTL) $(@D)/
	for patch in $(B1_PATCHES); do patch -p1 -d $(B1_BUILD) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Synthesis of the B1 RTL, for the proof and for sign-off's netlist comparison
$(B1_STAMPS)/synth.sha: FORCE | $(B1_RTL_DIR)/patched
	@$(STAMP) $@ $(B1_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) CLK_PERIOD=$(CLK_PERIOD) LANES=$(LANES) \
	  "SYNTH=$(SYNTH_VERSION)"

$(B1_BUILD)/synth/$(DESIGN).v: override BUILD := $(B1_BUILD)
$(B1_BUILD)/synth/$(DESIGN).v: $(B1_STAMPS)/synth.sha
	@mkdir -p $(@D)
	TOP=$(DESIGN) LANES=$(LANES) SDC=$(SDC) RTL_FILES="$(B1_RTL)" RESULTS=$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
