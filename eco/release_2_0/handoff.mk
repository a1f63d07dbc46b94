# release 2.0 hand-off views, by the base rules, from the 4K derivative's layout
R20_HANDOFF = build/handoff_r20
R20_HANDOFF_VIEW = $(R20_HANDOFF)/$(FLOW_TOP)
R20_HANDOFF_SIGNOFF ?= $(R20_SIGNOFF)
R20_HANDOFF_CHECKS = build/checks_r20/handoff
R20_SPARE_LIST = $(R20_HANDOFF_VIEW).spares

# The hand-off takes the 2.0 layout as it stands and the guard holds it to its sign-off run. Every layout file is
# named by absolute path, which leaves neither make a rule to remake the 2.0 layout or that of release 1.1.
R20_HANDOFF_BUILD = $(abspath $(R20_BUILD))
R20_HANDOFF_LAYOUT = $(R20_HANDOFF_BUILD)/11_eco
R20_HANDOFF_GDS = $(R20_HANDOFF_BUILD)/12_final.gds
R20_RELEASED_LAYOUT = $(abspath $(ECO_BUILD))/13_eco
R20_RELEASED_SIGNOFF = $(ECO_SIGNOFF)

# the 1024x64 macro is timed from the derivative's own copies of its views
R20_HANDOFF_VARS = FLOW_BUILD=$(R20_HANDOFF)/work HANDOFF=$(R20_HANDOFF) HANDOFF_LAYOUT=$(R20_HANDOFF_LAYOUT) \
  HANDOFF_GDS=$(R20_HANDOFF_GDS) HANDOFF_CHAINS=$(R20_HANDOFF_BUILD)/6_scan_stitch.chains \
  HANDOFF_PARASITICS=$(R20_HANDOFF_SIGNOFF)/parasitics IHP_MACRO=$(R20_MACRO) FLOW_LIB_DIR=$(R20_LIB_DIR) \
  FLOW_SDC_FUNC=constraints/func.sdc FLOW_SDC_SHIFT=constraints/shift.sdc \
  FLOW_SETTINGS_EXTRA=$(R20_SETTINGS) FLOW_SETTINGS_READ=$(GRADE_SETTINGS) \
  HANDOFF_REFERENCES=$(abspath $(R20_SKY130_NETLIST)) SKY130_NETLIST=$(abspath $(R20_SKY130_NETLIST)) CHECKS=$(R20_CHECKS)
R20_HANDOFF_MAKE = $(MAKE) --no-print-directory $(R20_HANDOFF_VARS)

# parasitics only from a complete sign-off run of this very layout and GDS
R20_REPORT = $(R20_HANDOFF_SIGNOFF)/report.json

