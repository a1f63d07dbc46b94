# release 1.5 hand-off views, by the compact grade's rules, from the power eco's layout
R15_HANDOFF = build/handoff_r15
R15_HANDOFF_VIEW = $(R15_HANDOFF)/$(FLOW_TOP)
R15_HANDOFF_SIGNOFF ?= $(R15_SIGNOFF)
R15_HANDOFF_CHECKS = build/checks_r15/handoff
R15_SPARE_LIST = $(R15_HANDOFF_VIEW).spares

# The hand-off takes the eco's layout as it stands and the guard holds it to its sign-off run. Every layout file
# is named by absolute path, which leaves neither make a rule to remake the eco's layout or that of release 1.4.
R15_HANDOFF_BUILD = $(abspath $(R15_BUILD))
R15_HANDOFF_LAYOUT = $(R15_HANDOFF_BUILD)/14_fix
R15_HANDOFF_GDS = $(R15_HANDOFF_BUILD)/15_final.gds
R15_RELEASED_DEF = $(abspath $(COMPACT_BUILD))/11_eco.def

R15_HANDOFF_VARS = FLOW_BUILD=$(R15_HANDOFF)/work HANDOFF=$(R15_HANDOFF) HANDOFF_LAYOUT=$(R15_HANDOFF_LAYOUT) \
  HANDOFF_GDS=$(R15_HANDOFF_GDS) HANDOFF_CHAINS=$(abspath $(COMPACT_BUILD))/6_scan_stitch.chains \
  HANDOFF_PARASITICS=$(R15_HANDOFF_SIGNOFF)/parasitics FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) \
  FLOW_SETTINGS_EXTRA=$(COMPACT_SETTINGS) FLOW_SETTINGS_READ=$(GRADE_SETTINGS)
R15_HANDOFF_MAKE = $(MAKE) --no-print-directory $(R15_HANDOFF_VARS)

# parasitics only from a complete sign-off run of this very layout and GDS
R15_REPORT = $(R15_HANDOFF_SIGNOFF)/report.json

