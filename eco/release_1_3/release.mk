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

# the checks of the change must refuse a layout with a released via dropped and a new wire on Metal4,
# a mask list limited to Metal1, Via1 and Metal2, and two equal layouts
R13_BAD = build/checks_r13/metal_bad
.PHONY: r13-eco-bad
r13-eco-bad: $(R13_BUILD)/13_metal.check $(R13_BUILD)/masks.txt tests/cases/metal_eco_bad.awk
	@mkdir -p $(R13_BAD)
	awk -f tests/cases/metal_eco_bad.awk $(R13_BUILD)/13_metal.def > $(R13_BAD)/13_metal.def
	@if cmp -s $(R13_BUILD)/13_metal.def $(R13_BAD)/13_metal.def; then echo "tests/cases/metal_eco_bad.awk left the layout unchanged"; exit 1; fi
	@if python3 flow/metal_eco_check.py --before $(GRADE_BUILD)/11_eco.def --after $(R13_BAD)/13_metal.def --cut $(R13_BUILD)/12_cut.txt \
	  --layers $(R13_WIRE_LAYERS) --record $(R13_BAD)/check.txt > $(R13_BAD)/check.log; then \
	  echo "the layout check passed a dropped via and a Metal4 wire"; exit 1; fi
	@grep '^FAIL' $(R13_BAD)/check.log
	@grep -q '^FAIL net _02957_: released wiring .* is not kept' $(R13_BAD)/check.log && grep -q '^FAIL net eco13_read_low_8: new wiring on Metal4' $(R13_BAD)/check.log \
	  || { echo "the layout check missed a fault"; exit 1; }
	@if MASK_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map MASK_BEFORE=$(GRADE_BUILD)/12_final.gds MASK_AFTER=$(R13_BUILD)/14_final.gds MASK_TOP=$(FLOW_TOP) \
	  MASK_ALLOWED="Metal1 Via1 Metal2" $(GDS_RUN) flow/mask_list.py > $(R13_BAD)/masks_limited.txt 2>&1; then \
	  echo "the mask list passed Metal3 and Via2 outside Metal1 to Metal2"; exit 1; fi
	@grep '^FAIL' $(R13_BAD)/masks_limited.txt
	@grep -q '^FAIL masks outside .* changed: Metal3 Via2$$' $(R13_BAD)/masks_limited.txt || { echo "the mask list missed Metal3 and Via2"; exit 1; }
	@if MASK_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map MASK_BEFORE=$(R13_BUILD)/14_final.gds MASK_AFTER=$(R13_BUILD)/14_final.gds MASK_TOP=$(FLOW_TOP) \
	  MASK_ALLOWED="$(R13_MASKS_ALLOWED)" $(GDS_RUN) flow/mask_list.py > $(R13_BAD)/masks_equal.txt 2>&1; then \
	  echo "the mask list passed two equal layouts"; exit 1; fi
	@grep '^FAIL the layouts are equal' $(R13_BAD)/masks_equal.txt
	@echo "the layout check and the mask list refused the faults as expected"

# a copy of the 1.3 sources with ID version 0x07, whose synthesis changes read_low[10] too, which the comparison must refuse
R13_WRONG = build/r13_wrong
$(R13_WRONG)/src/applied: $(R13_SRC)/applied
	rm -rf $(R13_WRONG)/src
	mkdir -p $(R13_WRONG)/src
	cp -r $(R13_SRC)/. $(R13_WRONG)/src/
	sed -i "s/read_value\[15:8\]  = 8'h03;/read_value[15:8]  = 8'h07;/" $(R13_WRONG)/src/rtl/regs.sv
	@grep -q "8'h07" $(R13_WRONG)/src/rtl/regs.sv || { echo "no ID version to change in $(R13_WRONG)/src/rtl/regs.sv"; exit 1; }
	@touch $@

.PHONY: r13-compare-bad
r13-compare-bad: $(R13_WRONG)/src/applied
	@$(MAKE) --no-print-directory FLOW_BUILD=$(R13_WRONG) FLOW_SOURCES="$(addprefix $(R13_WRONG)/src/,$(FLOW_SOURCES))" FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) synth
	@if $(MAKE) --no-print-directory R13_COMPARE=$(R13_WRONG)/compare R13_COMPARE_PATCHED=$(R13_WRONG)/1_synth.v \
	  $(R13_WRONG)/compare/changed.txt > $(R13_WRONG)/compare.log 2>&1; then \
	  echo "the comparison passed a synthesis with ID version 0x07"; exit 1; fi
	@grep -A3 'may change only' $(R13_WRONG)/compare.log
	@grep -qF 'u_regs.read_low[10]$$_DFF_PP0_ D' $(R13_WRONG)/compare.log || { echo "the comparison missed read_low[10]"; exit 1; }
	@echo "the comparison refused the synthesis with ID version 0x07 as expected"

# the 1.3 testbench on release 1.2's synthesized and routed netlists, which must fail on the ID read
R13_ON_1_2 = build/signoff/r13_on_1_2
.PHONY: bench-r13-on-1-2
bench-r13-on-1-2: $(R13_SRC)/applied $(GRADE_BUILD)/1_synth.v $(GRADE_BUILD)/11_eco.def
	@mkdir -p $(R13_ON_1_2)_config
	sed -e 's#^synth = .*#synth = "$(GRADE_BUILD)/1_synth.v"#' -e 's#^def = .*#def = "$(GRADE_BUILD)/11_eco.def"#' \
	  -e 's#^gds = .*#gds = "$(GRADE_BUILD)/12_final.gds"#' $(R13_CONFIG) > $(R13_ON_1_2)_config/config.toml
	@grep -q '^synth = "$(GRADE_BUILD)/1_synth.v"' $(R13_ON_1_2)_config/config.toml || { echo "no synthesis file to replace in $(R13_CONFIG)"; exit 1; }
	@if signoff run $(R13_ON_1_2)_config/config.toml --only gatesim --out $(R13_ON_1_2) > $(R13_ON_1_2)_config/run.log 2>&1; then \
	  tail -n 3 $(R13_ON_1_2)_config/run.log; echo "the 1.3 testbench passed on release 1.2's netlists"; exit 1; fi
	@grep -E '^(FAIL|SIGNOFF)' $(R13_ON_1_2)_config/run.log
	@grep -rqF 'ID reads 49440204, expected block code 0x4944 and version 0x03' $(R13_ON_1_2) \
	  || { echo "the 1.3 testbench failed on release 1.2's netlists, but not on the ID read"; exit 1; }
	@echo "the 1.3 testbench failed on the ID read of release 1.2's netlists as expected"
