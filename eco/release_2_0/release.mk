# release 2.0: the 4K derivative, release 1.5's function widened to pictures of 3840 samples on nine 1024x64 SRAMs
# at 115 MHz. The frozen sources are copied and the patches of releases 1.1, 1.3, 1.5 and 2.0 applied in turn.
R20_BUILD ?= build/r20
R20_SRC = $(R20_BUILD)/src
R20_PATCHES = $(sort $(wildcard eco/release_2_0/*.patch))
R20_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
R20_IHP_WRAPPERS = rtl/ihp/clock_gate.sv rtl/ihp/data_gate.sv rtl/ihp/sram_1024x64.sv
R20_SKY130_WRAPPERS = rtl/sky130/clock_gate.sv rtl/sky130/data_gate.sv rtl/sky130/sram_1024x64.sv
R20_CORE = $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
R20_SOURCES = $(addprefix $(R20_SRC)/,$(R20_IHP_WRAPPERS) $(R20_CORE))
R20_SKY130_SOURCES = $(addprefix $(R20_SRC)/,$(R20_SKY130_WRAPPERS) $(R20_CORE))
R20_DESIGN = eco/release_2_0/design.json
R20_CONFIG = signoff/neenah_idwt_4k.toml
R20_SETTINGS = eco/release_2_0/settings.tcl

$(R20_SRC)/applied: $(call flow_hash,$(ECO_FROZEN) $(ECO_PATCHES) $(R13_PATCHES) $(R15_PATCHES) $(R20_PATCHES))
	rm -rf $(R20_SRC)
	mkdir -p $(R20_SRC)
	cp -r --parents $(ECO_FROZEN) $(R20_SRC)/
	for patch in $(ECO_PATCHES) $(R13_PATCHES) $(R15_PATCHES) $(R20_PATCHES); do patch -s -p1 -d $(R20_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@if find $(R20_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(R20_SRC)"; exit 1; fi
	@ls $(addprefix $(R20_SRC)/,$(R20_IHP_WRAPPERS) $(R20_SKY130_WRAPPERS)) > /dev/null
	@touch $@

# the release flow on the derivative: its copy, the 115 MHz constraints of release 1.1, the larger macro and the
# derivative's settings read after the base settings
R20_VARS = FLOW_BUILD=$(R20_BUILD) FLOW_SOURCES="$(R20_SOURCES)" IHP_MACRO=$(R20_MACRO) FLOW_SETTINGS_EXTRA=$(R20_SETTINGS) FLOW_SETTINGS_READ=$(GRADE_SETTINGS) FLOW_SPARES=1
R20_MAKE = $(MAKE) --no-print-directory $(R20_VARS)

R20_STAGES = synth floorplan place place-report place-picture place-check cts final eco gds paths final-picture
.PHONY: r20-source bench-r20 $(addprefix r20-,$(R20_STAGES))
r20-source: $(R20_SRC)/applied
$(addprefix r20-,$(R20_STAGES)): r20-%: $(R20_SRC)/applied
	@$(R20_MAKE) $*

ifneq ($(FLOW_BUILD),$(R20_BUILD))
$(R20_BUILD)/1_synth.v: r20-synth ;
endif

# the testbench on the 2.0 copy, with coverage and mutants
bench-r20: $(R20_SRC)/applied
	signoff run $(R20_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_r20

# the testbench alone, for CI
.PHONY: bench-r20-ci
bench-r20-ci: $(R20_SRC)/applied
	signoff run $(R20_CONFIG) --only lock,design,bench --out build/signoff/bench_r20_ci

# the tree's estimate at the slow corner against its budget (0.8 ns to the root, 1.65 ns below it, 0.25 ns of the
# 2.7 ns limit kept for extraction, skew 0.45 ns of 0.6 ns), checked before the layout goes on to routing
R20_CLOCK_BUDGET = --latency 2.45 --skew 0.45 --root-budget 0.8 --below-budget 1.65

.PHONY: r20-clock-budget r20-route
r20-clock-budget: r20-cts
	set -o pipefail; python3 flow/clock_budget.py --tree $(R20_BUILD)/9_cts_tree.clock_tree_repaired --root $(R20_BUILD)/9_cts_tree.clock_root \
	  $(R20_CLOCK_BUDGET) | tee $(R20_BUILD)/9_cts.budget

r20-route: r20-clock-budget
	@$(R20_MAKE) route

# the first synthesis's count, recorded at RTL freeze, under the cell ceiling of the limits, and release 1.5's
# isolating cells, none of which the widening touched
R20_SYNTH_CELLS = 30837
R20_CELL_CEILING = 60000

.PHONY: r20-synth-count
r20-synth-count: $(R20_BUILD)/1_synth.v
	@cells=$$(awk '$$NF == "cells" {print $$1; exit}' $(R20_BUILD)/1_synth.stat); \
	  echo "cells in $(R20_BUILD)/1_synth.v: $$cells, recorded $(R20_SYNTH_CELLS), ceiling $(R20_CELL_CEILING)"; \
	  [ -n "$$cells" ] || { echo "no cell count in $(R20_BUILD)/1_synth.stat"; exit 1; }; \
	  [ "$$cells" -eq $(R20_SYNTH_CELLS) ] || { echo "synthesis gave $$cells cells, not the recorded $(R20_SYNTH_CELLS)"; exit 1; }; \
	  [ "$$cells" -le $(R20_CELL_CEILING) ] || { echo "synthesis gave $$cells cells, over the ceiling"; exit 1; }
	@count=$$(grep -cE '^ *sg13g2_and2_1 \\\S*u_isolate[^ .]*\.gen_bit\[[0-9]+\]\.u_cell ' $(R20_BUILD)/1_synth.v); \
	  echo "isolating cells: $$count, release 1.5 has $(R15_ISOLATING_CELLS)"; \
	  [ "$$count" -eq $(R15_ISOLATING_CELLS) ] || { echo "the 2.0 synthesis kept $$count isolating cells"; exit 1; }

# pictures of release 2.0 for the documents, cut to 32 colours so that they are small enough to commit
.PHONY: r20-doc-pictures
r20-doc-pictures: doc/r20_layout.png doc/r20_placement.png doc/r20_congestion.png

doc/r20_layout.png: r20-final-picture
	$(IMAGE_RUN) $(R20_BUILD)/11_eco.png -colors 32 PNG8:$@

doc/r20_placement.png: r20-place-picture
	$(IMAGE_RUN) $(R20_BUILD)/7_detail_place.png -resize 1000x -colors 32 PNG8:$@

doc/r20_congestion.png: $(R20_BUILD)/congestion/congestion.txt
	$(IMAGE_RUN) $(R20_BUILD)/congestion/congestion.png -colors 32 PNG8:$@