.PHONY: handoff-r20-parasitics
handoff-r20-parasitics:
	@cmp -s $(R20_HANDOFF_SIGNOFF)/layout/final.def $(R20_HANDOFF_LAYOUT).def || { echo "$(R20_HANDOFF_SIGNOFF) did not sign off" \
	  "$(R20_BUILD)/11_eco.def: sign it off first with signoff run $(R20_CONFIG) --out $(R20_HANDOFF_SIGNOFF)"; exit 1; }
	@test -f $(R20_REPORT) || { echo "$(R20_HANDOFF_SIGNOFF) has no report.json: the sign-off run is not complete"; exit 1; }
	@python3 -c 'import json, sys; steps = json.load(open(sys.argv[1]))["not_run"]; \
	  sys.exit("%s is not a complete sign-off run, its report has %d steps not run: %s" % (sys.argv[2], len(steps), ", ".join(steps)) if steps else None)' \
	  $(R20_REPORT) $(R20_HANDOFF_SIGNOFF)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(R20_REPORT) || { echo "$(R20_HANDOFF_SIGNOFF) has no passed parasitics step"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	  $(R20_REPORT) $(R20_BUILD)/12_final.gds $$(sha256sum < $(R20_HANDOFF_GDS) | cut -d ' ' -f 1) \
	  || { echo "$(R20_HANDOFF_SIGNOFF) did not sign off $(R20_BUILD)/12_final.gds as it stands"; exit 1; }

# spare list of the routed layout, held to its DEF; release 2.0 uses no spare
$(R20_SPARE_LIST): $(R20_HANDOFF_LAYOUT).def flow/spare_table.py
	@mkdir -p $(@D)
	python3 flow/spare_table.py --def $< --list $@

$(R20_HANDOFF)/spares.done: $(R20_SPARE_LIST)
	@mkdir -p $(R20_HANDOFF_CHECKS)
	python3 flow/spare_table.py --def $(R20_HANDOFF_LAYOUT).def --list $< --check > $(R20_HANDOFF_CHECKS)/spares.log \
	  || { cat $(R20_HANDOFF_CHECKS)/spares.log; exit 1; }
	@tail -n 1 $(R20_HANDOFF_CHECKS)/spares.log
	@touch $@

# Every signal pin of release 2.0 beside its place in release 1.1. The outline is new, so the positions are only
# listed, and each edge must hold the pins of 1.1 in their order with coef_pos[10] the one pin added.
R20_NEW_PINS = --new-pin 'coef_pos[10]'
R20_PORTS = python3 flow/release_compare.py ports --released $(R20_RELEASED_LAYOUT).def --label 2.0 --released-label 1.1 \
  $(R20_NEW_PINS) --new-outline

.PHONY: handoff-r20-ports handoff-r20-ports-bad
handoff-r20-ports:
	@mkdir -p $(R20_HANDOFF)
	$(R20_PORTS) --def $(R20_HANDOFF_LAYOUT).def --out $(R20_HANDOFF)/ports.tsv

# the comparison must refuse a 2.0 DEF with pins coef_sof and coef_band[0] swapped and without coef_pos[10]
R20_PORTS_BAD = $(R20_HANDOFF_CHECKS)/ports_bad
handoff-r20-ports-bad:
	@mkdir -p $(R20_PORTS_BAD)
	@awk -v one=coef_sof -v two='coef_band[0]' -v added='coef_pos[10]' '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^    - / {pin = $$2} \
	  pins && (pin == one || pin == two) && /\+ (PLACED|FIXED) / {if (NR == FNR) place[pin] = $$0; else {$$0 = place[pin == one ? two : one]; swapped++}} \
	  NR == FNR {next} pins && pin == added {dropped++; next} {print} END {exit swapped != 2 || !dropped}' \
	  $(R20_HANDOFF_LAYOUT).def $(R20_HANDOFF_LAYOUT).def > $(R20_PORTS_BAD)/11_eco.def \
	  || { echo "no placement of pins coef_sof and coef_band[0] or no pin coef_pos[10] found in $(R20_HANDOFF_LAYOUT).def"; exit 1; }
	@if $(R20_PORTS) --def $(R20_PORTS_BAD)/11_eco.def --out $(R20_PORTS_BAD)/ports.tsv > $(R20_PORTS_BAD)/ports.log; then \
	  cat $(R20_PORTS_BAD)/ports.log; echo "the port comparison passed a DEF with two pins swapped and coef_pos[10] missing"; exit 1; fi
	@grep '^FAIL' $(R20_PORTS_BAD)/ports.log
	@for fault in "coef_sof in release 2.0, coef_band[0] in release 1.1" "coef_band[0] in release 2.0, coef_sof in release 1.1" \
	  "pin coef_pos[10] is not in release 2.0"; do \
	  grep -qF "$$fault" $(R20_PORTS_BAD)/ports.log || { echo "the port comparison missed: $$fault"; exit 1; }; done
	@[ "$$(grep -c '^FAIL' $(R20_PORTS_BAD)/ports.log)" -eq 3 ] || { echo "the port comparison found other faults than the swap and the missing pin"; exit 1; }
	@echo "the port comparison refused the DEF with two pins swapped and coef_pos[10] missing as expected"

.PHONY: handoff-r20 handoff-r20-bad handoff-r20-models-bad
handoff-r20: handoff-r20-parasitics register-compare-r20 $(R20_HANDOFF)/spares.done handoff-r20-ports
	@$(R20_HANDOFF_MAKE) $(R20_HANDOFF)/check.done $(R20_HANDOFF)/models.done handoff-references

# the release 1.0 faults, then a spare list with a cell moved, one left out and one of another master
R20_SPARE_LIST_BAD = $(R20_HANDOFF_CHECKS)/list_bad.spares
handoff-r20-bad: handoff-r20-parasitics $(R20_SPARE_LIST)
	@$(R20_HANDOFF_MAKE) handoff-bad
	@mkdir -p $(R20_HANDOFF_CHECKS)
	@awk '$$2 == "spare_g14_3" {$$4 += 2} $$2 == "spare_g05_5" {$$3 = "sg13g2_or2_2"} $$2 != "spare_g18_10"' $(R20_SPARE_LIST) > $(R20_SPARE_LIST_BAD)
	@if python3 flow/spare_table.py --def $(R20_HANDOFF_LAYOUT).def --list $(R20_SPARE_LIST_BAD) --check > $(R20_HANDOFF_CHECKS)/list_bad.log; then \
	  echo "the spare list check passed a faulty list"; exit 1; fi
	@grep '^FAIL' $(R20_HANDOFF_CHECKS)/list_bad.log
	@for fault in "spare_g14_3 is listed at" "spare_g18_10 is missing from the spare list" "spare_g05_5 is listed as a sg13g2_or2_2"; do \
	  grep -qF "$$fault" $(R20_HANDOFF_CHECKS)/list_bad.log || { echo "the spare list check missed: $$fault"; exit 1; }; done
	@echo "the spare list check refused the faulty list as expected"

handoff-r20-models-bad: handoff-r20-parasitics
	@$(R20_HANDOFF_MAKE) handoff-models-bad

# release 1.1's functional SDCs, by the same rules, for the arrival table; 1.1's own hand-off folder is left alone
R20_RELEASED_VIEWS = $(R20_HANDOFF_CHECKS)/release_1_1
R20_RELEASED_VIEW = $(R20_RELEASED_VIEWS)/$(FLOW_TOP)
R20_RELEASED_VARS = FLOW_BUILD=$(R20_RELEASED_VIEWS)/work HANDOFF=$(R20_RELEASED_VIEWS) HANDOFF_LAYOUT=$(R20_RELEASED_LAYOUT) \
  HANDOFF_PARASITICS=$(R20_RELEASED_SIGNOFF)/parasitics
R20_RELEASED_SDCS = $(foreach corner,slow typ fast,$(R20_RELEASED_VIEW)_func_$(corner).sdc)

.PHONY: handoff-r20-released
handoff-r20-released:
	@cmp -s $(R20_RELEASED_SIGNOFF)/layout/final.def $(R20_RELEASED_LAYOUT).def || { echo "$(R20_RELEASED_SIGNOFF) did not sign off" \
	  "$(ECO_BUILD)/13_eco.def"; exit 1; }
	@test -f $(R20_RELEASED_SIGNOFF)/report.json || { echo "$(R20_RELEASED_SIGNOFF) has no report.json: the sign-off run is not complete"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(R20_RELEASED_SIGNOFF)/report.json || { echo "$(R20_RELEASED_SIGNOFF) has no passed parasitics step"; exit 1; }
	@$(MAKE) --no-print-directory $(R20_RELEASED_VARS) $(R20_RELEASED_SDCS)

# workload power at 1920 wide, on the activity of the full-rate 1280 run, which goes on to a 1920 x 16 frame
R20_POWER_1920 = build/signoff/r20_power_1920
R20_POWER_1920_CONFIG = build/signoff/r20_power_1920.toml

.PHONY: r20-power-1920
r20-power-1920: $(R20_POWER_1920)/report.json

$(R20_POWER_1920)/report.json: $(R20_CONFIG) $(R20_LAYOUT).def $(R20_BUILD)/12_final.gds
	@mkdir -p $(dir $(R20_POWER_1920_CONFIG))
	@! grep -q '^\[power\]' $(R20_CONFIG) || { echo "$(R20_CONFIG) has a [power] table of its own"; exit 1; }
	(cat $(R20_CONFIG); printf '\n[power]\nworkload = "test=rate1280"\n') > $(R20_POWER_1920_CONFIG)
	signoff run $(R20_POWER_1920_CONFIG) --only power --out $(R20_POWER_1920)

# The outline, pin range, clock arrival and power tables of the integration notes, beside release 1.1. The 1920
# power run is a prerequisite, so that a clean checkout needs no step of its own; the script still refuses a report
# that is missing or did not read the layout compared.
R20_DOC = python3 flow/release_compare.py doc --def $(R20_HANDOFF_LAYOUT).def --views $(R20_HANDOFF_VIEW) \
  --signoff $(R20_HANDOFF_SIGNOFF) --released $(R20_RELEASED_LAYOUT).def --released-views $(R20_RELEASED_VIEW) \
  --released-signoff $(R20_RELEASED_SIGNOFF) --label 2.0 --released-label 1.1 $(R20_NEW_PINS) \
  --power-row "workload 3840 wide, typical corner" - $(R20_HANDOFF_SIGNOFF) \
  --power-row "workload 1920 wide, typical corner" $(R20_RELEASED_SIGNOFF) $(R20_POWER_1920)

.PHONY: handoff-r20-doc handoff-r20-doc-check handoff-r20-doc-check-bad
handoff-r20-doc: handoff-r20 handoff-r20-released $(R20_POWER_1920)/report.json
	$(R20_DOC) --spec doc/integration.rst

handoff-r20-doc-check: handoff-r20 handoff-r20-released $(R20_POWER_1920)/report.json
	$(R20_DOC) --spec doc/integration.rst --check

# the check must refuse the notes with the 3840 power figure raised by 1 uW
R20_DOC_BAD = $(R20_HANDOFF_CHECKS)/doc_bad
handoff-r20-doc-check-bad: handoff-r20 handoff-r20-released $(R20_POWER_1920)/report.json
	@mkdir -p $(R20_DOC_BAD)
	@awk '/^\.\. release 2\.0 power table/ {table = 1} /^\.\. end of the release 2\.0 power table/ {table = 0} \
	  table && /^workload 3840/ && !edited {match($$0, /[0-9]+\.[0-9][0-9][0-9]/); value = substr($$0, RSTART, RLENGTH); \
	  $$0 = substr($$0, 1, RSTART - 1) sprintf("%.3f", value + 0.001) substr($$0, RSTART + RLENGTH); edited = 1} {print} END {exit !edited}' \
	  doc/integration.rst > $(R20_DOC_BAD)/integration.rst || { echo "no 3840 power row in the release 2.0 power table"; exit 1; }
	@if $(R20_DOC) --spec $(R20_DOC_BAD)/integration.rst --check > $(R20_DOC_BAD)/check.log; then \
	  cat $(R20_DOC_BAD)/check.log; echo "the table check passed notes with an edited power figure"; exit 1; fi
	@grep '^FAIL' $(R20_DOC_BAD)/check.log
	@grep -q "^FAIL the release 2.0 power table of $(R20_DOC_BAD)/integration.rst differs" $(R20_DOC_BAD)/check.log \
	  && [ "$$(grep -c '^FAIL' $(R20_DOC_BAD)/check.log)" -eq 1 ] || { echo "the table check missed the power figure"; exit 1; }
	@echo "the table check refused the edited power figure as expected"
