# release 1.3 hand-off views, by the grade's rules, from the metal-only layout
R13_HANDOFF = build/handoff_r13
R13_HANDOFF_VIEW = $(R13_HANDOFF)/$(FLOW_TOP)
R13_HANDOFF_SIGNOFF ?= build/signoff/neenah_idwt_135_eco
R13_HANDOFF_CHECKS = build/checks_r13/handoff
R13_HANDOFF_LAYOUT = $(abspath $(R13_BUILD))/13_metal
R13_SPARE_LIST = $(R13_HANDOFF_VIEW).spares

# The sub-make keeps its stamps in a folder of its own, so every file of releases 1.2 and 1.3 is named by
# absolute path. That leaves it no rule to remake them, where fresh stamps would rebuild both layouts.
R13_HANDOFF_VARS = FLOW_BUILD=$(R13_HANDOFF)/work HANDOFF=$(R13_HANDOFF) HANDOFF_LAYOUT=$(R13_HANDOFF_LAYOUT) \
  HANDOFF_GDS=$(abspath $(R13_BUILD))/14_final.gds HANDOFF_CHAINS=$(R13_RELEASED)/6_scan_stitch.chains \
  HANDOFF_PARASITICS=$(R13_HANDOFF_SIGNOFF)/parasitics FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) \
  FLOW_SETTINGS_EXTRA=$(GRADE_SETTINGS) HANDOFF_REFERENCES=$(abspath $(R13_SKY130_NETLIST)) \
  SKY130_NETLIST=$(abspath $(R13_SKY130_NETLIST)) CHECKS=$(R13_CHECKS)
R13_HANDOFF_MAKE = $(MAKE) --no-print-directory $(R13_HANDOFF_VARS)

# parasitics only from a complete sign-off run of this very layout
.PHONY: handoff-r13-parasitics
handoff-r13-parasitics: r13-gds
	@cmp -s $(R13_HANDOFF_SIGNOFF)/layout/final.def $(R13_BUILD)/13_metal.def || { echo "$(R13_HANDOFF_SIGNOFF) did not sign off" \
	  "$(R13_BUILD)/13_metal.def: sign it off first with signoff run $(R13_CONFIG) --out $(R13_HANDOFF_SIGNOFF)"; exit 1; }
	@test -f $(R13_HANDOFF_SIGNOFF)/report.json || { echo "$(R13_HANDOFF_SIGNOFF) has no report.json: the sign-off run is not complete"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(R13_HANDOFF_SIGNOFF)/report.json || { echo "$(R13_HANDOFF_SIGNOFF) has no passed parasitics step"; exit 1; }

# release 1.2's abstract, written by the same rule from its own layout
R13_RELEASED_VIEWS = $(R13_HANDOFF_CHECKS)/release_1_2
R13_RELEASED_LEF ?= $(R13_RELEASED_VIEWS)/$(FLOW_TOP).lef
R13_RELEASED_VARS = FLOW_BUILD=$(R13_RELEASED_VIEWS)/work HANDOFF=$(R13_RELEASED_VIEWS) HANDOFF_LAYOUT=$(R13_RELEASED)/11_eco \
  HANDOFF_PARASITICS= FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) FLOW_SETTINGS_EXTRA=$(GRADE_SETTINGS)

ifneq ($(HANDOFF),$(R13_RELEASED_VIEWS))
$(R13_RELEASED_VIEWS)/$(FLOW_TOP).lef: $(GRADE_BUILD)/11_eco.odb
	@$(MAKE) --no-print-directory $(R13_RELEASED_VARS) $@
endif

# The abstract writer lists the pins in the database's order, which the metal-only change altered for VDD and VSS.
# The LEFs are compared with their pin statements sorted by name and every other line in place.
# $(1) LEF, $(2) its copy with sorted pins
r13_lef_sorted = awk '/^  PIN / {key = "1 " $$2} /^  OBS/ {key = "2"} {print key "\t" $$0} \
  /^  END / && key ~ /^1 / && $$2 == substr(key, 3) {key = "2"}' key=0 $(1) | LC_ALL=C sort -t "$$(printf '\t')" -s -k1,1 | cut -f 2- > $(2)
# $(1) LEF, $(2) folder of the comparison
r13_lef_same = set -o pipefail && mkdir -p $(2) && $(call r13_lef_sorted,$(R13_RELEASED_LEF),$(2)/released.lef) \
  && $(call r13_lef_sorted,$(1),$(2)/handoff.lef) && diff -U0 -F '^ *\(MACRO\|PIN\|OBS\)\b' $(2)/released.lef $(2)/handoff.lef > $(2)/diff.log
r13_lef_faults = sed -n 's/^@@ [^@]* @@ *//p' $(1)/diff.log | sort -u | paste -sd ',' | sed 's/,/, /g'

# spare list with the gates of the change marked used, held to the 1.3 DEF
$(R13_SPARE_LIST): $(R13_BUILD)/13_metal.def flow/spare_table.py
	@mkdir -p $(@D)
	python3 flow/spare_table.py --def $< --list $@ --used

