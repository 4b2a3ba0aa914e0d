# Spare map of A0 and A1, and of A0 and A2, with the spare check's figures
# The A1 DEF and its list of used spares come from the A1 flow. The map refuses an A1 DEF whose cells
# differ from those of the A0 DEF, which happens when the A0 layout was routed again after the change.

PYTHON ?= python3
SPARE_BUILD ?= $(BUILD)/spares
SPARE_A0_DEF ?= $(BUILD)/route/$(DESIGN).def
SPARE_A1_DEF ?= $(ECO_A1)/route/$(DESIGN).def
SPARE_A1_USED ?= $(dir $(SPARE_A1_DEF))spares_used.tsv
SPARE_DOC := doc/spares
SPARE_MAP := $(SPARE_BUILD)/spares.csv $(SPARE_BUILD)/spares.rst $(SPARE_BUILD)/spares.png

.PHONY: spare-map spare-map-doc

spare-map: $(SPARE_MAP)
	@grep -H -E '^(FAIL|spares:)' $(SPARE_BUILD)/a0_check.rpt $(SPARE_BUILD)/a1_check.rpt
	@! grep -q '^spares: FAIL' $(SPARE_BUILD)/a0_check.rpt $(SPARE_BUILD)/a1_check.rpt

# Content stamps: the A0 check, the A1 check and the map each rerun on their own inputs
$(SPARE_BUILD)/a0.sha: FORCE
	@test -f $(SPARE_A0_DEF) || { echo "spare-map: no A0 DEF at $(SPARE_A0_DEF)"; exit 1; }
	@$(STAMP) $@ $(SPARE_A0_DEF) scripts/check_spares.py FLOW_HOME=$(FLOW_HOME)

$(SPARE_BUILD)/a1.sha: FORCE
	@test -f $(SPARE_A1_DEF) -a -f $(SPARE_A1_USED) \
	  || { echo "spare-map: no A1 DEF or list of used spares in $(dir $(SPARE_A1_DEF)) (make eco-a1-route)"; exit 1; }
	@$(STAMP) $@ $(SPARE_A1_DEF) $(SPARE_A1_USED) scripts/check_spares.py FLOW_HOME=$(FLOW_HOME)

$(SPARE_BUILD)/map.sha: FORCE | $(SPARE_BUILD)/a0.sha $(SPARE_BUILD)/a1.sha
	@$(STAMP) $@ $(SPARE_BUILD)/a0.sha $(SPARE_BUILD)/a1.sha scripts/spare_map.py

# Spare check of each layout, after its self-test. The check's FAIL (exit 1) is kept in the report
# and shows in the summary; the map refuses a report without its verdict line.
$(SPARE_BUILD)/a0_check.rpt: $(SPARE_BUILD)/a0.sha
	$(PYTHON) scripts/check_spares.py --def $(SPARE_A0_DEF) --self-test $(SPARE_BUILD)/selftest_a0
	@status=0; $(PYTHON) scripts/check_spares.py --def $(SPARE_A0_DEF) > $@ || status=$$?; test $$status -le 1

# In A1 the used spares are logic; the self-test drops two of them from the list and adds a free one
$(SPARE_BUILD)/a1_check.rpt: $(SPARE_BUILD)/a1.sha
	$(PYTHON) scripts/check_spares.py --def $(SPARE_A1_DEF) --used $(SPARE_A1_USED) --self-test $(SPARE_BUILD)/selftest_a1
	@status=0; $(PYTHON) scripts/check_spares.py --def $(SPARE_A1_DEF) --used $(SPARE_A1_USED) > $@ \
	  || status=$$?; test $$status -le 1

$(SPARE_MAP) &: $(SPARE_BUILD)/map.sha $(SPARE_BUILD)/a0_check.rpt $(SPARE_BUILD)/a1_check.rpt
	$(KLAYOUT_PYTHON) scripts/spare_map.py --a0 $(SPARE_A0_DEF) --a1 $(SPARE_A1_DEF) --used $(SPARE_A1_USED) \
	  --a0-check $(SPARE_BUILD)/a0_check.rpt --self-test $(SPARE_BUILD)/selftest_map
	$(KLAYOUT_PYTHON) scripts/spare_map.py --a0 $(SPARE_A0_DEF) --a1 $(SPARE_A1_DEF) --used $(SPARE_A1_USED) \
	  --a0-check $(SPARE_BUILD)/a0_check.rpt --a1-check $(SPARE_BUILD)/a1_check.rpt \
	  --table $(SPARE_BUILD)/spares.csv --summary $(SPARE_BUILD)/spares.rst --picture $(SPARE_BUILD)/spares.png

# Committed copies
spare-map-doc: $(SPARE_MAP)
	@mkdir -p $(SPARE_DOC)
	cp $(SPARE_MAP) $(SPARE_DOC)/

# A2: the spares of A1 and A2 from their two lists, checked as logic by make eco-a2-spares
SPARE_A2_DEF ?= $(ECO_A2)/route/$(DESIGN).def
SPARE_A2_USED ?= $(ECO_A2)/spares_used_all.tsv
SPARE_A2_MAP := $(SPARE_BUILD)/a2/spares.csv $(SPARE_BUILD)/a2/spares.rst $(SPARE_BUILD)/a2/spares.png

.PHONY: spare-map-a2 spare-map-a2-doc

spare-map-a2: $(SPARE_A2_MAP)

$(SPARE_BUILD)/a2.sha: FORCE
	@test -f $(SPARE_A2_DEF) -a -f $(SPARE_A2_USED) -a -f $(ECO_A2)/spares.rpt \
	  || { echo "spare-map-a2: no A2 DEF, list of used spares or spare check in $(ECO_A2) (make eco-a2-spares)"; exit 1; }
	@$(STAMP) $@ $(SPARE_A2_DEF) $(SPARE_A2_USED) $(ECO_A2)/spares.rpt scripts/spare_map.py scripts/check_spares.py

$(SPARE_A2_MAP) &: $(SPARE_BUILD)/a2.sha $(SPARE_BUILD)/a0_check.rpt
	@mkdir -p $(SPARE_BUILD)/a2
	$(KLAYOUT_PYTHON) scripts/spare_map.py --stepping A2 --a0 $(SPARE_A0_DEF) --a1 $(SPARE_A2_DEF) --used $(SPARE_A2_USED) \
	  --a0-check $(SPARE_BUILD)/a0_check.rpt --self-test $(SPARE_BUILD)/selftest_map_a2
	$(KLAYOUT_PYTHON) scripts/spare_map.py --stepping A2 --a0 $(SPARE_A0_DEF) --a1 $(SPARE_A2_DEF) --used $(SPARE_A2_USED) \
	  --a0-check $(SPARE_BUILD)/a0_check.rpt --a1-check $(ECO_A2)/spares.rpt \
	  --table $(SPARE_BUILD)/a2/spares.csv --summary $(SPARE_BUILD)/a2/spares.rst --picture $(SPARE_BUILD)/a2/spares.png

spare-map-a2-doc: $(SPARE_A2_MAP)
	@mkdir -p $(SPARE_DOC)/a2
	cp $(SPARE_A2_MAP) $(SPARE_DOC)/a2/
