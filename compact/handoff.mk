# release 1.4 hand-off views, by the grade's rules, from the compact layout
COMPACT_HANDOFF = build/handoff_compact
COMPACT_HANDOFF_VIEW = $(COMPACT_HANDOFF)/$(FLOW_TOP)
COMPACT_HANDOFF_SIGNOFF ?= $(COMPACT_SIGNOFF)
COMPACT_HANDOFF_CHECKS = build/checks_compact/handoff
COMPACT_SPARE_LIST = $(COMPACT_HANDOFF_VIEW).spares

# The hand-off takes the compact layout as it stands and the guard holds it to its sign-off run. Every layout file
# is named by absolute path, which leaves neither make a rule to remake the compact layout or that of release 1.3.
COMPACT_HANDOFF_BUILD = $(abspath $(COMPACT_BUILD))
COMPACT_HANDOFF_LAYOUT = $(COMPACT_HANDOFF_BUILD)/11_eco
COMPACT_HANDOFF_GDS = $(COMPACT_HANDOFF_BUILD)/12_final.gds
COMPACT_RELEASED_DEF = $(abspath $(R13_BUILD))/13_metal.def

COMPACT_HANDOFF_VARS = FLOW_BUILD=$(COMPACT_HANDOFF)/work HANDOFF=$(COMPACT_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_HANDOFF_LAYOUT) \
  HANDOFF_GDS=$(COMPACT_HANDOFF_GDS) HANDOFF_CHAINS=$(COMPACT_HANDOFF_BUILD)/6_scan_stitch.chains \
  HANDOFF_PARASITICS=$(COMPACT_HANDOFF_SIGNOFF)/parasitics FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) \
  FLOW_SETTINGS_EXTRA=$(COMPACT_SETTINGS) FLOW_SETTINGS_READ=$(GRADE_SETTINGS)
COMPACT_HANDOFF_MAKE = $(MAKE) --no-print-directory $(COMPACT_HANDOFF_VARS)

# parasitics only from a complete sign-off run of this very layout and GDS
COMPACT_REPORT = $(COMPACT_HANDOFF_SIGNOFF)/report.json

