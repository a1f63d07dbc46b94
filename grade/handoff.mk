# release 1.2 hand-off views, by the release 1.0 rules, from the grade's layout and constraints
GRADE_HANDOFF = build/handoff_135
GRADE_HANDOFF_SIGNOFF ?= build/signoff/neenah_idwt_135
GRADE_SPARE_LIST = $(GRADE_HANDOFF)/$(FLOW_TOP).spares
GRADE_SPARE_LOGS = build/checks_135/spares

# the hand-off's stamps, logs and SRAM model copies go into a folder of its own, so that the sub-make
# sees no rule for the grade's layout and never rebuilds it
GRADE_HANDOFF_VARS = FLOW_BUILD=$(GRADE_HANDOFF)/work HANDOFF=$(GRADE_HANDOFF) HANDOFF_LAYOUT=$(GRADE_BUILD)/11_eco \
  HANDOFF_GDS=$(GRADE_BUILD)/12_final.gds HANDOFF_CHAINS=$(GRADE_BUILD)/6_scan_stitch.chains \
  HANDOFF_PARASITICS=$(GRADE_HANDOFF_SIGNOFF)/parasitics FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) \
  FLOW_SETTINGS_EXTRA=$(GRADE_SETTINGS)
GRADE_HANDOFF_MAKE = $(MAKE) --no-print-directory $(GRADE_HANDOFF_VARS)

# parasitics only from a complete sign-off run of this very layout
.PHONY: handoff-135-parasitics
handoff-135-parasitics: grade-gds
	@cmp -s $(GRADE_HANDOFF_SIGNOFF)/layout/final.def $(GRADE_BUILD)/11_eco.def || { echo "$(GRADE_HANDOFF_SIGNOFF) did not sign off" \
	  "$(GRADE_BUILD)/11_eco.def: sign it off first with signoff run signoff/neenah_idwt_135.toml --out $(GRADE_HANDOFF_SIGNOFF)"; exit 1; }
	@test -f $(GRADE_HANDOFF_SIGNOFF)/report.json || { echo "$(GRADE_HANDOFF_SIGNOFF) has no report.json: the sign-off run is not complete"; exit 1; }

# spare cell list of the routed layout, held to its DEF
$(GRADE_SPARE_LIST): $(GRADE_BUILD)/11_eco.def flow/spare_table.py
	@mkdir -p $(@D)
	python3 flow/spare_table.py --def $< --list $@

$(GRADE_HANDOFF)/spares.done: $(GRADE_SPARE_LIST)
	@mkdir -p $(GRADE_SPARE_LOGS)
	python3 flow/spare_table.py --def $(GRADE_BUILD)/11_eco.def --list $< --check > $(GRADE_SPARE_LOGS)/list.log \
	  || { cat $(GRADE_SPARE_LOGS)/list.log; exit 1; }
	@tail -n 1 $(GRADE_SPARE_LOGS)/list.log
	@touch $@

.PHONY: handoff-135 handoff-135-bad handoff-135-models-bad
handoff-135: handoff-135-parasitics
	@$(GRADE_HANDOFF_MAKE) $(GRADE_HANDOFF)/check.done $(GRADE_HANDOFF)/models.done $(GRADE_HANDOFF)/spares.done

# the release 1.0 faults, then a spare list with a cell moved, one left out and one of another master
GRADE_SPARE_LIST_BAD = $(GRADE_SPARE_LOGS)/list_bad.spares
handoff-135-bad: handoff-135-parasitics
	@$(GRADE_HANDOFF_MAKE) handoff-bad $(GRADE_SPARE_LIST)
	@awk '$$2 == "spare_g07_3" {$$4 += 2} $$2 == "spare_g11_5" {$$3 = "sg13g2_or2_2"} $$2 != "spare_g09_10"' $(GRADE_SPARE_LIST) > $(GRADE_SPARE_LIST_BAD)
	@if python3 flow/spare_table.py --def $(GRADE_BUILD)/11_eco.def --list $(GRADE_SPARE_LIST_BAD) --check > $(GRADE_SPARE_LOGS)/list_bad.log; then \
	  echo "the spare list check passed a faulty list"; exit 1; fi
	@grep '^FAIL' $(GRADE_SPARE_LOGS)/list_bad.log
	@for fault in "spare_g07_3 is listed at" "spare_g09_10 is missing from the spare list" "spare_g11_5 is listed as a sg13g2_or2_2"; do \
	  grep -q "$$fault" $(GRADE_SPARE_LOGS)/list_bad.log || { echo "the spare list check missed: $$fault"; exit 1; }; done
	@echo "the spare list check refused the faulty list as expected"

handoff-135-models-bad: handoff-135-parasitics
	@$(GRADE_HANDOFF_MAKE) handoff-models-bad

# the spare table of the specification, written from the grade's placed layout and compared with it
GRADE_SPARE_TABLE = python3 flow/spare_table.py --def $(GRADE_BUILD)/7_detail_place.def
.PHONY: spares-135 spares-135-check spares-135-check-bad
spares-135: $(GRADE_BUILD)/7_detail_place.def
	$(GRADE_SPARE_TABLE) --spec doc/specification.rst

spares-135-check: $(GRADE_BUILD)/7_detail_place.def
	$(GRADE_SPARE_TABLE) --spec doc/specification.rst --check

spares-135-check-bad: $(GRADE_BUILD)/7_detail_place.def tests/cases/spares_bad.awk
	@mkdir -p $(GRADE_SPARE_LOGS)
	awk -f tests/cases/spares_bad.awk doc/specification.rst > $(GRADE_SPARE_LOGS)/table_bad.rst
	@if $(GRADE_SPARE_TABLE) --spec $(GRADE_SPARE_LOGS)/table_bad.rst --check > $(GRADE_SPARE_LOGS)/table_bad.log; then \
	  echo "the spare table check passed a faulty spare table"; exit 1; fi
	@head -n 1 $(GRADE_SPARE_LOGS)/table_bad.log
	@grep -q "^FAIL the spare table of $(GRADE_SPARE_LOGS)/table_bad.rst differs" $(GRADE_SPARE_LOGS)/table_bad.log || { echo "the spare table check missed the faults"; exit 1; }
	@echo "the spare table check refused the faulty spare table as expected"
