# release 1.5: release 1.4 with the write data of rarely clocked register groups held at zero while their clock gates
# are off. The frozen sources are copied and the patches of releases 1.1, 1.3 and 1.5 applied in turn.
R15_BUILD ?= build/r15
R15_SRC = $(R15_BUILD)/src
R15_PATCHES = $(sort $(wildcard eco/release_1_5/*.patch))
R15_WRAPPERS = rtl/ihp/data_gate.sv
R15_SKY130_WRAPPERS = rtl/sky130/data_gate.sv
R15_SOURCES = $(addprefix $(R15_SRC)/,$(R15_WRAPPERS) $(FLOW_SOURCES))
R15_SKY130_SOURCES = $(addprefix $(R15_SRC)/,$(R15_SKY130_WRAPPERS) $(SKY130_SOURCES))
R15_DESIGN = eco/release_1_5/design.json
R15_CONFIG = signoff/neenah_idwt_135_lp.toml

$(R15_SRC)/applied: $(call flow_hash,$(ECO_FROZEN) $(ECO_PATCHES) $(R13_PATCHES) $(R15_PATCHES))
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	cp -r --parents $(ECO_FROZEN) $(R15_SRC)/
	for patch in $(ECO_PATCHES) $(R13_PATCHES) $(R15_PATCHES); do patch -s -p1 -d $(R15_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@if find $(R15_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(R15_SRC)"; exit 1; fi
	@ls $(addprefix $(R15_SRC)/,$(R15_WRAPPERS) $(R15_SKY130_WRAPPERS)) > /dev/null
	@touch $@

.PHONY: r15-source r15-synth bench-r15
r15-source: $(R15_SRC)/applied

# synthesis of the 1.5 copy by the release flow's rule, with the grade's constraints (clk at 7.407 ns)
R15_SYNTH_VARS = FLOW_BUILD=$(R15_BUILD) FLOW_SOURCES="$(R15_SOURCES)" FLOW_SDC_FUNC=$(GRADE_SDC_FUNC)

r15-synth: $(R15_SRC)/applied
	@$(MAKE) --no-print-directory $(R15_SYNTH_VARS) synth

ifneq ($(FLOW_BUILD),$(R15_BUILD))
$(R15_BUILD)/1_synth.v: r15-synth ;
endif

# the testbench on the 1.5 copy, with coverage and mutants
bench-r15: $(R15_SRC)/applied
	signoff run $(R15_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_r15

# the isolating cells of the 1.5 synthesis, planned against release 1.4's routed netlist
R15_BASE = $(COMPACT_BUILD)/11_eco
R15_LAYOUT_ENV = FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) FLOW_SETTINGS_EXTRA=$(COMPACT_SETTINGS) ECO_PATCH=$(R15_BUILD)/isolation.tcl
R15_LAYOUT_INPUTS = flow/power_eco.tcl flow/settings.tcl flow/wire_rc.tcl $(GRADE_SETTINGS) $(COMPACT_SETTINGS) $(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) \
  $(MACRO_LIBS) $(R15_BUILD)/isolation.tcl $(R15_BASE).def

$(R15_BUILD)/isolation.tcl: $(call flow_hash,flow/isolation_plan.py scripts/netlist.py $(R15_BUILD)/1_synth.v $(R15_BASE).v)
	@mkdir -p $(R15_BUILD)/logs
	python3 flow/isolation_plan.py --patched $(R15_BUILD)/1_synth.v --released $(R15_BASE).v --top $(FLOW_TOP) \
	  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_slow_1p08V_125C.lib \
	  --out $@.new --record $(R15_BUILD)/isolation.txt
	@mv $@.new $@

# first placement of the isolating cells, judged on global routes before any repair
$(R15_BUILD)/12_place.placed.def: $(call flow_hash,$(R15_LAYOUT_INPUTS))
	@mkdir -p $(R15_BUILD)/logs
	$(R15_LAYOUT_ENV) ECO_PLACE_ONLY=1 FLOW_IN=$(R15_BASE) FLOW_OUT=$(R15_BUILD)/12_place \
	  $(LAYOUT_RUN) flow/power_eco.tcl > $(R15_BUILD)/logs/12_place.log 2>&1 || { tail -n 30 $(R15_BUILD)/logs/12_place.log; exit 1; }
	@grep -E '^(before|placed) |^cells added|^isolating cells|^clock nets' $(R15_BUILD)/logs/12_place.log

# the power eco on release 1.4's routed database: placed, repaired, routed incrementally
$(R15_BUILD)/13_eco.def: $(call flow_hash,$(R15_LAYOUT_INPUTS))
	@mkdir -p $(R15_BUILD)/logs
	$(R15_LAYOUT_ENV) FLOW_IN=$(R15_BASE) FLOW_OUT=$(R15_BUILD)/13_eco \
	  $(LAYOUT_RUN) flow/power_eco.tcl > $(R15_BUILD)/logs/13_eco.log 2>&1 || { tail -n 30 $(R15_BUILD)/logs/13_eco.log; rm -f $@; exit 1; }
	@grep -E '^(before|placed) |^cells |^isolating cells|^clock nets' $(R15_BUILD)/logs/13_eco.log

$(R15_BUILD)/13_eco.odb $(R15_BUILD)/13_eco.v: $(R15_BUILD)/13_eco.def ;

# the release flow's repair stage on the routed eco, timed on its own extraction, for what detailed routing left
$(R15_BUILD)/14_fix.def: $(call flow_hash,flow/eco.tcl flow/settings.tcl flow/wire_rc.tcl $(GRADE_SETTINGS) $(COMPACT_SETTINGS) $(GRADE_SDC_FUNC) \
  $(GRADE_SDC_SHIFT) $(MACRO_LIBS) $(R15_BUILD)/13_eco.def)
	$(R15_LAYOUT_ENV) FLOW_IN=$(R15_BUILD)/13_eco FLOW_OUT=$(R15_BUILD)/14_fix \
	  $(LAYOUT_RUN) flow/eco.tcl > $(R15_BUILD)/logs/14_fix.log 2>&1 || { tail -n 30 $(R15_BUILD)/logs/14_fix.log; rm -f $@; exit 1; }
	@sed -n '/^violations before/,$$p' $(R15_BUILD)/logs/14_fix.log | grep -v '^wrote '

$(R15_BUILD)/14_fix.odb $(R15_BUILD)/14_fix.v: $(R15_BUILD)/14_fix.def ;

$(R15_BUILD)/15_final.gds: $(call flow_hash,flow/gds.py $(FLOW_BUILD)/gds.vars $(R15_BUILD)/14_fix.def)
	FLOW_LYT=$(PLATFORM_DIR)/sg13g2.lyt FLOW_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map FLOW_LEFS="$(GDS_LEFS)" FLOW_CELL_GDS="$(GDS_CELLS)" \
	FLOW_DEF=$(R15_BUILD)/14_fix.def FLOW_GDS=$@ FLOW_PIN_DATATYPE=2 FLOW_DRAWING_DATATYPE=0 \
	$(GDS_RUN) flow/gds.py > $(R15_BUILD)/logs/15_gds.log 2>&1 || { tail -n 30 $(R15_BUILD)/logs/15_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(R15_BUILD)/logs/15_gds.log

# pictures of the first placement and of the routed eco
$(R15_BUILD)/%.png: $(call flow_hash,flow/picture.tcl) $(R15_BUILD)/%.def
	FLOW_IN=$(R15_BUILD)/$*.def FLOW_OUT=$@ FLOW_PICTURE_WIDTH=1600 $(VIEWER_RUN) flow/picture.tcl > $(R15_BUILD)/logs/$*.picture.log 2>&1 \
	  || { tail -n 30 $(R15_BUILD)/logs/$*.picture.log; exit 1; }

.PHONY: r15-plan r15-place r15-layout r15-gds r15-pictures
r15-plan: $(R15_BUILD)/isolation.tcl
r15-place: $(R15_BUILD)/12_place.placed.def $(R15_BUILD)/12_place.placed.png
r15-layout: $(R15_BUILD)/14_fix.def
r15-gds: $(R15_BUILD)/15_final.gds
r15-pictures: $(R15_BUILD)/12_place.placed.png $(R15_BUILD)/14_fix.png

# the cells that the eco added and moved, over the macros, against release 1.4's layout
R15_MACRO_SIZE = $$(awk '/^MACRO $(IHP_MACRO)$$/ {found = 1} found && $$1 == "SIZE" {print $$2 "," $$4; exit}' $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef)

$(R15_BUILD)/%.cells.png: flow/eco_picture.py $(R15_BASE).def $(R15_BUILD)/%.def
	python3 flow/eco_picture.py --before $(R15_BASE).def --after $(R15_BUILD)/$*.def --macro $(IHP_MACRO) --macro-size $(R15_MACRO_SIZE) \
	  --out $(R15_BUILD)/$*.cells.svg
	$(IMAGE_RUN) $(R15_BUILD)/$*.cells.svg -resize 1000x -colors 32 PNG8:$@

r15-pictures: $(R15_BUILD)/12_place.placed.cells.png $(R15_BUILD)/14_fix.cells.png

# one AND cell of the kit for every isolated bit of the RTL
R15_ISOLATING_CELLS = 2839

.PHONY: r15-synth-count
r15-synth-count: $(R15_BUILD)/1_synth.v
	@count=$$(grep -cE '^ *sg13g2_and2_1 \\\S*u_isolate[^ .]*\.gen_bit\[[0-9]+\]\.u_cell ' $<); \
	  echo "isolating cells in $<: $$count, the RTL isolates $(R15_ISOLATING_CELLS) bits"; \
	  [ "$$count" -eq $(R15_ISOLATING_CELLS) ] || { echo "synthesis kept $$count isolating cells, not $(R15_ISOLATING_CELLS)"; exit 1; }

# pictures of release 1.5 for the documents, cut to 32 colours so that they are small enough to commit
.PHONY: r15-doc-pictures
r15-doc-pictures: doc/lp_layout.png doc/lp_eco_cells.png doc/lp_placement_cells.png

doc/lp_layout.png: $(R15_BUILD)/14_fix.png
	$(IMAGE_RUN) $< -colors 32 PNG8:$@

doc/lp_eco_cells.png: $(R15_BUILD)/14_fix.cells.png
	cp $< $@

doc/lp_placement_cells.png: $(R15_BUILD)/12_place.placed.cells.png
	cp $< $@
