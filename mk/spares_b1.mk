# Spare check and spare map of B1, with the spares that the B1 changes took counted as logic
# The B1 DEF, its list of used spares, the B0 DEF and B0's spare check are read where their own
# rules left them. They are stamped by content but never rebuilt from here, since other stages
# share those folders (make eco-b1-route, make b0-spare-map).

B1_SPARES := $(B1_BUILD)/spare_map
B1_SPARE_DEF := $(B1_BUILD)/route/$(DESIGN).def
B1_GATES_IN_REACH := 8
B1_SPARE_MAP := $(B1_SPARES)/spares.csv $(B1_SPARES)/spares.rst $(B1_SPARES)/spares.png $(B1_SPARES)/reach.csv

.PHONY: b1-spare-map b1-spare-map-doc

b1-spare-map: $(B1_SPARE_MAP)

$(B1_SPARES)/check.sha: FORCE
	@test -f $(B1_SPARE_DEF) -a -f $(B1_USED) \
	  || { echo "eco-b1-spares: no B1 DEF or list of used spares in $(dir $(B1_SPARE_DEF)) (make eco-b1-route)"; exit 1; }
	@$(STAMP) $@ $(B1_SPARE_DEF) $(B1_USED) scripts/check_spares.py FLOW_HOME=$(FLOW_HOME) \
	  GATES_IN_REACH=$(B1_GATES_IN_REACH)

# Check after its self-test. A FAIL of the check is kept in check.rpt, so that the map can show the
# cells that fall short, while spares.rpt is written only from a passing check.
$(B1_SPARES)/check.rpt: $(B1_SPARES)/check.sha
	$(PYTHON) scripts/check_spares.py --def $(B1_SPARE_DEF) --used $(B1_USED) --gates-in-reach $(B1_GATES_IN_REACH) \
	  --self-test $(B1_BUILD)/spares_self_test > $(B1_BUILD)/spares_self_test.log 2>&1 \
	  || { cat $(B1_BUILD)/spares_self_test.log; exit 1; }
	@grep -h '^self-test: PASS' $(B1_BUILD)/spares_self_test.log
	@status=0; $(PYTHON) scripts/check_spares.py --def $(B1_SPARE_DEF) --used $(B1_USED) \
	  --gates-in-reach $(B1_GATES_IN_REACH) > $@ || status=$$?; test $$status -le 1

$(B1_BUILD)/spares.rpt: $(B1_SPARES)/check.rpt
	@grep -q '^spares: PASS$$' $< || { grep -v '^PASS' $<; exit 1; }
	cp $< $@
	@tail -1 $@

# Map on the B0 DEF with the B1 DEF and its list, from the two spare checks
$(B1_SPARES)/map.sha: FORCE | $(B1_SPARES)/check.sha
	@test -f $(B0_SPARE_DEF) -a -f $(B0_SPARES)/b0_check.rpt \
	  || { echo "b1-spare-map: no B0 DEF or B0 spare check in $(B0_BUILD) (make b0-spare-map)"; exit 1; }
	@$(STAMP) $@ $(B1_SPARES)/check.sha $(B0_SPARE_DEF) $(B0_SPARES)/b0_check.rpt scripts/spare_map.py

$(B1_SPARE_MAP) &: $(B1_SPARES)/map.sha $(B1_SPARES)/check.rpt
	$(KLAYOUT_PYTHON) scripts/spare_map.py --stepping B1 --base $(B0_SPARE_DEF) --a1 $(B1_SPARE_DEF) --used $(B1_USED) \
	  --base-check $(B0_SPARES)/b0_check.rpt --a1-check $(B1_SPARES)/check.rpt --self-test $(B1_SPARES)/selftest_map
	$(KLAYOUT_PYTHON) scripts/spare_map.py --stepping B1 --base $(B0_SPARE_DEF) --a1 $(B1_SPARE_DEF) --used $(B1_USED) \
	  --base-check $(B0_SPARES)/b0_check.rpt --a1-check $(B1_SPARES)/check.rpt --table $(B1_SPARES)/spares.csv \
	  --summary $(B1_SPARES)/spares.rst --picture $(B1_SPARES)/spares.png --reach $(B1_SPARES)/reach.csv

b1-spare-map-doc: $(B1_SPARE_MAP)
	@mkdir -p doc/spares/b1
	cp $(filter-out %/reach.csv,$(B1_SPARE_MAP)) doc/spares/b1/
