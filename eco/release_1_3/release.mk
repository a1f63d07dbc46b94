# release 1.3: the 135 MHz grade reads ID version 0x03, made as a metal-only change on release 1.2's routed layout.
# The frozen sources are copied, release 1.1's patches are applied and then those of eco/release_1_3/.
R13_BUILD ?= build/r13
R13_SRC = $(R13_BUILD)/src
R13_PATCHES = eco/release_1_3/rtl.patch eco/release_1_3/tb.patch
R13_SOURCES = $(addprefix $(R13_SRC)/,$(FLOW_SOURCES))
R13_SKY130_SOURCES = $(addprefix $(R13_SRC)/,$(SKY130_SOURCES))
R13_DESIGN = eco/release_1_3/design.json
R13_CONFIG = signoff/neenah_idwt_135_eco.toml

$(R13_SRC)/applied: $(call flow_hash,$(ECO_FROZEN) $(ECO_PATCHES) $(R13_PATCHES))
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r --parents $(ECO_FROZEN) $(R13_SRC)/
	for patch in $(ECO_PATCHES) $(R13_PATCHES); do patch -s -p1 -d $(R13_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@if find $(R13_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(R13_SRC)"; exit 1; fi
	@touch $@

.PHONY: r13-source
r13-source: $(R13_SRC)/applied

# synthesis of the 1.3 copy by the release flow's rule, with the grade's constraints (clk at 7.407 ns)
R13_SYNTH_VARS = FLOW_BUILD=$(R13_BUILD) FLOW_SOURCES="$(R13_SOURCES)" FLOW_SDC_FUNC=$(GRADE_SDC_FUNC)

.PHONY: r13-synth
r13-synth: $(R13_SRC)/applied
	@$(MAKE) --no-print-directory $(R13_SYNTH_VARS) synth

ifneq ($(FLOW_BUILD),$(R13_BUILD))
$(R13_BUILD)/1_synth.v: r13-synth ;
endif

# the testbench of 1.3 on the 1.3 copy, with coverage and mutants
.PHONY: bench-r13
bench-r13: $(R13_SRC)/applied
	signoff run $(R13_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_r13

# the metal-only change on release 1.2's routed layout, a stage at a time from the signed DEF
R13_LAYOUT_ENV = FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) FLOW_SETTINGS_EXTRA=$(GRADE_SETTINGS) \
  ECO_PLAN=$(R13_BUILD)/plan.tcl
R13_LAYOUT_INPUTS = flow/settings.tcl $(GRADE_SETTINGS) eco/release_1_3/settings.tcl flow/wire_rc.tcl flow/metal_eco_time.tcl $(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) \
  $(MACRO_LIBS) $(R13_BUILD)/plan.tcl
R13_WIRE_LAYERS = Metal1,Via1,Metal2,Via2,Metal3
comma := ,
R13_MASKS_ALLOWED = $(subst $(comma), ,$(R13_WIRE_LAYERS))

# nets to tap found by function in the 1.2 netlist, once synthesis shows read_low[8] as the only change
$(R13_BUILD)/plan.tcl: $(call flow_hash,flow/metal_eco_plan.py scripts/netlist.py $(GRADE_BUILD)/11_eco.v $(GRADE_BUILD)/11_eco.def $(R13_BUILD)/compare/changed.txt)
	@mkdir -p $(R13_BUILD)/logs
	python3 flow/metal_eco_plan.py --netlist $(GRADE_BUILD)/11_eco.v --def $(GRADE_BUILD)/11_eco.def --liberty $(IHP_STDCELL_LIB) \
	  --register 'u_regs.read_low[8]' --port 'apb_prdata[8]' --address apb_paddr --width 12 --plan $@.new --record $(R13_BUILD)/plan.txt
	@mv $@.new $@

$(R13_BUILD)/12_connect.def: $(call flow_hash,flow/metal_eco_connect.tcl $(R13_LAYOUT_INPUTS) $(GRADE_BUILD)/11_eco.def)
	@mkdir -p $(R13_BUILD)/logs
	$(R13_LAYOUT_ENV) FLOW_IN=$(GRADE_BUILD)/11_eco FLOW_OUT=$(R13_BUILD)/12_connect \
	  $(LAYOUT_RUN) flow/metal_eco_connect.tcl > $(R13_BUILD)/logs/12_connect.log 2>&1 || { tail -n 30 $(R13_BUILD)/logs/12_connect.log; exit 1; }
	@grep -E '^before |: spare|drives|-> ' $(R13_BUILD)/logs/12_connect.log

$(R13_BUILD)/12_cut.def: $(call flow_hash,flow/metal_eco_cut.py $(GRADE_BUILD)/11_eco.def $(R13_BUILD)/12_connect.def)
	python3 flow/metal_eco_cut.py --before $(GRADE_BUILD)/11_eco.def --connected $(R13_BUILD)/12_connect.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --out $@.new --record $(R13_BUILD)/12_cut.txt
	@mv $@.new $@

$(R13_BUILD)/13_metal.def: $(call flow_hash,flow/metal_eco_route.tcl $(R13_LAYOUT_INPUTS) $(R13_BUILD)/12_cut.def)
	$(R13_LAYOUT_ENV) FLOW_IN=$(R13_BUILD)/12_cut FLOW_OUT=$(R13_BUILD)/13_metal \
	  $(LAYOUT_RUN) flow/metal_eco_route.tcl > $(R13_BUILD)/logs/13_metal.log 2>&1 || { tail -n 30 $(R13_BUILD)/logs/13_metal.log; rm -f $@; exit 1; }
	@grep -E '^after |Number of violations|Found [0-9]+ (net|pin) violations' $(R13_BUILD)/logs/13_metal.log | tail -n 20

$(R13_BUILD)/13_metal.odb $(R13_BUILD)/13_metal.v: $(R13_BUILD)/13_metal.def ;

# every released shape kept but the cut drops, new wiring on Metal1 to Metal3 only, cells, pins and supplies unchanged
$(R13_BUILD)/13_metal.check: $(call flow_hash,flow/metal_eco_check.py flow/metal_eco_cut.py $(GRADE_BUILD)/11_eco.def $(R13_BUILD)/13_metal.def)
	python3 flow/metal_eco_check.py --before $(GRADE_BUILD)/11_eco.def --after $(R13_BUILD)/13_metal.def --cut $(R13_BUILD)/12_cut.txt \
	  --layers $(R13_WIRE_LAYERS) --record $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(R13_BUILD)/14_final.gds: $(call flow_hash,flow/gds.py $(FLOW_BUILD)/gds.vars $(R13_BUILD)/13_metal.def)
	FLOW_LYT=$(PLATFORM_DIR)/sg13g2.lyt FLOW_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map FLOW_LEFS="$(GDS_LEFS)" FLOW_CELL_GDS="$(GDS_CELLS)" \
	FLOW_DEF=$(R13_BUILD)/13_metal.def FLOW_GDS=$@ FLOW_PIN_DATATYPE=2 FLOW_DRAWING_DATATYPE=0 \
	$(GDS_RUN) flow/gds.py > $(R13_BUILD)/logs/14_gds.log 2>&1 || { tail -n 30 $(R13_BUILD)/logs/14_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(R13_BUILD)/logs/14_gds.log

# masks that differ from release 1.2, shape by shape on every layer
$(R13_BUILD)/masks.txt: $(call flow_hash,flow/mask_list.py $(GRADE_BUILD)/12_final.gds $(R13_BUILD)/14_final.gds)
	MASK_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map MASK_BEFORE=$(GRADE_BUILD)/12_final.gds MASK_AFTER=$(R13_BUILD)/14_final.gds MASK_TOP=$(FLOW_TOP) \
	  MASK_ALLOWED="$(R13_MASKS_ALLOWED)" $(GDS_RUN) flow/mask_list.py > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: r13-layout r13-gds r13-masks r13-eco
r13-layout: $(R13_BUILD)/13_metal.def $(R13_BUILD)/13_metal.check
r13-gds: $(R13_BUILD)/14_final.gds
r13-masks: $(R13_BUILD)/masks.txt
r13-eco: r13-layout r13-gds r13-masks
