# hand-off views of the signed-off layout
HANDOFF ?= build/handoff
HANDOFF_STEM = $(notdir $(HANDOFF))
HANDOFF_LAYOUT ?= $(FLOW_BUILD)/11_eco
HANDOFF_GDS ?= $(FLOW_BUILD)/12_final.gds
HANDOFF_CHAINS ?= $(FLOW_BUILD)/6_scan_stitch.chains
HANDOFF_VIEW = $(HANDOFF)/$(FLOW_TOP)
HANDOFF_CORNERS = slow typ fast
HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_fast_1p32V_m55C.lib
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef)
HANDOFF_FUNC_SDCS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_func_$(corner).sdc)
HANDOFF_VIEWS = $(HANDOFF_VIEW).chains $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v $(HANDOFF_MODELS) $(HANDOFF_SPEFS) \
  $(HANDOFF_FUNC_SDCS) $(HANDOFF_VIEW)_shift.sdc

# the newest complete sign-off run of this very layout
HANDOFF_PARASITICS := $(shell for run in $$(ls -dt build/signoff/*/ 2>/dev/null); do [ -f $${run}report.json ] \
  && ls $${run}parasitics/*.spef > /dev/null 2>&1 && cmp -s $${run}layout/final.def $(HANDOFF_LAYOUT).def && { echo $${run}parasitics; break; }; done)
FLOW_VARS_$(HANDOFF_STEM) = "$(HANDOFF_PARASITICS)" "$(LAYOUT_RUN)" "$(PLATFORM_DIR)" "$(HANDOFF_LAYOUT)" "$(HANDOFF_GDS)"

# $(1) output base name, $(2) script, $(3) environment
handoff_stage = mkdir -p $(FLOW_LOGS) $(HANDOFF) && $(3) FLOW_IN=$(HANDOFF_LAYOUT) FLOW_OUT=$(1) $(LAYOUT_RUN) flow/$(2).tcl \
  > $(FLOW_LOGS)/$(HANDOFF_STEM)_$(notdir $(1)).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(HANDOFF_STEM)_$(notdir $(1)).log; exit 1; }

# parasitics are copied from sign-off and never extracted here, so the views are timed on what sign-off timed
$(HANDOFF_SPEFS): $(HANDOFF_VIEW)_%.spef: $(call flow_hash,$(HANDOFF_LAYOUT).def $(wildcard $(HANDOFF_PARASITICS)/*.spef) $(FLOW_BUILD)/$(HANDOFF_STEM).vars)
	@test -n "$(HANDOFF_PARASITICS)" || { echo "no sign-off run in build/signoff has the layout $(HANDOFF_LAYOUT).def:" \
	  "run make signoff on it before make handoff"; exit 1; }
	@mkdir -p $(@D)
	@set -- $(HANDOFF_PARASITICS)/$*_*.spef; [ $$# -eq 1 ] && [ -f "$$1" ] || { echo "$(HANDOFF_PARASITICS) has no single $* SPEF"; exit 1; }; \
	  cp "$$1" $@ && echo "$@: copy of $$1"

$(FLOW_BUILD)/handoff_func.sdc: $(call flow_hash,$(FLOW_SDC_FUNC))
	grep -v '^set_driving_cell' $(FLOW_SDC_FUNC) > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; exit 1; }

# each timing model has a session of its own
$(HANDOFF_MODELS): $(HANDOFF_VIEW)_%.lib: $(HANDOFF_VIEW)_%.spef \
  $(call flow_hash,flow/handoff_timing.tcl flow/settings.tcl $(FLOW_BUILD)/handoff_func.sdc $(MACRO_LIBS) $(FLOW_BUILD)/$(HANDOFF_STEM).vars $(HANDOFF_LAYOUT).def)
	$(call handoff_stage,$(HANDOFF_VIEW)_$*,handoff_timing,FLOW_CORNER=$* FLOW_LIBS="$(HANDOFF_LIBS_$*)" FLOW_SPEF=$< \
	  FLOW_SDC=$(FLOW_BUILD)/handoff_func.sdc)

# functional constraints with the clock arrivals of each corner written out
$(HANDOFF_FUNC_SDCS): $(HANDOFF_VIEW)_func_%.sdc: $(HANDOFF_VIEW)_%.spef \
  $(call flow_hash,flow/handoff_arrivals.tcl flow/handoff_sdc.py flow/settings.tcl $(FLOW_SDC_FUNC) $(MACRO_LIBS) $(FLOW_BUILD)/$(HANDOFF_STEM).vars $(HANDOFF_LAYOUT).def)
	$(call handoff_stage,$(FLOW_BUILD)/$(HANDOFF_STEM)_arrivals_$*,handoff_arrivals,FLOW_LIBS="$(HANDOFF_LIBS_$*)" FLOW_SPEF=$<)
	python3 flow/handoff_sdc.py --sdc $(FLOW_SDC_FUNC) --arrivals $(FLOW_BUILD)/$(HANDOFF_STEM)_arrivals_$*.arrivals --corner $* \
	  --layout $(HANDOFF_LAYOUT) --out $@

$(HANDOFF_VIEW)_shift.sdc: $(call flow_hash,flow/handoff_sdc.py $(FLOW_SDC_SHIFT) $(FLOW_BUILD)/$(HANDOFF_STEM).vars)
	@mkdir -p $(@D)
	python3 flow/handoff_sdc.py --sdc $(FLOW_SDC_SHIFT) --layout $(HANDOFF_LAYOUT) --out $@

$(HANDOFF_VIEW).lef $(HANDOFF_VIEW).pg.v &: $(call flow_hash,flow/handoff_abstract.tcl flow/settings.tcl $(MACRO_LIBS) $(FLOW_BUILD)/$(HANDOFF_STEM).vars $(HANDOFF_LAYOUT).def)
	$(call handoff_stage,$(HANDOFF_VIEW),handoff_abstract,FLOW_LIBS="$(HANDOFF_LIBS_slow)")

$(HANDOFF_VIEW).gds: $(call flow_hash,$(HANDOFF_GDS) $(FLOW_BUILD)/$(HANDOFF_STEM).vars)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# scan chain order of the stitch, for the chip's test program
$(HANDOFF_VIEW).chains: $(call flow_hash,$(HANDOFF_CHAINS) $(HANDOFF_LAYOUT).def $(FLOW_BUILD)/$(HANDOFF_STEM).vars)
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAINS) $@

$(HANDOFF_VIEW).v: $(call flow_hash,$(HANDOFF_LAYOUT).def $(FLOW_BUILD)/$(HANDOFF_STEM).vars)
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT).v $@

# each view held against the routed DEF
HANDOFF_CHECK = python3 flow/check_handoff.py --top $(FLOW_TOP) --sta "$(STA_RUN)" --layer-map $(PLATFORM_DIR)/sg13g2.map \
  --blocked "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" --forbidden "TopMetal2 TopVia2"
handoff_check_args = --chains $(2).chains --chain-count 8 --def $(1).def --gds $(2).gds --lef $(2).lef --netlist $(2).v --supply-netlist $(2).pg.v --sdc $(2)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),--lib $(2)_$(corner).lib --spef $(2)_$(corner).spef --sdc $(2)_func_$(corner).sdc)

$(HANDOFF)/check.done: $(HANDOFF_VIEWS) flow/check_handoff.py
	$(HANDOFF_CHECK) $(call handoff_check_args,$(HANDOFF_LAYOUT),$(HANDOFF_VIEW)) > $(FLOW_LOGS)/$(HANDOFF_STEM)_check.log 2>&1 \
	  || { cat $(FLOW_LOGS)/$(HANDOFF_STEM)_check.log; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/$(HANDOFF_STEM)_check.log
	@touch $@

# the check must refuse views that lack a pin, a port, a net and a supply port, block TopMetal2 or carry loose constraints
HANDOFF_BAD = $(FLOW_BUILD)/$(HANDOFF_STEM)_bad/$(FLOW_TOP)
handoff-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(dir $(HANDOFF_BAD))
	@sed -e '/^  PIN coef_sof$$/,/^  END coef_sof$$/d' -e 's/^    LAYER TopMetal1 ;$$/&\n     RECT  0 0 10 10 ;\n    LAYER TopMetal2 ;/' \
	  $(HANDOFF_VIEW).lef > $(HANDOFF_BAD).lef
	@ln -sf $(abspath $(HANDOFF_VIEW).gds) $(HANDOFF_BAD).gds
	@ln -sf $(abspath $(HANDOFF_VIEW).v) $(HANDOFF_BAD).v
	@grep -v '^chain 3 ' $(HANDOFF_VIEW).chains > $(HANDOFF_BAD).chains
	@grep -v '^ inout VDD;$$' $(HANDOFF_VIEW).pg.v > $(HANDOFF_BAD).pg.v
	@(echo 'source /opt/signoff/sdc.tcl'; grep -v '^# the synchronizer takes any arrival' $(HANDOFF_VIEW)_shift.sdc) > $(HANDOFF_BAD)_shift.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  sed '/^    pin("irq") {/,/^    }/d' $(HANDOFF_VIEW)_$$corner.lib > $(HANDOFF_BAD)_$$corner.lib; \
	  awk '/^\*D_NET/ && !dropped {skip=1; dropped=1} skip && /^\*END/ {skip=0; next} !skip' $(HANDOFF_VIEW)_$$corner.spef > $(HANDOFF_BAD)_$$corner.spef; \
	  grep -v '^# the synchronizer takes any arrival' $(HANDOFF_VIEW)_func_$$corner.sdc > $(HANDOFF_BAD)_func_$$corner.sdc; done
	@if $(HANDOFF_CHECK) $(call handoff_check_args,$(HANDOFF_LAYOUT),$(HANDOFF_BAD)) > $(FLOW_LOGS)/$(HANDOFF_STEM)_bad.log 2>&1; then \
	  echo "the hand-off check passed views with faults"; exit 1; fi
	@for fault in "LEF lacks pin coef_sof" "lacks port irq" "lacks net" "lacks port VDD" "obstruction on TopMetal2" \
	  "is not self-contained" "has no written reason" "lacks chain 3"; do \
	  grep -q "$$fault" $(FLOW_LOGS)/$(HANDOFF_STEM)_bad.log || { echo "the hand-off check missed: $$fault"; exit 1; }; done
	@echo "the hand-off check refused the faulty views as expected"

# slack at every budgeted port with each model against flat timing of the routed netlist
HANDOFF_MODEL_CORNERS = slow fast
# a model may read up to 25 ps more slack than flat timing, half the hold uncertainty, and up to 50 ps less,
# since a pessimistic arc costs the chip margin but hides no miss
HANDOFF_MODEL_TOLERANCE = 0.025
HANDOFF_MODEL_PESSIMISM = 0.050
HANDOFF_MODEL_CHECK = python3 flow/check_models.py --top $(FLOW_TOP) --netlist $(HANDOFF_VIEW).v --sta "$(STA_RUN)" \
  --script flow/handoff_ports.tcl --inputs "coef_* vid_tready apb_*" --outputs "coef_ready vid_* apb_* irq" \
  --tolerance $(HANDOFF_MODEL_TOLERANCE) --pessimism $(HANDOFF_MODEL_PESSIMISM)
# $(1) model base name, $(2) corner
handoff_model_args = --corner $(2) --model $(1)_$(2).lib --libs "$(HANDOFF_LIBS_$(2))" --spef $(HANDOFF_VIEW)_$(2).spef \
  --sdc $(HANDOFF_VIEW)_func_$(2).sdc

$(HANDOFF)/models.done: $(HANDOFF_VIEWS) flow/check_models.py flow/handoff_ports.tcl
	$(HANDOFF_MODEL_CHECK) --work $(FLOW_BUILD)/$(HANDOFF_STEM)_models $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_model_args,$(HANDOFF_VIEW),$(corner))) \
	  > $(FLOW_LOGS)/$(HANDOFF_STEM)_models.log 2>&1 || { cat $(FLOW_LOGS)/$(HANDOFF_STEM)_models.log; exit 1; }
	@cat $(FLOW_LOGS)/$(HANDOFF_STEM)_models.log
	@touch $@

# the check must refuse a slow model whose coef_sof setup arc rises by 0.1 ns, and one whose arc falls by as much
HANDOFF_MODEL_BAD = $(FLOW_BUILD)/$(HANDOFF_STEM)_models_bad
handoff_model_shift = @mkdir -p $(HANDOFF_MODEL_BAD)/$(1) && awk -v delta=$(2) '/^    pin\("coef_sof"\)/ {pin=1} pin && /timing_type : setup_rising/ {arc=1} \
  arc && /rise_constraint/ {table=1} \
  table { line=$$0; $$0=""; while (match(line, /-?[0-9]+\.[0-9]+/)) { $$0=$$0 substr(line, 1, RSTART-1) sprintf("%.5f", substr(line, RSTART, RLENGTH)+delta); \
  line=substr(line, RSTART+RLENGTH) } $$0=$$0 line } table && /\);/ {table=0; arc=0; pin=0; changed++} {print} END {exit changed != 1}' \
  $(HANDOFF_VIEW)_slow.lib > $(HANDOFF_MODEL_BAD)/$(1)/$(FLOW_TOP)_slow.lib || { echo "no coef_sof setup arc found in $(HANDOFF_VIEW)_slow.lib"; exit 1; }
handoff_model_refused = @if $(HANDOFF_MODEL_CHECK) --work $(HANDOFF_MODEL_BAD)/$(1) $(call handoff_model_args,$(HANDOFF_MODEL_BAD)/$(1)/$(FLOW_TOP),slow) \
  > $(FLOW_LOGS)/$(HANDOFF_STEM)_models_bad_$(1).log 2>&1; then cat $(FLOW_LOGS)/$(HANDOFF_STEM)_models_bad_$(1).log; echo "the model check passed a changed arc"; exit 1; fi; \
  grep -E '^(FAIL|model check)' $(FLOW_LOGS)/$(HANDOFF_STEM)_models_bad_$(1).log; \
  grep -q "^FAIL slow: coef_sof setup slack" $(FLOW_LOGS)/$(HANDOFF_STEM)_models_bad_$(1).log || { echo "the model check missed the coef_sof setup arc"; exit 1; }

handoff-models-bad: $(HANDOFF_VIEWS)
	$(call handoff_model_shift,up,0.1)
	$(call handoff_model_refused,up)
	$(call handoff_model_shift,down,-0.1)
	$(call handoff_model_refused,down)
	@echo "the model check refused both changed arcs as expected"

# sky130 reference netlist and the register comparison, from their own targets
HANDOFF_REFERENCES ?= synth-sky130 register-compare
handoff-references: $(HANDOFF_REFERENCES)
	@mkdir -p $(HANDOFF)/registers
	cp $(SKY130_NETLIST) $(HANDOFF_VIEW)_sky130.v
	cp $(CHECKS)/registers/registers.tsv $(CHECKS)/registers/differences.txt $(HANDOFF)/registers/

.PHONY: handoff-views handoff-bad handoff-models handoff-models-bad handoff-references
handoff-views: $(HANDOFF)/check.done $(HANDOFF)/models.done handoff-references
handoff-models: $(HANDOFF)/models.done
