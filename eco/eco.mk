# release 1.1: the frozen sources patched in a copy, never in place
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN = $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv rtl/sky130/*.sv)) tb/neenah_idwt_tb.sv
ECO_COPY = $(addprefix $(ECO_SRC)/,$(ECO_FROZEN))
ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(FLOW_SOURCES))
ECO_SKY130_SOURCES = $(addprefix $(ECO_SRC)/,$(SKY130_SOURCES))
ECO_COMPARE = $(ECO_BUILD)/compare

$(ECO_SRC)/applied: $(call flow_hash,$(ECO_FROZEN) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(ECO_SRC)"; exit 1; fi
	@touch $@

$(ECO_COPY): $(ECO_SRC)/applied ;

# synthesis of the patched copy with the released script and settings
$(ECO_BUILD)/1_synth.v: $(call flow_hash,$(ECO_SOURCES) tools/synth.tcl constraints/func.sdc $(IHP_SYNTH_LIBS) $(IHP_SYNTH_LEFS) $(FLOW_BUILD)/synth.vars)
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_LIBS="$(IHP_SYNTH_LIBS)" SYNTH_LEFS="$(IHP_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_SDC=constraints/func.sdc SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_OUT=$(ECO_BUILD)/1_synth \
	$(SYNTHESIS_RUN) > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO_BUILD)/logs/1_synth.log

.PHONY: eco-source eco-synth
eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/1_synth.v

# fan-in cones of the changed points and the new registers, from the patched synthesis
ECO_CONES = python3 flow/eco_cones.py --top $(FLOW_TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_slow_1p08V_125C.lib --scan-master sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1,sg13g2_dfrbp_1:sg13g2_sdfrbp_1

$(ECO_BUILD)/patch.tcl: $(call flow_hash,flow/eco_cones.py scripts/netlist.py $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_COMPARE)/changed.txt $(MACRO_LIBS))
	$(ECO_CONES) --released $(FLOW_BUILD)/1_synth.v --patched $(ECO_BUILD)/1_synth.v --changed $(ECO_COMPARE)/changed.txt --out $@

# the patch on the released routed database, placed, stitched, routed and repaired
$(ECO_BUILD)/13_eco.def: $(call flow_hash,flow/functional_eco.tcl $(FLOW_SETTINGS) constraints/func.sdc constraints/shift.sdc $(ECO_BUILD)/patch.tcl $(FLOW_BUILD)/11_eco.def)
	@mkdir -p $(ECO_BUILD)/logs
	ECO_PATCH=$(ECO_BUILD)/patch.tcl FLOW_IN=$(FLOW_BUILD)/11_eco FLOW_OUT=$(ECO_BUILD)/13_eco \
	  $(LAYOUT_RUN) flow/functional_eco.tcl > $(ECO_BUILD)/logs/13_eco.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/13_eco.log; exit 1; }
	@grep -E '^(cells added|moved|scan:|scan enable|chains|clock of|cells changed|before|after)' $(ECO_BUILD)/logs/13_eco.log

$(ECO_BUILD)/14_final.gds: $(call flow_hash,flow/gds.py $(FLOW_BUILD)/gds.vars $(ECO_BUILD)/13_eco.def)
	FLOW_LYT=$(PLATFORM_DIR)/sg13g2.lyt FLOW_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map FLOW_LEFS="$(GDS_LEFS)" FLOW_CELL_GDS="$(GDS_CELLS)" \
	FLOW_DEF=$(ECO_BUILD)/13_eco.def FLOW_GDS=$@ FLOW_PIN_DATATYPE=2 FLOW_DRAWING_DATATYPE=0 \
	$(GDS_RUN) flow/gds.py > $(ECO_BUILD)/logs/14_gds.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/14_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/14_gds.log

.PHONY: eco-patch eco-layout eco-gds
eco-patch: $(ECO_BUILD)/patch.tcl
eco-layout: $(ECO_BUILD)/13_eco.def
eco-gds: $(ECO_BUILD)/14_final.gds

# floorplan and scan targets on the eco layout: chain lengths, scan enable fanout, routing layers
place-check-eco: $(ECO_BUILD)/13_eco.def
	$(PLACE_CHECK) --floorplan $(FLOW_BUILD)/3_scan_swap.def --placed $(ECO_BUILD)/13_eco.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef

.PHONY: place-check-eco

# the picture of the release 1.1 layout
$(ECO_BUILD)/13_eco.png: $(call flow_hash,flow/picture.tcl $(ECO_BUILD)/13_eco.def)
	FLOW_IN=$(ECO_BUILD)/13_eco.def FLOW_OUT=$@ FLOW_PICTURE_WIDTH=640 $(VIEWER_RUN) flow/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/picture.log; exit 1; }
