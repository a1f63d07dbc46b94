# release 2.1: the 4Kp30 grade, release 2.0 closed at 135 MHz with every SRAM read taking two cycles. The frozen
# sources are copied and the patches of releases 1.1, 1.3, 1.5, 2.0 and 2.1 applied in turn.
R21_BUILD ?= build/r21
R21_SRC = $(R21_BUILD)/src
R21_PATCHES = $(sort $(wildcard eco/release_2_1/*.patch))
R21_SOURCES = $(addprefix $(R21_SRC)/,$(R20_IHP_WRAPPERS) $(R20_CORE))
R21_SKY130_SOURCES = $(addprefix $(R21_SRC)/,$(R20_SKY130_WRAPPERS) $(R20_CORE))
R21_DESIGN = eco/release_2_1/design.json
R21_CONFIG = signoff/neenah_idwt_4k_135.toml
R21_SETTINGS = eco/release_2_1/settings.tcl

$(R21_SRC)/applied: $(call flow_hash,$(ECO_FROZEN) $(ECO_PATCHES) $(R13_PATCHES) $(R15_PATCHES) $(R20_PATCHES) $(R21_PATCHES))
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r --parents $(ECO_FROZEN) $(R21_SRC)/
	for patch in $(ECO_PATCHES) $(R13_PATCHES) $(R15_PATCHES) $(R20_PATCHES) $(R21_PATCHES); do patch -s -p1 -d $(R21_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@if find $(R21_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(R21_SRC)"; exit 1; fi
	@ls $(addprefix $(R21_SRC)/,$(R20_IHP_WRAPPERS) $(R20_SKY130_WRAPPERS)) > /dev/null
	@touch $@

.PHONY: r21-source bench-r21 bench-r21-ci
r21-source: $(R21_SRC)/applied

# the testbench on the 2.1 copy, with coverage and mutants
bench-r21: $(R21_SRC)/applied
	signoff run $(R21_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_r21

# the testbench alone, for CI
bench-r21-ci: $(R21_SRC)/applied
	signoff run $(R21_CONFIG) --only lock,design,bench --out build/signoff/bench_r21_ci

# trial before the RTL: release 2.0's copy synthesized and placed at 135 MHz on 2.0's floorplan, with every SRAM
# read taken as two-cycle, to list the logic paths that the grade breaks
R21_TRIAL_BUILD = build/r21_trial
R21_TRIAL_VARS = FLOW_BUILD=$(R21_TRIAL_BUILD) FLOW_SOURCES="$(R20_SOURCES)" IHP_MACRO=$(R20_MACRO) FLOW_SETTINGS_EXTRA=$(R20_SETTINGS) \
  FLOW_SETTINGS_READ=$(GRADE_SETTINGS) FLOW_SPARES=1 FLOW_SDC_FUNC=eco/release_2_1/trial.sdc FLOW_SDC_SHIFT=constraints/shift_135.sdc
.PHONY: r21-trial
r21-trial: $(R20_SRC)/applied
	@$(MAKE) --no-print-directory $(R21_TRIAL_VARS) place-report trial-paths TRIAL_BELOW=0.37

# the release flow on the grade: its copy, the 135 MHz constraints with the two-cycle reads, and the grade's
# settings read after those of the base, the 1.2 grade and release 2.0
R21_SETTINGS_READ = $(GRADE_SETTINGS) $(R20_SETTINGS)
R21_VARS = FLOW_BUILD=$(R21_BUILD) FLOW_SOURCES="$(R21_SOURCES)" IHP_MACRO=$(R20_MACRO) FLOW_SETTINGS_EXTRA=$(R21_SETTINGS) \
  FLOW_SETTINGS_READ="$(R21_SETTINGS_READ)" FLOW_SPARES=1 FLOW_SDC_FUNC=constraints/func_4k_135.sdc FLOW_SDC_SHIFT=constraints/shift_135.sdc
R21_MAKE = $(MAKE) --no-print-directory $(R21_VARS)

R21_STAGES = synth floorplan place place-report place-picture place-check cts final eco gds paths final-picture trial-paths
.PHONY: $(addprefix r21-,$(R21_STAGES))
$(addprefix r21-,$(R21_STAGES)): r21-%: $(R21_SRC)/applied
	@$(R21_MAKE) $*

ifneq ($(FLOW_BUILD),$(R21_BUILD))
$(R21_BUILD)/1_synth.v: r21-synth ;
endif

# the tree's estimate at the slow corner against release 2.0's budget, checked before routing
.PHONY: r21-clock-budget r21-route signoff-r21-run
r21-clock-budget: r21-cts
	set -o pipefail; python3 flow/clock_budget.py --tree $(R21_BUILD)/9_cts_tree.clock_tree_repaired --root $(R21_BUILD)/9_cts_tree.clock_root \
	  $(R20_CLOCK_BUDGET) | tee $(R21_BUILD)/9_cts.budget

r21-route: r21-clock-budget
	@$(R21_MAKE) route

R21_SIGNOFF ?= build/signoff/neenah_idwt_4k_135
signoff-r21-run: r21-route
	@$(R21_MAKE) gds
	signoff run $(R21_CONFIG) --out $(R21_SIGNOFF)

# the five worst setup paths at the slow corner and hold paths at the fast corner of a sign-off run, by mode,
# with the class of each, for the run records
signoff_paths = python3 flow/signoff_paths.py --count 5 \
  --report "func setup slow=$(1)/timing/func/slow_1p08V_125C/setup.rpt" --report "func hold fast=$(1)/timing/func/fast_1p32V_m40C/hold.rpt" \
  --report "shift setup slow=$(1)/timing/shift/slow_1p08V_125C/setup.rpt" --report "shift hold fast=$(1)/timing/shift/fast_1p32V_m40C/hold.rpt"
.PHONY: r20-signoff-paths r21-signoff-paths
r20-signoff-paths:
	$(call signoff_paths,$(R20_SIGNOFF))
r21-signoff-paths:
	$(call signoff_paths,$(R21_SIGNOFF))
