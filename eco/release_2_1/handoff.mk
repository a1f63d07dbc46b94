# release 2.1 hand-off views, by the base rules, from the 4Kp30 grade's layout
R21_HANDOFF = build/handoff_r21
R21_HANDOFF_VIEW = $(R21_HANDOFF)/$(FLOW_TOP)
R21_HANDOFF_SIGNOFF ?= $(R21_SIGNOFF)
R21_HANDOFF_CHECKS = build/checks_r21/handoff
R21_SPARE_LIST = $(R21_HANDOFF_VIEW).spares

# The hand-off takes the 2.1 layout as it stands and the guard holds it to its sign-off run. Every layout file is
# named by absolute path, which leaves neither make a rule to remake the 2.1 layout or that of release 2.0.
R21_HANDOFF_BUILD = $(abspath $(R21_BUILD))
R21_HANDOFF_LAYOUT = $(R21_HANDOFF_BUILD)/11_eco
R21_HANDOFF_GDS = $(R21_HANDOFF_BUILD)/12_final.gds
R21_RELEASED_LAYOUT = $(R20_HANDOFF_LAYOUT)
R21_RELEASED_SIGNOFF = $(R20_SIGNOFF)

# the 1024x64 macro is timed from the derivative's own copies of its views
R21_HANDOFF_VARS = FLOW_BUILD=$(R21_HANDOFF)/work HANDOFF=$(R21_HANDOFF) HANDOFF_LAYOUT=$(R21_HANDOFF_LAYOUT) \
  HANDOFF_GDS=$(R21_HANDOFF_GDS) HANDOFF_CHAINS=$(R21_HANDOFF_BUILD)/6_scan_stitch.chains \
  HANDOFF_PARASITICS=$(R21_HANDOFF_SIGNOFF)/parasitics IHP_MACRO=$(R21_MACRO) FLOW_LIB_DIR=$(R21_LIB_DIR) \
  FLOW_SDC_FUNC=constraints/func_4k_135.sdc FLOW_SDC_SHIFT=constraints/shift_135.sdc \
  FLOW_SETTINGS_EXTRA=$(R21_SETTINGS) FLOW_SETTINGS_READ="$(R21_SETTINGS_READ)" \
  HANDOFF_REFERENCES=$(abspath $(R21_SKY130_NETLIST)) SKY130_NETLIST=$(abspath $(R21_SKY130_NETLIST)) CHECKS=$(R21_CHECKS)
R21_HANDOFF_MAKE = $(MAKE) --no-print-directory $(R21_HANDOFF_VARS)

# parasitics only from a complete sign-off run of this very layout and GDS
R21_REPORT = $(R21_HANDOFF_SIGNOFF)/report.json