.PHONY: handoff-r15-parasitics
handoff-r15-parasitics:
	@cmp -s $(R15_HANDOFF_SIGNOFF)/layout/final.def $(R15_HANDOFF_LAYOUT).def || { echo "$(R15_HANDOFF_SIGNOFF) did not sign off" \
	  "$(R15_BUILD)/14_fix.def: sign it off first with signoff run $(R15_CONFIG) --out $(R15_HANDOFF_SIGNOFF)"; exit 1; }
	@test -f $(R15_REPORT) || { echo "$(R15_HANDOFF_SIGNOFF) has no report.json: the sign-off run is not complete"; exit 1; }
	@python3 -c 'import json, sys; steps = json.load(open(sys.argv[1]))["not_run"]; \
	  sys.exit("%s is not a complete sign-off run, its report has %d steps not run: %s" % (sys.argv[2], len(steps), ", ".join(steps)) if steps else None)' \
	  $(R15_REPORT) $(R15_HANDOFF_SIGNOFF)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(R15_REPORT) || { echo "$(R15_HANDOFF_SIGNOFF) has no passed parasitics step"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	  $(R15_REPORT) $(R15_BUILD)/15_final.gds $$(sha256sum < $(R15_HANDOFF_GDS) | cut -d ' ' -f 1) \
	  || { echo "$(R15_HANDOFF_SIGNOFF) did not sign off $(R15_BUILD)/15_final.gds as it stands"; exit 1; }

# spare list of the routed layout, held to its DEF; release 1.5 uses no spare
$(R15_SPARE_LIST): $(R15_HANDOFF_LAYOUT).def flow/spare_table.py
	@mkdir -p $(@D)
	python3 flow/spare_table.py --def $< --list $@

$(R15_HANDOFF)/spares.done: $(R15_SPARE_LIST)
	@mkdir -p $(R15_HANDOFF_CHECKS)
	python3 flow/spare_table.py --def $(R15_HANDOFF_LAYOUT).def --list $< --check > $(R15_HANDOFF_CHECKS)/spares.log \
	  || { cat $(R15_HANDOFF_CHECKS)/spares.log; exit 1; }
	@tail -n 1 $(R15_HANDOFF_CHECKS)/spares.log
	@touch $@

# every signal pin of release 1.5 beside its place in release 1.4, each edge with the same pins in the same order
R15_PORTS = python3 flow/release_compare.py ports --released $(R15_RELEASED_DEF) --label 1.5 --released-label 1.4

.PHONY: handoff-r15-ports handoff-r15-ports-bad
handoff-r15-ports:
	@mkdir -p $(R15_HANDOFF)
	$(R15_PORTS) --def $(R15_HANDOFF_LAYOUT).def --out $(R15_HANDOFF)/ports.tsv

# the comparison must refuse a 1.5 DEF with pins coef_sof and coef_band[0] swapped
R15_PORTS_BAD = $(R15_HANDOFF_CHECKS)/ports_bad
handoff-r15-ports-bad:
	@mkdir -p $(R15_PORTS_BAD)
	@awk -v one=coef_sof -v two='coef_band[0]' '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^    - / {pin = $$2} \
	  pins && (pin == one || pin == two) && /\+ (PLACED|FIXED) / {if (NR == FNR) place[pin] = $$0; else {$$0 = place[pin == one ? two : one]; swapped++}} \
	  NR == FNR {next} {print} END {exit swapped != 2}' $(R15_HANDOFF_LAYOUT).def $(R15_HANDOFF_LAYOUT).def > $(R15_PORTS_BAD)/14_fix.def \
	  || { echo "no placement of pins coef_sof and coef_band[0] found in $(R15_HANDOFF_LAYOUT).def"; exit 1; }
	@if $(R15_PORTS) --def $(R15_PORTS_BAD)/14_fix.def --out $(R15_PORTS_BAD)/ports.tsv > $(R15_PORTS_BAD)/ports.log; then \
	  cat $(R15_PORTS_BAD)/ports.log; echo "the port comparison passed a DEF with two pins swapped"; exit 1; fi
	@grep '^FAIL' $(R15_PORTS_BAD)/ports.log
	@for fault in "coef_sof in release 1.5, coef_band[0] in release 1.4" "coef_band[0] in release 1.5, coef_sof in release 1.4"; do \
	  grep -qF "$$fault" $(R15_PORTS_BAD)/ports.log || { echo "the port comparison missed: $$fault"; exit 1; }; done
	@[ "$$(grep -c '^FAIL' $(R15_PORTS_BAD)/ports.log)" -eq 2 ] || { echo "the port comparison found other faults than the swap"; exit 1; }
	@echo "the port comparison refused the DEF with two pins swapped as expected"

.PHONY: handoff-r15 handoff-r15-bad handoff-r15-models-bad
handoff-r15: handoff-r15-parasitics $(R15_HANDOFF)/spares.done handoff-r15-ports
	@$(R15_HANDOFF_MAKE) $(R15_HANDOFF)/check.done $(R15_HANDOFF)/models.done

# the release 1.0 faults, then a spare list with a cell moved, one left out and one of another master
R15_SPARE_LIST_BAD = $(R15_HANDOFF_CHECKS)/list_bad.spares
handoff-r15-bad: handoff-r15-parasitics $(R15_SPARE_LIST)
	@$(R15_HANDOFF_MAKE) handoff-bad
	@mkdir -p $(R15_HANDOFF_CHECKS)
	@awk '$$2 == "spare_g14_3" {$$4 += 2} $$2 == "spare_g05_5" {$$3 = "sg13g2_or2_2"} $$2 != "spare_g18_10"' $(R15_SPARE_LIST) > $(R15_SPARE_LIST_BAD)
	@if python3 flow/spare_table.py --def $(R15_HANDOFF_LAYOUT).def --list $(R15_SPARE_LIST_BAD) --check > $(R15_HANDOFF_CHECKS)/list_bad.log; then \
	  echo "the spare list check passed a faulty list"; exit 1; fi
	@grep '^FAIL' $(R15_HANDOFF_CHECKS)/list_bad.log
	@for fault in "spare_g14_3 is listed at" "spare_g18_10 is missing from the spare list" "spare_g05_5 is listed as a sg13g2_or2_2"; do \
	  grep -qF "$$fault" $(R15_HANDOFF_CHECKS)/list_bad.log || { echo "the spare list check missed: $$fault"; exit 1; }; done
	@echo "the spare list check refused the faulty list as expected"

handoff-r15-models-bad: handoff-r15-parasitics
	@$(R15_HANDOFF_MAKE) handoff-models-bad

# the outline, pin range, clock arrival and power tables of the integration notes, from the hand-offs of releases 1.4 and 1.5
R15_DOC = python3 flow/release_compare.py doc --def $(R15_HANDOFF_LAYOUT).def --views $(R15_HANDOFF_VIEW) \
  --signoff $(R15_HANDOFF_SIGNOFF) --released $(R15_RELEASED_DEF) --released-views $(COMPACT_HANDOFF_VIEW) \
  --released-signoff $(COMPACT_HANDOFF_SIGNOFF) --spec doc/integration.rst --label 1.5 --released-label 1.4 --power

.PHONY: handoff-r15-doc handoff-r15-doc-check
handoff-r15-doc: handoff-r15 handoff-compact
	$(R15_DOC)

handoff-r15-doc-check: handoff-r15 handoff-compact
	$(R15_DOC) --check

# clock arrivals at the port registers within 0.02 ns of release 1.4's at every corner, since the eco keeps the tree
R15_ARRIVAL_SDCS = $(foreach corner,slow typ fast,$(R15_HANDOFF_VIEW)_func_$(corner).sdc)
COMPACT_ARRIVAL_SDCS = $(foreach corner,slow typ fast,$(COMPACT_HANDOFF_VIEW)_func_$(corner).sdc)
R15_ARRIVALS = python3 flow/release_compare.py arrivals --released-views $(COMPACT_HANDOFF_VIEW) --released-label 1.4 --tolerance 0.02

.PHONY: arrivals-r15 arrivals-r15-bad
arrivals-r15: handoff-r15-parasitics handoff-compact-parasitics
	@$(R15_HANDOFF_MAKE) $(R15_ARRIVAL_SDCS)
	@$(COMPACT_HANDOFF_MAKE) $(COMPACT_ARRIVAL_SDCS)
	$(R15_ARRIVALS) --views $(R15_HANDOFF_VIEW) --label 1.5

# release 1.3's layout, whose tree was built anew, misses release 1.4's arrivals by up to 0.16 ns
arrivals-r15-bad: handoff-r13-parasitics handoff-compact-parasitics
	@$(R13_HANDOFF_MAKE) $(foreach corner,slow typ fast,$(R13_HANDOFF_VIEW)_func_$(corner).sdc)
	@$(COMPACT_HANDOFF_MAKE) $(COMPACT_ARRIVAL_SDCS)
	@mkdir -p $(R15_HANDOFF_CHECKS)
	@if $(R15_ARRIVALS) --views $(R13_HANDOFF_VIEW) --label 1.3 > $(R15_HANDOFF_CHECKS)/arrivals_bad.log; then \
	  cat $(R15_HANDOFF_CHECKS)/arrivals_bad.log; echo "the arrival check passed release 1.3's layout against release 1.4"; exit 1; fi
	@grep '^FAIL' $(R15_HANDOFF_CHECKS)/arrivals_bad.log
	@grep -q '^FAIL slow pclk late' $(R15_HANDOFF_CHECKS)/arrivals_bad.log || { echo "the arrival check missed the slow pclk arrival"; exit 1; }
	@echo "the arrival check refused release 1.3's layout as expected"