$(R13_HANDOFF)/spares.done: $(R13_SPARE_LIST)
	@mkdir -p $(R13_HANDOFF_CHECKS)
	python3 flow/spare_table.py --def $(R13_BUILD)/13_metal.def --list $< --used --check > $(R13_HANDOFF_CHECKS)/spares.log \
	  || { cat $(R13_HANDOFF_CHECKS)/spares.log; exit 1; }
	@tail -n 1 $(R13_HANDOFF_CHECKS)/spares.log
	@touch $@

$(R13_HANDOFF_VIEW).masks: $(R13_BUILD)/masks.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff-r13 handoff-r13-bad handoff-r13-models-bad
handoff-r13: handoff-r13-parasitics register-compare-r13 $(R13_RELEASED_LEF) $(R13_HANDOFF)/spares.done $(R13_HANDOFF_VIEW).masks
	@$(R13_HANDOFF_MAKE) $(R13_HANDOFF)/check.done $(R13_HANDOFF)/models.done handoff-references
	@$(call r13_lef_same,$(R13_HANDOFF_VIEW).lef,$(R13_HANDOFF_CHECKS)/lef) || { head -n 20 $(R13_HANDOFF_CHECKS)/lef/diff.log; \
	  echo "FAIL $(R13_HANDOFF_VIEW).lef differs from $(R13_RELEASED_LEF) in: $$($(call r13_lef_faults,$(R13_HANDOFF_CHECKS)/lef))"; exit 1; }
	@if cmp -s $(R13_RELEASED_LEF) $(R13_HANDOFF_VIEW).lef; then order="in the same order"; else order="in another order"; fi; \
	  echo "PASS $(R13_HANDOFF_VIEW).lef has every line of $(R13_RELEASED_LEF), the pins $$order"

# the grade's faults, a LEF with pin coef_sof moved up its edge by 0.96 um, and a spare list with the grade's three faults
# that also marks the other inverter of g32 used in place of spare_g32_7
R13_LEF_BAD = $(R13_HANDOFF_CHECKS)/lef_bad
R13_SPARE_LIST_BAD = $(R13_HANDOFF_CHECKS)/list_bad.spares
handoff-r13-bad: handoff-r13-parasitics $(R13_RELEASED_LEF) $(R13_SPARE_LIST)
	@$(R13_HANDOFF_MAKE) handoff-bad
	@mkdir -p $(R13_LEF_BAD)
	@awk '/^  PIN coef_sof$$/ {pin = 1} /^  END coef_sof$$/ {pin = 0} pin && /^ *RECT / && !moved {indent = $$0; sub(/RECT.*/, "", indent); \
	  printf "%sRECT  %s %s %s %s ;\n", indent, $$2, $$3 + 0.96, $$4, $$5 + 0.96; moved = 1; next} {print} END {exit !moved}' \
	  $(R13_HANDOFF_VIEW).lef > $(R13_LEF_BAD)/$(FLOW_TOP).lef || { echo "no RECT of pin coef_sof in $(R13_HANDOFF_VIEW).lef"; exit 1; }
	@if $(call r13_lef_same,$(R13_LEF_BAD)/$(FLOW_TOP).lef,$(R13_LEF_BAD)); then \
	  echo "the LEF comparison passed a LEF with pin coef_sof moved"; exit 1; fi
	@echo "FAIL $(R13_LEF_BAD)/$(FLOW_TOP).lef differs from $(R13_RELEASED_LEF) in: $$($(call r13_lef_faults,$(R13_LEF_BAD)))"
	@[ "$$($(call r13_lef_faults,$(R13_LEF_BAD)))" = "PIN coef_sof" ] || { echo "the LEF comparison missed pin coef_sof"; exit 1; }
	@echo "the LEF comparison refused the LEF with a pin moved as expected"
	@awk '$$2 == "spare_g07_3" {$$4 += 2} $$2 == "spare_g11_5" {$$3 = "sg13g2_or2_2"} $$2 == "spare_g32_7" {$$7 = "no"} \
	  $$2 == "spare_g32_8" {$$7 = "yes"} $$2 != "spare_g09_10"' $(R13_SPARE_LIST) > $(R13_SPARE_LIST_BAD)
	@if python3 flow/spare_table.py --def $(R13_BUILD)/13_metal.def --list $(R13_SPARE_LIST_BAD) --used --check > $(R13_HANDOFF_CHECKS)/list_bad.log; then \
	  echo "the spare list check passed a faulty list"; exit 1; fi
	@grep '^FAIL' $(R13_HANDOFF_CHECKS)/list_bad.log
	@for fault in "spare_g07_3 is listed at" "spare_g09_10 is missing from the spare list" "spare_g11_5 is listed as a sg13g2_or2_2" \
	  "spare_g32_8 is marked used, the DEF has it on its tie nets or open" "spare_g32_7 is not marked used, the DEF has it on"; do \
	  grep -qF "$$fault" $(R13_HANDOFF_CHECKS)/list_bad.log || { echo "the spare list check missed: $$fault"; exit 1; }; done
	@echo "the spare list check refused the faulty list as expected"

handoff-r13-models-bad: handoff-r13-parasitics
	@$(R13_HANDOFF_MAKE) handoff-models-bad
