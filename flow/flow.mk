FLOW_TOP ?= neenah_idwt
FLOW_BUILD ?= build/flow

# a grade builds in a folder of its own with its own constraints, settings, kept outline and spare gates
FLOW_SDC_FUNC ?= constraints/func.sdc
FLOW_SDC_SHIFT ?= constraints/shift.sdc
FLOW_SETTINGS_EXTRA ?=
# files that the extra settings source in turn
FLOW_SETTINGS_READ ?=
FLOW_KEEP_FLOORPLAN ?=
FLOW_SPARES ?= 0
FLOW_HASH = $(FLOW_BUILD)/hash
FLOW_LOGS = $(FLOW_BUILD)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SKY130_DIR ?= $(PDK_ROOT)/sky130A/libs.ref

export FLOW_THREADS PLATFORM_DIR FLOW_LIB_DIR FLOW_TOP SDC_SOURCE_DIR FLOW_CTS_ARGS FLOW_HOOKS FLOW_SDC_FUNC FLOW_SDC_SHIFT FLOW_SETTINGS_EXTRA FLOW_KEEP_FLOORPLAN

# content stamps: a stage reruns when the sum of an input changes, not its date
flow_hash = $(patsubst %,$(FLOW_HASH)/%.sha256,$(1))

$(FLOW_HASH)/%.sha256: % FLOW_FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/%.vars: FLOW_FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FLOW_VARS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FLOW_FORCE
.PRECIOUS: $(FLOW_BUILD)/%.vars $(FLOW_HASH)/%.sha256

# run-time copies of the SRAM views, whose quoted output load limit the timer reads as zero,
# so that no stage buffers the read data against a limit of nothing
IHP_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_LIB_DIR = $(FLOW_BUILD)/lib
MACRO_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
MACRO_LIBS = $(foreach corner,$(MACRO_CORNERS),$(FLOW_LIB_DIR)/$(IHP_MACRO)_$(corner).lib)

$(MACRO_LIBS): $(FLOW_LIB_DIR)/%.lib: $(FLOW_HASH)/$(PLATFORM_DIR)/lib/%.lib.sha256
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $(PLATFORM_DIR)/lib/$*.lib > $@
	@grep -q 'max_capacitance  : 0.064' $@ || { echo "$*.lib: no quoted load limit found"; rm -f $@; exit 1; }