.PHONY: handoff-compact-parasitics
handoff-compact-parasitics:
	@cmp -s $(COMPACT_HANDOFF_SIGNOFF)/layout/final.def $(COMPACT_HANDOFF_LAYOUT).def || { echo "$(COMPACT_HANDOFF_SIGNOFF) did not sign off" \
	  "$(COMPACT_BUILD)/11_eco.def: sign it off first with signoff run $(COMPACT_CONFIG) --out $(COMPACT_HANDOFF_SIGNOFF)"; exit 1; }
	@test -f $(COMPACT_REPORT) || { echo "$(COMPACT_HANDOFF_SIGNOFF) has no report.json: the sign-off run is not complete"; exit 1; }
	@python3 -c 'import json, sys; steps = json.load(open(sys.argv[1]))["not_run"]; \
	  sys.exit("%s is not a complete sign-off run, its report has %d steps not run: %s" % (sys.argv[2], len(steps), ", ".join(steps)) if steps else None)' \
	  $(COMPACT_REPORT) $(COMPACT_HANDOFF_SIGNOFF)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(COMPACT_REPORT) || { echo "$(COMPACT_HANDOFF_SIGNOFF) has no passed parasitics step"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	  $(COMPACT_REPORT) $(COMPACT_BUILD)/12_final.gds $$(sha256sum < $(COMPACT_HANDOFF_GDS) | cut -d ' ' -f 1) \
	  || { echo "$(COMPACT_HANDOFF_SIGNOFF) did not sign off $(COMPACT_BUILD)/12_final.gds as it stands"; exit 1; }

# spare list of the routed layout, held to its DEF; release 1.4 uses no spare
$(COMPACT_SPARE_LIST): $(COMPACT_HANDOFF_LAYOUT).def flow/spare_table.py
	@mkdir -p $(@D)
	python3 flow/spare_table.py --def $< --list $@

$(COMPACT_HANDOFF)/spares.done: $(COMPACT_SPARE_LIST)
	@mkdir -p $(COMPACT_HANDOFF_CHECKS)
	python3 flow/spare_table.py --def $(COMPACT_HANDOFF_LAYOUT).def --list $< --check > $(COMPACT_HANDOFF_CHECKS)/spares.log \
	  || { cat $(COMPACT_HANDOFF_CHECKS)/spares.log; exit 1; }
	@tail -n 1 $(COMPACT_HANDOFF_CHECKS)/spares.log
	@touch $@

# every signal pin of release 1.4 beside its place in release 1.3, each edge with the same pins in the same order
COMPACT_PORTS = python3 flow/release_compare.py ports --released $(COMPACT_RELEASED_DEF) --label 1.4 --released-label 1.3

.PHONY: handoff-compact-ports handoff-compact-ports-bad
handoff-compact-ports:
	@mkdir -p $(COMPACT_HANDOFF)
	$(COMPACT_PORTS) --def $(COMPACT_HANDOFF_LAYOUT).def --out $(COMPACT_HANDOFF)/ports.tsv

# the comparison must refuse a compact DEF with pins coef_sof and coef_band[0] swapped
COMPACT_PORTS_BAD = $(COMPACT_HANDOFF_CHECKS)/ports_bad
handoff-compact-ports-bad:
	@mkdir -p $(COMPACT_PORTS_BAD)
	@awk -v one=coef_sof -v two='coef_band[0]' '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^    - / {pin = $$2} \
	  pins && (pin == one || pin == two) && /\+ (PLACED|FIXED) / {if (NR == FNR) place[pin] = $$0; else {$$0 = place[pin == one ? two : one]; swapped++}} \
	  NR == FNR {next} {print} END {exit swapped != 2}' $(COMPACT_HANDOFF_LAYOUT).def $(COMPACT_HANDOFF_LAYOUT).def > $(COMPACT_PORTS_BAD)/11_eco.def \
	  || { echo "no placement of pins coef_sof and coef_band[0] found in $(COMPACT_HANDOFF_LAYOUT).def"; exit 1; }
	@if $(COMPACT_PORTS) --def $(COMPACT_PORTS_BAD)/11_eco.def --out $(COMPACT_PORTS_BAD)/ports.tsv > $(COMPACT_PORTS_BAD)/ports.log; then \
	  cat $(COMPACT_PORTS_BAD)/ports.log; echo "the port comparison passed a DEF with two pins swapped"; exit 1; fi
	@grep '^FAIL' $(COMPACT_PORTS_BAD)/ports.log
	@for fault in "coef_sof in release 1.4, coef_band[0] in release 1.3" "coef_band[0] in release 1.4, coef_sof in release 1.3"; do \
	  grep -qF "$$fault" $(COMPACT_PORTS_BAD)/ports.log || { echo "the port comparison missed: $$fault"; exit 1; }; done
	@[ "$$(grep -c '^FAIL' $(COMPACT_PORTS_BAD)/ports.log)" -eq 2 ] || { echo "the port comparison found other faults than the swap"; exit 1; }
	@echo "the port comparison refused the DEF with two pins swapped as expected"

.PHONY: handoff-compact handoff-compact-bad handoff-compact-models-bad
handoff-compact: handoff-compact-parasitics $(COMPACT_HANDOFF)/spares.done handoff-compact-ports
	@$(COMPACT_HANDOFF_MAKE) $(COMPACT_HANDOFF)/check.done $(COMPACT_HANDOFF)/models.done

# the release 1.0 faults, then a spare list with a cell moved, one left out and one of another master
COMPACT_SPARE_LIST_BAD = $(COMPACT_HANDOFF_CHECKS)/list_bad.spares
handoff-compact-bad: handoff-compact-parasitics $(COMPACT_SPARE_LIST)
	@$(COMPACT_HANDOFF_MAKE) handoff-bad
	@mkdir -p $(COMPACT_HANDOFF_CHECKS)
	@awk '$$2 == "spare_g14_3" {$$4 += 2} $$2 == "spare_g05_5" {$$3 = "sg13g2_or2_2"} $$2 != "spare_g18_10"' $(COMPACT_SPARE_LIST) > $(COMPACT_SPARE_LIST_BAD)
	@if python3 flow/spare_table.py --def $(COMPACT_HANDOFF_LAYOUT).def --list $(COMPACT_SPARE_LIST_BAD) --check > $(COMPACT_HANDOFF_CHECKS)/list_bad.log; then \
	  echo "the spare list check passed a faulty list"; exit 1; fi
	@grep '^FAIL' $(COMPACT_HANDOFF_CHECKS)/list_bad.log
	@for fault in "spare_g14_3 is listed at" "spare_g18_10 is missing from the spare list" "spare_g05_5 is listed as a sg13g2_or2_2"; do \
	  grep -qF "$$fault" $(COMPACT_HANDOFF_CHECKS)/list_bad.log || { echo "the spare list check missed: $$fault"; exit 1; }; done
	@echo "the spare list check refused the faulty list as expected"

handoff-compact-models-bad: handoff-compact-parasitics
	@$(COMPACT_HANDOFF_MAKE) handoff-models-bad

# the outline, pin range and clock arrival tables of the integration notes, from the hand-offs of releases 1.3 and 1.4
COMPACT_DOC = python3 flow/release_compare.py doc --def $(COMPACT_HANDOFF_LAYOUT).def --views $(COMPACT_HANDOFF_VIEW) \
  --signoff $(COMPACT_HANDOFF_SIGNOFF) --released $(COMPACT_RELEASED_DEF) --released-views $(R13_HANDOFF_VIEW) \
  --released-signoff $(R13_HANDOFF_SIGNOFF) --spec doc/integration.rst

.PHONY: handoff-compact-doc handoff-compact-doc-check
handoff-compact-doc: handoff-compact handoff-r13
	$(COMPACT_DOC)

handoff-compact-doc-check: handoff-compact handoff-r13
	$(COMPACT_DOC) --check
