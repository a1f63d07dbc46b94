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