# ihp synthesis
FLOW_SOURCES ?= $(wildcard rtl/ihp/*.sv) $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
IHP_SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_slow_1p08V_125C.lib
IHP_SYNTH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef
IHP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp* sg13g2_dl* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
FLOW_VARS_synth = "$(FLOW_SOURCES)" "$(IHP_SYNTH_LIBS)" "$(IHP_SYNTH_LEFS)" "$(IHP_DONT_USE)" "$(SYNTHESIS_RUN)" "$(FLOW_THREADS)"

$(FLOW_BUILD)/1_synth.v: $(call flow_hash,$(FLOW_SOURCES) tools/synth.tcl $(FLOW_SDC_FUNC) $(IHP_SYNTH_LIBS) $(IHP_SYNTH_LEFS) $(FLOW_BUILD)/synth.vars)
	@mkdir -p $(FLOW_LOGS)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(FLOW_SOURCES)" SYNTH_LIBS="$(IHP_SYNTH_LIBS)" SYNTH_LEFS="$(IHP_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_SDC=$(FLOW_SDC_FUNC) SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_OUT=$(FLOW_BUILD)/1_synth \
	$(SYNTHESIS_RUN) > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(FLOW_LOGS)/1_synth.log

# sky130 reference synthesis, two 512x32 macros for each bank
SKY130_SOURCES ?= $(wildcard rtl/sky130/*.sv) $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SKY130_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_SYNTH_LIBS = $(SKY130_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SKY130_DIR)/sky130_sram_macros/lib/$(SKY130_MACRO)_TT_1p8V_25C.lib
SKY130_SYNTH_LEFS = $(SKY130_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(SKY130_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SKY130_DIR)/sky130_sram_macros/lef/$(SKY130_MACRO).lef
SKY130_DONT_USE = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
FLOW_VARS_sky130/synth = "$(SKY130_SOURCES)" "$(SKY130_SYNTH_LIBS)" "$(SKY130_SYNTH_LEFS)" "$(SKY130_DONT_USE)" "$(SYNTHESIS_RUN)" "$(FLOW_THREADS)"

# the port driver of the constraints is an ihp cell, so the reference build gets a copy that names its sky130 twin
$(FLOW_BUILD)/sky130/func.sdc: $(call flow_hash,constraints/func.sdc)
	@mkdir -p $(@D)
	sed 's/sg13g2_buf_2/sky130_fd_sc_hd__buf_2/' constraints/func.sdc > $@

$(FLOW_BUILD)/sky130/synth.v: $(call flow_hash,$(SKY130_SOURCES) tools/synth.tcl $(FLOW_BUILD)/sky130/func.sdc $(SKY130_SYNTH_LIBS) $(SKY130_SYNTH_LEFS) $(FLOW_BUILD)/sky130/synth.vars)
	@mkdir -p $(FLOW_LOGS)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(SKY130_SOURCES)" SYNTH_LIBS="$(SKY130_SYNTH_LIBS)" SYNTH_LEFS="$(SKY130_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SKY130_DONT_USE)" SYNTH_SDC=$(FLOW_BUILD)/sky130/func.sdc SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 SYNTH_OUT=$(FLOW_BUILD)/sky130/synth \
	$(SYNTHESIS_RUN) > $(FLOW_LOGS)/sky130_synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/sky130_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(FLOW_LOGS)/sky130_synth.log

# layout stages, each from the database of the one before
FLOW_SETTINGS = flow/settings.tcl flow/wire_rc.tcl $(FLOW_SETTINGS_READ) $(FLOW_SETTINGS_EXTRA) $(FLOW_BUILD)/layout.vars $(MACRO_LIBS)
FLOW_VARS_layout = "$(LAYOUT_RUN)" "$(PLATFORM_DIR)" "$(FLOW_TOP)"

flow_stage = mkdir -p $(FLOW_LOGS) && $(4) FLOW_IN=$(2) FLOW_OUT=$(FLOW_BUILD)/$(1) $(LAYOUT_RUN) flow/$(3).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1; }

$(FLOW_BUILD)/2_floorplan.odb: $(call flow_hash,flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_KEEP_FLOORPLAN) $(FLOW_BUILD)/1_synth.v)
	$(call flow_stage,2_floorplan,,floorplan,FLOW_NETLIST=$(FLOW_BUILD)/1_synth.v)

$(FLOW_BUILD)/3_scan_swap.odb: $(call flow_hash,flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/2_floorplan.odb)
	$(call flow_stage,3_scan_swap,$(FLOW_BUILD)/2_floorplan.odb,scan_swap)

$(FLOW_BUILD)/4_pdn.odb: $(call flow_hash,flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/3_scan_swap.odb)
	$(call flow_stage,4_pdn,$(FLOW_BUILD)/3_scan_swap.odb,pdn)

$(FLOW_BUILD)/5_global_place.odb: $(call flow_hash,flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_BUILD)/4_pdn.odb)
	$(call flow_stage,5_global_place,$(FLOW_BUILD)/4_pdn.odb,global_place)

$(FLOW_BUILD)/6_scan_stitch.odb: $(call flow_hash,flow/scan_stitch.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/5_global_place.odb)
	$(call flow_stage,6_scan_stitch,$(FLOW_BUILD)/5_global_place.odb,scan_stitch)

# spare gates for later metal-only changes, placed on a grid once the logic has its places
$(FLOW_BUILD)/6_spares.odb: $(call flow_hash,flow/spares.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/6_scan_stitch.odb)
	$(call flow_stage,6_spares,$(FLOW_BUILD)/6_scan_stitch.odb,spares)

FLOW_PLACE_IN = $(FLOW_BUILD)/$(if $(filter 1,$(FLOW_SPARES)),6_spares,6_scan_stitch).odb

$(FLOW_BUILD)/7_detail_place.odb: $(call flow_hash,flow/detail_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_PLACE_IN))
	$(call flow_stage,7_detail_place,$(FLOW_PLACE_IN),detail_place)

# clock trunk and trees, then timing repair at both corners
FLOW_VARS_cts = "$(FLOW_CTS_ARGS)"

$(FLOW_BUILD)/9_cts.odb: $(call flow_hash,flow/cts.tcl flow/hold.tcl flow/macro_clocks.tcl flow/shift_hold.tcl tools/hooks/trunk_layers.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(FLOW_BUILD)/cts.vars $(FLOW_BUILD)/7_detail_place.odb)
	$(call flow_stage,9_cts_tree,$(FLOW_BUILD)/7_detail_place.odb,cts)
	$(call flow_stage,9_cts,$(FLOW_BUILD)/9_cts_tree.odb,shift_hold)
	@cat $(FLOW_BUILD)/9_cts_tree.summary $(FLOW_BUILD)/9_cts_tree.clock_tree_repaired

# global route, antennas, fillers and detailed route
$(FLOW_BUILD)/10_route.odb: $(call flow_hash,flow/route.tcl flow/hold.tcl flow/macro_clocks.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_BUILD)/9_cts.odb)
	$(call flow_stage,10_route,$(FLOW_BUILD)/9_cts.odb,route)

# final database, DEF and netlist, timed on extracted wires
$(FLOW_BUILD)/11_final.def: $(call flow_hash,flow/final.tcl flow/macro_clocks.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_BUILD)/10_route.odb)
	$(call flow_stage,11_final,$(FLOW_BUILD)/10_route.odb,final)
	@cat $(FLOW_BUILD)/11_final.summary $(FLOW_BUILD)/11_final.clock_tree

# cells streamed in from their own layouts
GDS_LEFS = $(IHP_SYNTH_LEFS)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(IHP_MACRO).gds
FLOW_VARS_gds = "$(GDS_LEFS)" "$(GDS_CELLS)" "$(GDS_RUN)"

$(FLOW_BUILD)/12_final.gds: $(call flow_hash,flow/gds.py $(FLOW_BUILD)/gds.vars $(FLOW_BUILD)/11_eco.def)
	FLOW_LYT=$(PLATFORM_DIR)/sg13g2.lyt FLOW_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map FLOW_LEFS="$(GDS_LEFS)" FLOW_CELL_GDS="$(GDS_CELLS)" \
	FLOW_DEF=$(FLOW_BUILD)/11_eco.def FLOW_GDS=$@ FLOW_PIN_DATATYPE=2 FLOW_DRAWING_DATATYPE=0 \
	$(GDS_RUN) flow/gds.py > $(FLOW_LOGS)/12_gds.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/12_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/12_gds.log

# the merge must refuse a layout whose macro has no cell layout
gds-bad: $(FLOW_BUILD)/11_final.def
	@mkdir -p $(FLOW_LOGS)
	@if FLOW_LYT=$(PLATFORM_DIR)/sg13g2.lyt FLOW_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map FLOW_LEFS="$(GDS_LEFS)" \
	  FLOW_CELL_GDS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds" FLOW_DEF=$(FLOW_BUILD)/11_final.def FLOW_GDS=$(FLOW_BUILD)/gds_bad.gds \
	  FLOW_PIN_DATATYPE=2 FLOW_DRAWING_DATATYPE=0 $(GDS_RUN) flow/gds.py > $(FLOW_LOGS)/gds_bad.log 2>&1; then \
	  echo "the merge passed a layout without the macro's cells"; exit 1; fi
	@grep -q "cell $(IHP_MACRO) has no layout" $(FLOW_LOGS)/gds_bad.log || { echo "the merge missed the macro"; exit 1; }
	@echo "the merge refused the layout without the macro's cells as expected"

# routed picture for the documents, cut to 32 colours so that it is small enough to commit
$(FLOW_BUILD)/11_eco.png: $(call flow_hash,flow/picture.tcl $(FLOW_BUILD)/11_eco.def)
	FLOW_IN=$(FLOW_BUILD)/11_eco.def FLOW_OUT=$@ FLOW_PICTURE_WIDTH=640 $(VIEWER_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_final.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/picture_final.log; exit 1; }


# eco on the routed layout: the last violations are repaired here, and a layout without any passes as an exact copy
$(FLOW_BUILD)/11_eco.def: $(call flow_hash,flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(FLOW_BUILD)/11_final.def)
	$(call flow_stage,11_eco,$(FLOW_BUILD)/11_final,eco)
	@sed -n '/^violations before/,$$p' $(FLOW_LOGS)/11_eco.log | grep -v '^wrote '

# the eco must find and repair the hold misses that a wider hold uncertainty brings
ECO_BAD = $(FLOW_BUILD)/eco_bad
eco-bad: $(MACRO_LIBS) $(FLOW_BUILD)/11_final.def
	@mkdir -p $(ECO_BAD) $(FLOW_LOGS)
	sed 's/set_clock_uncertainty -hold 0.05/set_clock_uncertainty -hold 0.1/' $(FLOW_SDC_FUNC) > $(ECO_BAD)/func.sdc
	FLOW_SDC_FUNC=$(ECO_BAD)/func.sdc FLOW_IN=$(FLOW_BUILD)/11_final \
	  FLOW_OUT=$(ECO_BAD)/11_eco $(LAYOUT_RUN) flow/eco.tcl > $(FLOW_LOGS)/eco_bad.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/eco_bad.log; exit 1; }
	@grep -Eq '^violations before [1-9][0-9]*, after 0$$' $(FLOW_LOGS)/eco_bad.log || { sed -n '/^violations before the eco/,$$p' $(FLOW_LOGS)/eco_bad.log; echo "the eco left or missed the hold misses"; exit 1; }
	@grep -E '^(violations before|cells changed)' $(FLOW_LOGS)/eco_bad.log
	@echo "the eco found and repaired the hold misses as expected"

include flow/handoff.mk

# timing at the slow corner and the checks that stop the flow, in both modes
$(FLOW_BUILD)/8_report.done: $(call flow_hash,flow/report.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(FLOW_BUILD)/7_detail_place.odb)
	$(call flow_stage,8_report_shift,$(FLOW_BUILD)/7_detail_place.odb,report,FLOW_MODE=shift)
	$(call flow_stage,8_report_func,$(FLOW_BUILD)/7_detail_place.odb,report,FLOW_MODE=func)
	@cat $(FLOW_BUILD)/8_report_func.summary
	@touch $@

$(FLOW_BUILD)/7_detail_place.png: $(call flow_hash,flow/picture.tcl $(FLOW_BUILD)/7_detail_place.odb)
	FLOW_IN=$(FLOW_BUILD)/7_detail_place.def FLOW_OUT=$@ $(VIEWER_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/picture.log; exit 1; }

# worst slack of the path classes that the clock plan watches, placed and routed
$(FLOW_BUILD)/7_detail_place.paths: $(call flow_hash,flow/path_slack.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_BUILD)/7_detail_place.odb)
	$(call flow_stage,7_detail_place_paths,$(FLOW_BUILD)/7_detail_place.odb,path_slack,) ; mv $(FLOW_BUILD)/7_detail_place_paths $@
	@cat $@

$(FLOW_BUILD)/11_final.paths: $(call flow_hash,flow/path_slack.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_BUILD)/11_final.def)
	$(call flow_stage,11_final_paths,$(FLOW_BUILD)/11_final.odb,path_slack,FLOW_SPEF=$(FLOW_BUILD)/11_final.slow.spef) ; mv $(FLOW_BUILD)/11_final_paths $@
	@cat $@

# worst path to each endpoint of the core clock, sorted by class, before repair and once placed
TRIAL_PATHS ?= 400
TRIAL_BELOW ?= 0.0
$(FLOW_BUILD)/5_global_place.trial: $(call flow_hash,flow/trial_paths.tcl flow/trial_paths.py $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_BUILD)/5_global_place.odb)
	$(call flow_stage,5_global_place_trial,$(FLOW_BUILD)/5_global_place.odb,trial_paths,TRIAL_PATHS=$(TRIAL_PATHS))
	python3 flow/trial_paths.py --report $(FLOW_BUILD)/5_global_place_trial.rpt --def $(FLOW_BUILD)/5_global_place_trial.def \
	  --below $(TRIAL_BELOW) --title "global placement, before repair" > $@

$(FLOW_BUILD)/7_detail_place.trial: $(call flow_hash,flow/trial_paths.tcl flow/trial_paths.py $(FLOW_SETTINGS) $(FLOW_SDC_FUNC) $(FLOW_BUILD)/7_detail_place.odb)
	$(call flow_stage,7_detail_place_trial,$(FLOW_BUILD)/7_detail_place.odb,trial_paths,TRIAL_PATHS=$(TRIAL_PATHS))
	python3 flow/trial_paths.py --report $(FLOW_BUILD)/7_detail_place_trial.rpt --def $(FLOW_BUILD)/7_detail_place_trial.def \
	  --below $(TRIAL_BELOW) --title "detailed placement, after both repairs" > $@

.PHONY: trial-paths
trial-paths: $(FLOW_BUILD)/5_global_place.trial $(FLOW_BUILD)/7_detail_place.trial
	@cat $^

# every sign-off check on the final layout, from the synthesized netlist on
signoff-run: $(FLOW_BUILD)/11_eco.def $(FLOW_BUILD)/12_final.gds
	$(SIGNOFF_RUN) --out build/signoff/neenah_idwt

# floorplan and scan targets held against the placed layout
PLACE_CHECK = python3 flow/check_floorplan.py --settings flow/settings.tcl

paths: $(FLOW_BUILD)/7_detail_place.paths $(FLOW_BUILD)/11_final.paths
place-paths: $(FLOW_BUILD)/7_detail_place.paths
final-picture: $(FLOW_BUILD)/11_eco.png

.PHONY: paths place-paths final-picture synth synth-sky130 floorplan place place-report place-report-bad place-picture place-check place-check-bad cts route final eco eco-bad gds gds-bad picture signoff-run flow-ci flow-clean
synth: $(FLOW_BUILD)/1_synth.v
synth-sky130: $(FLOW_BUILD)/sky130/synth.v
floorplan: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/7_detail_place.odb
place-report: $(FLOW_BUILD)/8_report.done
place-picture: $(FLOW_BUILD)/7_detail_place.png
cts: $(FLOW_BUILD)/9_cts.odb
route: $(FLOW_BUILD)/10_route.odb
final: $(FLOW_BUILD)/11_final.def
eco: $(FLOW_BUILD)/11_eco.def
gds: $(FLOW_BUILD)/12_final.gds
picture: doc/layout.png

place-check: $(FLOW_BUILD)/7_detail_place.odb
	$(PLACE_CHECK) --floorplan $(FLOW_BUILD)/3_scan_swap.def --placed $(FLOW_BUILD)/7_detail_place.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef

place-check-bad:
	@mkdir -p $(FLOW_LOGS)
	@if $(PLACE_CHECK) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef > $(FLOW_LOGS)/place_check_bad.log; then \
	  echo "the floorplan check passed tests/cases/floorplan_bad.def"; exit 1; fi
	@for fault in "orientation S" "keep-out" "on the east edge" "TopMetal2" "without a lockup latch" "chains traced"; do \
	  grep -q "$$fault" $(FLOW_LOGS)/place_check_bad.log || { echo "the floorplan check missed: $$fault"; exit 1; }; done
	@echo "the floorplan check refused tests/cases/floorplan_bad.def as expected"

# the report stage must refuse a layout and constraints with known faults
$(FLOW_BUILD)/report_bad.odb: $(call flow_hash,tests/cases/report_bad.tcl $(FLOW_BUILD)/7_detail_place.odb)
	mkdir -p $(FLOW_LOGS) && FLOW_LIBS="$(IHP_SYNTH_LIBS)" FLOW_IN=$(FLOW_BUILD)/7_detail_place.odb FLOW_OUT=$(FLOW_BUILD)/report_bad \
	$(LAYOUT_RUN) tests/cases/report_bad.tcl > $(FLOW_LOGS)/report_bad.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/report_bad.log; exit 1; }

place-report-bad: $(FLOW_BUILD)/report_bad.odb
	@if FLOW_SDC=tests/cases/report_bad.sdc FLOW_MODE=func FLOW_IN=$(FLOW_BUILD)/report_bad.odb FLOW_OUT=$(FLOW_BUILD)/8_report_bad \
	  $(LAYOUT_RUN) flow/report.tcl > $(FLOW_LOGS)/8_report_bad.log 2>&1; then \
	  echo "the report passed a faulty layout"; exit 1; fi
	@for fault in "matches nothing" "unconstrained" "orientation" "overlaps" "is not connected"; do \
	  grep -q "$$fault" $(FLOW_BUILD)/8_report_bad.summary || { echo "the report missed: $$fault"; exit 1; }; done
	@echo "the report refused the faulty layout as expected"

flow-ci: place-report place-report-bad place-check place-check-bad

flow-clean:
	rm -rf $(FLOW_BUILD)/[0-9]_* $(FLOW_BUILD)/[0-9][0-9]_* $(FLOW_BUILD)/*report_bad* $(FLOW_BUILD)/gds_bad* $(FLOW_BUILD)/hash $(FLOW_BUILD)/logs $(FLOW_BUILD)/*.vars $(FLOW_BUILD)/sky130 $(FLOW_LIB_DIR) $(ECO_BAD) $(FLOW_BUILD)/handoff_* $(HANDOFF)