.PHONY: handoff-r21-parasitics
handoff-r21-parasitics:
	@cmp -s $(R21_HANDOFF_SIGNOFF)/layout/final.def $(R21_HANDOFF_LAYOUT).def || { echo "$(R21_HANDOFF_SIGNOFF) did not sign off" \
	  "$(R21_BUILD)/11_eco.def: sign it off first with signoff run $(R21_CONFIG) --out $(R21_HANDOFF_SIGNOFF)"; exit 1; }
	@test -f $(R21_REPORT) || { echo "$(R21_HANDOFF_SIGNOFF) has no report.json: the sign-off run is not complete"; exit 1; }
	@python3 -c 'import json, sys; steps = json.load(open(sys.argv[1]))["not_run"]; \
	  sys.exit("%s is not a complete sign-off run, its report has %d steps not run: %s" % (sys.argv[2], len(steps), ", ".join(steps)) if steps else None)' \
	  $(R21_REPORT) $(R21_HANDOFF_SIGNOFF)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(R21_REPORT) || { echo "$(R21_HANDOFF_SIGNOFF) has no passed parasitics step"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	  $(R21_REPORT) $(R21_BUILD)/12_final.gds $$(sha256sum < $(R21_HANDOFF_GDS) | cut -d ' ' -f 1) \
	  || { echo "$(R21_HANDOFF_SIGNOFF) did not sign off $(R21_BUILD)/12_final.gds as it stands"; exit 1; }

# spare list of the routed layout, held to its DEF; release 2.1 uses no spare
$(R21_SPARE_LIST): $(R21_HANDOFF_LAYOUT).def flow/spare_table.py
	@mkdir -p $(@D)
	python3 flow/spare_table.py --def $< --list $@

$(R21_HANDOFF)/spares.done: $(R21_SPARE_LIST)
	@mkdir -p $(R21_HANDOFF_CHECKS)
	python3 flow/spare_table.py --def $(R21_HANDOFF_LAYOUT).def --list $< --check > $(R21_HANDOFF_CHECKS)/spares.log \
	  || { cat $(R21_HANDOFF_CHECKS)/spares.log; exit 1; }
	@tail -n 1 $(R21_HANDOFF_CHECKS)/spares.log
	@touch $@

# every signal pin of release 2.1 beside its place in release 2.0, each edge holding the pins of 2.0 in their order;
# the positions themselves are held by sign-off's frozen check
R21_PORTS = python3 flow/release_compare.py ports --released $(R21_RELEASED_LAYOUT).def --label 2.1 --released-label 2.0

.PHONY: handoff-r21-ports handoff-r21-ports-bad
handoff-r21-ports:
	@mkdir -p $(R21_HANDOFF)
	$(R21_PORTS) --def $(R21_HANDOFF_LAYOUT).def --out $(R21_HANDOFF)/ports.tsv

# the comparison must refuse a 2.1 DEF with pins coef_sof and coef_band[0] swapped
R21_PORTS_BAD = $(R21_HANDOFF_CHECKS)/ports_bad
handoff-r21-ports-bad:
	@mkdir -p $(R21_PORTS_BAD)
	@awk -v one=coef_sof -v two='coef_band[0]' '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^    - / {pin = $$2} \
	  pins && (pin == one || pin == two) && /\+ (PLACED|FIXED) / {if (NR == FNR) place[pin] = $$0; else {$$0 = place[pin == one ? two : one]; swapped++}} \
	  NR == FNR {next} {print} END {exit swapped != 2}' $(R21_HANDOFF_LAYOUT).def $(R21_HANDOFF_LAYOUT).def > $(R21_PORTS_BAD)/11_eco.def \
	  || { echo "no placement of pins coef_sof and coef_band[0] found in $(R21_HANDOFF_LAYOUT).def"; exit 1; }
	@if $(R21_PORTS) --def $(R21_PORTS_BAD)/11_eco.def --out $(R21_PORTS_BAD)/ports.tsv > $(R21_PORTS_BAD)/ports.log; then \
	  cat $(R21_PORTS_BAD)/ports.log; echo "the port comparison passed a DEF with two pins swapped"; exit 1; fi
	@grep '^FAIL' $(R21_PORTS_BAD)/ports.log
	@for fault in "coef_sof in release 2.1, coef_band[0] in release 2.0" "coef_band[0] in release 2.1, coef_sof in release 2.0"; do \
	  grep -qF "$$fault" $(R21_PORTS_BAD)/ports.log || { echo "the port comparison missed: $$fault"; exit 1; }; done
	@[ "$$(grep -c '^FAIL' $(R21_PORTS_BAD)/ports.log)" -eq 2 ] || { echo "the port comparison found other faults than the swap"; exit 1; }
	@echo "the port comparison refused the DEF with two pins swapped as expected"

.PHONY: handoff-r21 handoff-r21-bad handoff-r21-models-bad
handoff-r21: handoff-r21-parasitics register-compare-r21 $(R21_HANDOFF)/spares.done handoff-r21-ports
	@$(R21_HANDOFF_MAKE) $(R21_HANDOFF)/check.done $(R21_HANDOFF)/models.done handoff-references

# the release 1.0 faults, then a spare list with a cell moved, one left out and one of another master
R21_SPARE_LIST_BAD = $(R21_HANDOFF_CHECKS)/list_bad.spares
handoff-r21-bad: handoff-r21-parasitics $(R21_SPARE_LIST)
	@$(R21_HANDOFF_MAKE) handoff-bad
	@mkdir -p $(R21_HANDOFF_CHECKS)
	@awk '$$2 == "spare_g14_3" {$$4 += 2} $$2 == "spare_g05_5" {$$3 = "sg13g2_or2_2"} $$2 != "spare_g18_10"' $(R21_SPARE_LIST) > $(R21_SPARE_LIST_BAD)
	@if python3 flow/spare_table.py --def $(R21_HANDOFF_LAYOUT).def --list $(R21_SPARE_LIST_BAD) --check > $(R21_HANDOFF_CHECKS)/list_bad.log; then \
	  echo "the spare list check passed a faulty list"; exit 1; fi
	@grep '^FAIL' $(R21_HANDOFF_CHECKS)/list_bad.log
	@for fault in "spare_g14_3 is listed at" "spare_g18_10 is missing from the spare list" "spare_g05_5 is listed as a sg13g2_or2_2"; do \
	  grep -qF "$$fault" $(R21_HANDOFF_CHECKS)/list_bad.log || { echo "the spare list check missed: $$fault"; exit 1; }; done
	@echo "the spare list check refused the faulty list as expected"

handoff-r21-models-bad: handoff-r21-parasitics
	@$(R21_HANDOFF_MAKE) handoff-models-bad

# the integration notes' tables of release 2.1 beside release 2.0, from both hand-offs and sign-off runs, with the
# power at 3840 and over the 1920 frame alone; the power runs are prerequisites, so a clean checkout needs no step
# of its own
R21_DOC = python3 flow/release_compare.py doc --def $(R21_HANDOFF_LAYOUT).def --views $(R21_HANDOFF_VIEW) \
  --signoff $(R21_HANDOFF_SIGNOFF) --released $(R21_RELEASED_LAYOUT).def --released-views $(R20_HANDOFF_VIEW) \
  --released-signoff $(R21_RELEASED_SIGNOFF) --label 2.1 --released-label 2.0 \
  --power-row "workload 3840 wide, typical corner" $(R20_SIGNOFF) $(R21_HANDOFF_SIGNOFF) \
  --power-row "1920 frame of the rate1280 run, typical corner" $(R20_POWER_FRAME) $(R21_POWER_FRAME)
R21_DOC_INPUTS = handoff-r21 handoff-r20 $(R20_POWER_FRAME)/report.json $(R21_POWER_FRAME)/report.json

.PHONY: handoff-r21-doc handoff-r21-doc-check handoff-r21-doc-check-bad
handoff-r21-doc: $(R21_DOC_INPUTS)
	$(R21_DOC) --spec doc/integration.rst

handoff-r21-doc-check: $(R21_DOC_INPUTS)
	$(R21_DOC) --spec doc/integration.rst --check

# the check must refuse the notes with the 3840 power figure raised by 1 uW
R21_DOC_BAD = $(R21_HANDOFF_CHECKS)/doc_bad
handoff-r21-doc-check-bad: $(R21_DOC_INPUTS)
	@mkdir -p $(R21_DOC_BAD)
	@awk '/^\.\. release 2\.1 power table/ {table = 1} /^\.\. end of the release 2\.1 power table/ {table = 0} \
	  table && /^workload 3840/ && !edited {match($$0, /[0-9]+\.[0-9][0-9][0-9]/); value = substr($$0, RSTART, RLENGTH); \
	  $$0 = substr($$0, 1, RSTART - 1) sprintf("%.3f", value + 0.001) substr($$0, RSTART + RLENGTH); edited = 1} {print} END {exit !edited}' \
	  doc/integration.rst > $(R21_DOC_BAD)/integration.rst || { echo "no 3840 power row in the release 2.1 power table"; exit 1; }
	@if $(R21_DOC) --spec $(R21_DOC_BAD)/integration.rst --check > $(R21_DOC_BAD)/check.log; then \
	  cat $(R21_DOC_BAD)/check.log; echo "the table check passed notes with an edited power figure"; exit 1; fi
	@grep '^FAIL' $(R21_DOC_BAD)/check.log
	@grep -q "^FAIL the release 2.1 power table of $(R21_DOC_BAD)/integration.rst differs" $(R21_DOC_BAD)/check.log \
	  && [ "$$(grep -c '^FAIL' $(R21_DOC_BAD)/check.log)" -eq 1 ] || { echo "the table check missed the power figure"; exit 1; }
	@echo "the table check refused the edited power figure as expected"
