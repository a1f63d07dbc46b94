SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include scripts/checks.mk
include eco/eco.mk
include tools/eco.mk
include eco/checks.mk
include grade/grade.mk
include grade/checks.mk
include grade/handoff.mk
include eco/release_1_3/release.mk
include tools/release_1_3.mk
include eco/release_1_3/checks.mk
include eco/release_1_3/place_check.mk
include eco/release_1_3/handoff.mk
include compact/compact.mk
include compact/checks.mk
include compact/congestion.mk
include compact/handoff.mk
include eco/release_1_5/release.mk
include tools/release_1_5.mk
include eco/release_1_5/reference.mk
include eco/release_1_5/checks.mk
include eco/release_1_5/handoff.mk
include eco/release_1_5/power.mk
include eco/release_2_0/release.mk
include eco/release_2_0/reference.mk
include eco/release_2_0/checks.mk
include eco/release_2_0/congestion.mk
include eco/release_2_0/regions.mk
include eco/release_2_0/handoff.mk
include eco/release_2_1/release.mk
include eco/release_2_1/power.mk
include tools/release_2_1.mk
include eco/release_2_1/checks.mk
include eco/release_2_1/reference.mk
include eco/release_2_1/layout_checks.mk
include eco/release_2_1/congestion.mk
include eco/release_2_1/regions.mk
include eco/release_2_1/handoff.mk

CONFIG = signoff/neenah_idwt.toml
SIGNOFF_RUN = signoff run $(CONFIG)

.PHONY: test ci cases model-test bench bench-eco early equiv equiv-bad signoff signoff-eco-run drc-extra clean

# reference model and its vectors
cases:
	python3 -m model.gen_cases

model-test:
	python3 -m model.selftest
	python3 -m model.gen_cases --check

# testbench on the rtl
bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# release 1.1: the patched testbench on the patched copy
ECO_CONFIG = signoff/neenah_idwt_eco.toml
bench-eco: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_eco

# constraints on the placed layout
early: $(FLOW_BUILD)/7_detail_place.odb
	$(SIGNOFF_RUN) --early $(FLOW_BUILD)/7_detail_place.def --out build/signoff/early

# placed netlist against the rtl, and a faulty copy that must be refused
equiv: $(EQUIV_BUILD)/net.pass
equiv-bad: $(EQUIV_BUILD)/bad.refused

# the whole sign-off from a clean checkout, then the project's own checks on the routed layout
SIGNOFF_PARASITICS = build/signoff/neenah_idwt/parasitics

# release 1.0 is rebuilt and signed off first, then the eco is applied to its layout and release 1.1 is signed off,
# then the 135 MHz grade is laid out anew from the 1.1 copy and signed off, release 1.3 is made on its routed layout,
# release 1.4 is laid out anew from the 1.3 synthesis on the compact outline, release 1.5 is a power eco on its routed layout,
# release 2.0, the 4K derivative, is laid out anew from its own copy, and release 2.1, its 4Kp30 grade, is laid out
# anew from its own copy on release 2.0's outline and pins
signoff:
	$(MAKE) signoff-run
	$(MAKE) checks SCAN_NETLIST=$(FLOW_BUILD)/11_eco.v SCAN_DATABASE=$(FLOW_BUILD)/11_eco.odb CLOCK_LAYOUT=$(FLOW_BUILD)/11_eco.def \
	  CLOCK_SPEF_slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef CLOCK_SPEF_fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted
	$(MAKE) signoff-eco-run
	$(MAKE) checks-eco
	$(MAKE) signoff-135-run
	$(MAKE) checks-135
	$(MAKE) signoff-r13-run
	$(MAKE) checks-r13
	$(MAKE) signoff-compact-run
	$(MAKE) checks-compact
	$(MAKE) signoff-r15-run
	$(MAKE) checks-r15
	$(MAKE) signoff-r20-run
	$(MAKE) checks-r20
	$(MAKE) signoff-r21-run
	$(MAKE) checks-r21

signoff-eco-run: $(ECO_BUILD)/13_eco.def $(ECO_BUILD)/14_final.gds
	signoff run $(ECO_CONFIG) --out build/signoff/neenah_idwt_eco

# release 1.2, the 135 MHz grade: a new layout of release 1.1 on its outline and pins
GRADE_CONFIG = signoff/neenah_idwt_135.toml

.PHONY: signoff-135-run early-135
signoff-135-run: grade-gds
	signoff run $(GRADE_CONFIG) --out build/signoff/neenah_idwt_135

# constraints of the grade on its placed layout
early-135: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/7_detail_place.def --out build/signoff/early_135

# release 1.3, the metal-only change on release 1.2's routed layout
.PHONY: signoff-r13-run
signoff-r13-run: r13-eco
	signoff run $(R13_CONFIG) --out build/signoff/neenah_idwt_135_eco

# release 1.4, the grade laid out anew on the compact outline
.PHONY: signoff-compact-run
signoff-compact-run: compact-gds
	signoff run $(COMPACT_CONFIG) --out $(COMPACT_SIGNOFF)

# release 1.5, the power eco on release 1.4's routed layout
.PHONY: signoff-r15-run
signoff-r15-run: r15-gds
	signoff run $(R15_CONFIG) --out $(R15_SIGNOFF)

# release 2.0, the 4K derivative: routed only once the tree's estimate is within its budget
.PHONY: signoff-r20-run
signoff-r20-run: r20-route
	@$(MAKE) --no-print-directory r20-gds
	signoff run $(R20_CONFIG) --out $(R20_SIGNOFF)

# the kit's extra DRC rules, once on the signed layout, from a copy of the configuration that turns them on
drc-extra: $(FLOW_BUILD)/11_eco.def $(FLOW_BUILD)/12_final.gds
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > build/signoff/drc_extra.toml
	@grep -q '^extra_rules = true$$' build/signoff/drc_extra.toml || { echo "no extra_rules line to turn on in $(CONFIG)"; exit 1; }
	signoff run build/signoff/drc_extra.toml --only drc --out build/signoff/drc_extra

# the extra rules once on the signed layouts of releases 1.4, 2.0 and 2.1, each compared first with the layout that
# its sign-off run judged
DRC_EXTRA_CONFIG_r14 = $(COMPACT_CONFIG)
DRC_EXTRA_SIGNED_r14 = $(COMPACT_SIGNOFF)
DRC_EXTRA_CONFIG_r20 = $(R20_CONFIG)
DRC_EXTRA_SIGNED_r20 = $(R20_SIGNOFF)
DRC_EXTRA_CONFIG_r21 = $(R21_CONFIG)
DRC_EXTRA_SIGNED_r21 = $(R21_SIGNOFF)
.PHONY: drc-extra-r14 drc-extra-r20 drc-extra-r21
drc-extra-r14 drc-extra-r20 drc-extra-r21: drc-extra-%:
	@mkdir -p build/signoff
	@def=$$(sed -n 's/^def = "\(.*\)"$$/\1/p' $(DRC_EXTRA_CONFIG_$*)); \
	  cmp -s $(DRC_EXTRA_SIGNED_$*)/layout/final.def $$def || { echo "$$def is not the layout that $(DRC_EXTRA_SIGNED_$*) signed off"; exit 1; }
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_CONFIG_$*) > build/signoff/drc_extra_$*.toml
	@grep -q '^extra_rules = true$$' build/signoff/drc_extra_$*.toml || { echo "no extra_rules line to turn on in $(DRC_EXTRA_CONFIG_$*)"; exit 1; }
	signoff run build/signoff/drc_extra_$*.toml --only drc --out build/signoff/drc_extra_$*

# the grade's flow through placement with its report and floorplan checks, the spare table included
.PHONY: grade-flow-ci
grade-flow-ci: grade-place-report grade-place-check grade-place-check-bad spares-135-check

ci: model-test bench bench-eco flow-ci early equiv eco-compare eco-compare-bad grade-flow-ci early-135 bench-r13 r13-compare \
  r13-compare-bad compact-flow-ci bench-r15 r15-synth-count r15-proof r15-proof-bad power-split-sample power-split-sample-bad \
  bench-r20-ci r20-synth-count bench-r21-ci r21-synth-count

test: ci

clean: flow-clean
	rm -rf build/signoff
