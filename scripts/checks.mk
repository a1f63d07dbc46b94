include tools/checks.mk

CHECKS ?= build/checks
CHECK_SEED ?= 1
IHP_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IHP_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(IHP_MACRO).v)
CHECK_SCRIPTS = scripts/netlist.py
CHECK_SOURCES ?= $(FLOW_SOURCES)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

# scan shift through every chain of the stitched netlist
SCAN_DATABASE ?= $(FLOW_BUILD)/7_detail_place.odb
SCAN_NETLIST ?= $(FLOW_BUILD)/7_detail_place.v
SCAN_CHAINS ?= $(FLOW_BUILD)/6_scan_stitch.chains
SCAN_SOURCES = $(SCAN_DATABASE) $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py scripts/cells/sg13g2_slgcp_1.v $(CHECK_SCRIPTS)

# $(1) folder, holding netlist.v and chains beforehand
define scan_shift_sim
	python3 scripts/scan_shift.py prepare --netlist $(1)/netlist.v --chains $(1)/chains --liberty $(IHP_STDCELL_LIB) --out $(1)
	$(call liberty_models,$(IHP_STDCELL_LIB),$(1)/cells.v)
	$(call gate_sim_build,scan_shift_tb,$(1)/obj,$(GATE_SIM_IHP_DEFINES) $(1)/cells.v scripts/cells/sg13g2_slgcp_1.v \
	  $(IHP_SRAM_MODELS) $(1)/netlist.v $(1)/scan_shift_tb.sv) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
	$(call gate_sim_run,$(1)/obj/scan_shift_tb,$(CHECK_SEED)) > $(1)/shift.log 2>&1 || { tail -n 30 $(1)/shift.log; exit 1; }
endef

$(CHECKS)/scan/shift.log: $(SCAN_SOURCES)
	@mkdir -p $(@D)
	cp $(SCAN_NETLIST) $(@D)/netlist.v
	cp $(SCAN_CHAINS) $(@D)/chains
	$(call scan_shift_sim,$(@D))

scan-shift: $(CHECKS)/scan/shift.log
	python3 scripts/scan_shift.py judge --expected $(CHECKS)/scan/expected.json --log $<

# two flops of chains 1 and 5 trade scan inputs, and chain 3 is listed one flop long
$(CHECKS)/scan_bad/shift.log: $(SCAN_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py swap --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --liberty $(IHP_STDCELL_LIB) \
	  --out $(@D)/netlist.v --out-chains $(@D)/chains
	$(call scan_shift_sim,$(@D))

scan-shift-bad: $(CHECKS)/scan_bad/shift.log
	@if python3 scripts/scan_shift.py judge --expected $(CHECKS)/scan_bad/expected.json --log $< > $(CHECKS)/scan_bad/judge.log; then \
	  cat $(CHECKS)/scan_bad/judge.log; echo "the scan shift check passed a netlist with swapped scan inputs"; exit 1; fi
	@cat $(CHECKS)/scan_bad/judge.log
	@for fault in "scan_out\[1\] shows scan_in\[5\]" "scan_out\[5\] shows scan_in\[1\]" "chain 3 shifts in" "chains differ by"; do \
	  grep -q "$$fault" $(CHECKS)/scan_bad/judge.log || { echo "the scan shift check missed: $$fault"; exit 1; }; done
	@echo "the scan shift check refused the swapped netlist as expected"

# no control output unknown after reset, four-state
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FOUR_STATE_MODELS = $(IHP_CELL_MODELS)/sg13g2_udp.v $(IHP_CELL_MODELS)/sg13g2_stdcell.v $(IHP_SRAM_MODELS)
FOUR_STATE_TOP ?= rtl/neenah_idwt.sv
FOUR_STATE_BAD_FILE ?= rtl/raster.sv
FOUR_STATE_BAD_REGISTER = port_tlast

$(CHECKS)/four_state/four_state_tb.sv: $(FOUR_STATE_TOP) scripts/four_state.py
	python3 scripts/four_state.py bench --top $< --out $@

four-state: $(CHECKS)/four_state/four_state_tb.sv $(CHECK_SOURCES) $(FOUR_STATE_NETLIST)
	$(call four_state_run,four_state_tb,$(CHECK_SEED),$(FOUR_STATE_MODELS) $(CHECK_SOURCES) $<) > $(CHECKS)/four_state/rtl.log 2>&1 || true
	python3 scripts/four_state.py judge --log $(CHECKS)/four_state/rtl.log --label rtl
	cp $(FOUR_STATE_NETLIST) $(CHECKS)/four_state/netlist.v
	$(call four_state_run,four_state_tb,$(CHECK_SEED),$(FOUR_STATE_MODELS) $(CHECKS)/four_state/netlist.v $<) \
	  > $(CHECKS)/four_state/netlist.log 2>&1 || true
	python3 scripts/four_state.py judge --log $(CHECKS)/four_state/netlist.log --label netlist

# the same bench on an rtl copy whose output register keeps no reset
$(CHECKS)/four_state_bad/$(notdir $(FOUR_STATE_BAD_FILE)): $(FOUR_STATE_BAD_FILE) scripts/four_state.py
	python3 scripts/four_state.py unreset --source $< --register $(FOUR_STATE_BAD_REGISTER) --out $@

four-state-bad: $(CHECKS)/four_state/four_state_tb.sv $(CHECKS)/four_state_bad/$(notdir $(FOUR_STATE_BAD_FILE))
	$(call four_state_run,four_state_tb,$(CHECK_SEED),$(FOUR_STATE_MODELS) $(filter-out $(FOUR_STATE_BAD_FILE),$(CHECK_SOURCES)) \
	  $(CHECKS)/four_state_bad/$(notdir $(FOUR_STATE_BAD_FILE)) $<) > $(CHECKS)/four_state_bad/rtl.log 2>&1 || true
	@if python3 scripts/four_state.py judge --log $(CHECKS)/four_state_bad/rtl.log --label bad-rtl > $(CHECKS)/four_state_bad/judge.log; then \
	  cat $(CHECKS)/four_state_bad/judge.log; echo "the four-state check passed rtl without the reset of $(FOUR_STATE_BAD_REGISTER)"; exit 1; fi
	@cat $(CHECKS)/four_state_bad/judge.log
	@grep -q "vid_tlast is" $(CHECKS)/four_state_bad/judge.log || { echo "the four-state check missed vid_tlast"; exit 1; }
	@echo "the four-state check refused the rtl copy as expected"

# raster line request to the first beat of its line at the port, rtl, four-state
# kit cells that the rtl instantiates besides the clock gate, as plain models
LINE_LATENCY_CELLS ?=
LINE_LATENCY_SOURCES = $(IHP_SRAM_MODELS) scripts/cells/sg13g2_slgcp_1.v $(LINE_LATENCY_CELLS) $(CHECK_SOURCES) scripts/line_latency_tb.sv
LINE_LATENCY_LIMIT ?= 8

# $(1) limit in clk cycles
line_latency_sim = $(call four_state_run,line_latency_tb,$(CHECK_SEED),$(LINE_LATENCY_SOURCES) +cases=tests/cases +limit=$(1))

.PHONY: line-latency line-latency-bad
line-latency: $(LINE_LATENCY_SOURCES)
	@mkdir -p $(CHECKS)/line_latency
	$(call line_latency_sim,$(LINE_LATENCY_LIMIT)) > $(CHECKS)/line_latency/run.log 2>&1 || { tail -n 30 $(CHECKS)/line_latency/run.log; exit 1; }
	@grep -E "^(FIGURE|PASS|FAIL)" $(CHECKS)/line_latency/run.log
	@grep -q "^PASS line-latency" $(CHECKS)/line_latency/run.log || { echo "the line latency check gave no verdict"; exit 1; }

# a limit of 6 cycles, one less than the raster pipeline takes
line-latency-bad: $(LINE_LATENCY_SOURCES)
	@mkdir -p $(CHECKS)/line_latency_bad
	@if $(call line_latency_sim,6) > $(CHECKS)/line_latency_bad/run.log 2>&1; then \
	  grep -E "^(FIGURE|PASS)" $(CHECKS)/line_latency_bad/run.log; echo "the line latency check passed a limit of 6 cycles"; exit 1; fi
	@grep -E "^(FIGURE|FAIL line-latency: [0-9]+ failed)" $(CHECKS)/line_latency_bad/run.log || { tail -n 30 $(CHECKS)/line_latency_bad/run.log; exit 1; }
	@grep -q "over the limit of 6" $(CHECKS)/line_latency_bad/run.log || { echo "the line latency check missed the late lines"; exit 1; }
	@echo "the line latency check refused a limit of 6 cycles as expected"

# clock insertion delay and skew, slow and fast: on the signed layout with sign-off's parasitics of each corner,
# or on an earlier database with wires estimated from placement when no parasitics are given
CLOCK_LAYOUT ?= $(firstword $(wildcard $(FLOW_BUILD)/*route*.odb) $(wildcard $(FLOW_BUILD)/*cts*.odb) $(FLOW_BUILD)/7_detail_place.odb)
CLOCK_SPEF_slow ?=
CLOCK_SPEF_fast ?=
CLOCK_EXTRACTED ?=
CLOCK_SDC ?= constraints/func.sdc
CLOCK_LEFS = $(IHP_SYNTH_LEFS)
CLOCK_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_slow_1p08V_125C.lib
CLOCK_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_fast_1p32V_m55C.lib
CLOCK_LIMITS = --limits signoff/neenah_idwt.limits.toml --spec doc/specification.rst

# $(1) corner, $(2) folder, $(3) parasitics or nothing
define clock_corner
	@mkdir -p $(2)
	CLOCK_CORNER=$(1) CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF="$(3)" CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_LIBS="$(CLOCK_LIBS_$(1))" \
	CLOCK_SDC=$(CLOCK_SDC) CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_MACRO=$(IHP_MACRO) CLOCK_MACRO_PIN=A_CLK \
	CLOCK_OUT=$(2)/sinks_$(1).tsv $(call timing_run,scripts/clock_check.tcl) > $(2)/clock_$(1).log 2>&1 || { tail -n 30 $(2)/clock_$(1).log; exit 1; }
endef

.PHONY: clock-check clock-check-bad

clock-check: $(CLOCK_LAYOUT) $(CLOCK_SPEF_slow) $(CLOCK_SPEF_fast) scripts/clock_check.tcl scripts/clock_limits.py
	@echo "clock check on $(CLOCK_LAYOUT)"
	$(call clock_corner,slow,$(CHECKS)/clock,$(CLOCK_SPEF_slow))
	$(call clock_corner,fast,$(CHECKS)/clock,$(CLOCK_SPEF_fast))
	python3 scripts/clock_limits.py $(CLOCK_LIMITS) $(CLOCK_EXTRACTED) --log $(CHECKS)/clock/clock_slow.log --log $(CHECKS)/clock/clock_fast.log

# a skew limit of 0.01 ns, which no tree meets
clock-check-bad: $(CLOCK_LAYOUT) $(CLOCK_SPEF_slow) scripts/clock_check.tcl scripts/clock_limits.py
	$(call clock_corner,slow,$(CHECKS)/clock_bad,$(CLOCK_SPEF_slow))
	$(call clock_corner,slow,$(CHECKS)/clock_bad/estimate,)
	@if python3 scripts/clock_limits.py $(CLOCK_LIMITS) --skew-limit 0.01 --log $(CHECKS)/clock_bad/clock_slow.log > $(CHECKS)/clock_bad/judge.log; then \
	  cat $(CHECKS)/clock_bad/judge.log; echo "the clock check passed a skew limit of 0.01 ns"; exit 1; fi
	@cat $(CHECKS)/clock_bad/judge.log
	@grep -q "skew .* is over 0.01 ns" $(CHECKS)/clock_bad/judge.log || { echo "the clock check missed the skew"; exit 1; }
	@echo "the clock check refused a skew limit of 0.01 ns as expected"
	@if python3 scripts/clock_limits.py $(CLOCK_LIMITS) --extracted --log $(CHECKS)/clock_bad/estimate/clock_slow.log > $(CHECKS)/clock_bad/judge_estimate.log; then \
	  cat $(CHECKS)/clock_bad/judge_estimate.log; echo "the clock check took estimated wires for extracted ones"; exit 1; fi
	@grep -q "not from extracted parasitics" $(CHECKS)/clock_bad/judge_estimate.log || { echo "the clock check missed the estimated wires"; exit 1; }
	@echo "the clock check refused estimated wires as expected"

# sky130 reference netlist under the top-level testbench, four-state from reset
SKY130_NETLIST ?= $(FLOW_BUILD)/sky130/synth.v
SKY130_CELL_MODELS = $(addprefix $(SKY130_DIR)/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SKY130_SRAM_MODEL = $(SKY130_DIR)/sky130_sram_macros/verilog/$(SKY130_MACRO).v
SKY130_RUNS ?= workload rate1280 stalls sizes formats errors backpressure core_reset apb_reset registers
SKY130_RUN_ARGS ?= --runs "$(SKY130_RUNS)"
BENCH_DESIGN ?= design.json
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['bench']['top'])")
SKY130_SIM_FILES = $(SKY130_CELL_MODELS) $(CHECKS)/sky130_sim/sram.v $(CHECKS)/sky130_sim/netlist.v $(BENCH_FILES)

# the kit's memory model prints every access, so it runs from a quiet copy
$(CHECKS)/sky130_sim/sram.v: $(SKY130_SRAM_MODEL)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(CHECKS)/sky130_sim/netlist.v: $(SKY130_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: sky130-bench
sky130-bench: $(CHECKS)/sky130_sim/sram.v $(CHECKS)/sky130_sim/netlist.v
	python3 scripts/bench_runs.py --binary none $(SKY130_RUN_ARGS) --period 8.695 --out $(CHECKS)/sky130_sim \
	  --command '$(call reference_sim_run,$(BENCH_TOP),{seed},$(GATE_SIM_SKY130_DEFINES) $(SKY130_SIM_FILES) {plusargs})'

# a run that the testbench does not know must fail
.PHONY: sky130-bench-bad
sky130-bench-bad: $(CHECKS)/sky130_sim/sram.v $(CHECKS)/sky130_sim/netlist.v
	@if python3 scripts/bench_runs.py --binary none --runs "no_such_test" --period 8.695 --out $(CHECKS)/sky130_sim_bad \
	  --command '$(call reference_sim_run,$(BENCH_TOP),{seed},$(GATE_SIM_SKY130_DEFINES) $(SKY130_SIM_FILES) {plusargs})' \
	  > $(CHECKS)/sky130_sim_bad.log; then cat $(CHECKS)/sky130_sim_bad.log; echo "the bench runner passed an unknown test"; exit 1; fi
	@cat $(CHECKS)/sky130_sim_bad.log
	@echo "the bench runner refused an unknown test as expected"

# registers of the two gate netlists, matched by name outside the wrappers
IHP_REGISTER_NETLIST ?= $(FLOW_BUILD)/1_synth.v
SKY130_STDCELL_LIB = $(SKY130_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
REGISTER_COMPARE_EXTRA ?=
REGISTER_COMPARE = python3 scripts/register_compare.py --ihp-liberty $(IHP_STDCELL_LIB) --sky130-liberty $(SKY130_STDCELL_LIB) \
  --explained doc/reference_build.rst

.PHONY: register-compare register-compare-bad
register-compare: $(IHP_REGISTER_NETLIST) $(SKY130_NETLIST) scripts/register_compare.py $(CHECK_SCRIPTS)
	$(REGISTER_COMPARE) --ihp $(IHP_REGISTER_NETLIST) --sky130 $(SKY130_NETLIST) --out $(CHECKS)/registers $(REGISTER_COMPARE_EXTRA)

# the sky130 netlist with one flop renamed
$(CHECKS)/registers_bad/synth.v: $(SKY130_NETLIST)
	@mkdir -p $(@D)
	sed '0,/\\u_regs\.u_snapshot\.pending\$$/s//\\u_regs.u_snapshot.pending_renamed$$/' $< > $@
	@grep -q 'pending_renamed' $@ || { echo "no flop was renamed in $@"; exit 1; }

register-compare-bad: $(IHP_REGISTER_NETLIST) $(CHECKS)/registers_bad/synth.v
	@if $(REGISTER_COMPARE) --ihp $(IHP_REGISTER_NETLIST) --sky130 $(CHECKS)/registers_bad/synth.v --out $(CHECKS)/registers_bad \
	  > $(CHECKS)/registers_bad/judge.log; then cat $(CHECKS)/registers_bad/judge.log; echo "the register comparison passed a renamed flop"; exit 1; fi
	@cat $(CHECKS)/registers_bad/judge.log
	@grep -q "u_regs.u_snapshot.pending .* is only in the IHP netlist" $(CHECKS)/registers_bad/judge.log || { echo "the comparison missed the IHP flop"; exit 1; }
	@grep -q "u_regs.u_snapshot.pending_renamed .* is only in the sky130 netlist" $(CHECKS)/registers_bad/judge.log || { echo "the comparison missed the sky130 flop"; exit 1; }
	@echo "the register comparison refused the renamed flop as expected"

# next states of the registers that sign-off run 4 left to random cycles, proved with every register cut
POINTS_NETLIST ?= $(FLOW_BUILD)/1_synth.v
POINTS ?= u_hsynth.u_lanes.head_index[8] u_hsynth.u_order.beats[6] u_hsynth.u_order.beats[7] \
  u_hsynth.u_order.beats[14] u_hsynth.u_order.beats[15] u_hsynth.u_order.beats[23]

# $(1) netlist, $(2) log
points_proof = POINTS_TOP=$(FLOW_TOP) POINTS_SOURCES="$(CHECK_SOURCES)" POINTS_CELL_LIB=$(IHP_STDCELL_LIB) \
  POINTS_MACRO_LIB=$(PLATFORM_DIR)/lib/$(IHP_MACRO)_slow_1p08V_125C.lib POINTS_NETLIST=$(1) POINTS="$(POINTS)" \
  $(call point_prover_run,scripts/equiv_points.tcl) > $(2) 2>&1

.PHONY: equiv-points equiv-points-bad
equiv-points: $(POINTS_NETLIST) scripts/equiv_points.tcl $(CHECK_SOURCES)
	@mkdir -p $(CHECKS)/points
	@start=$$(date +%s); $(call points_proof,$(POINTS_NETLIST),$(CHECKS)/points/proof.log); status=$$?; \
	echo "point proof of $(POINTS_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^(points:|SAT proof finished)' $(CHECKS)/points/proof.log; grep -oE 'ERROR: .*' $(CHECKS)/points/proof.log; \
	if [ $$status -ne 0 ]; then exit 1; fi
	@grep -q 'SAT proof finished - no model found: SUCCESS' $(CHECKS)/points/proof.log || { echo "the point proof gave no verdict"; exit 1; }

# the same netlist with the next state of beats[6] inverted
$(CHECKS)/points_bad/netlist.v: $(POINTS_NETLIST)
	@mkdir -p $(@D)
	d=$$(sed -n '/ \\u_hsynth\.u_order\.beats\[6\]\$$_DFF_P_ /,/);/s/^ *\.D(\(.*\)),$$/\1/p' $<); \
	if [ -z "$$d" ]; then echo "no flop u_hsynth.u_order.beats[6] in $<"; exit 1; fi; \
	sed -e '/ \\u_hsynth\.u_order\.beats\[6\]\$$_DFF_P_ /,/);/s/\.D([^)]*)/.D(points_bad_d)/' \
	  -e "s/^endmodule/  sg13g2_inv_1 points_bad_inverter (.A($$d), .Y(points_bad_d));\nendmodule/" $< > $@.new
	@grep -q 'points_bad_inverter' $@.new || { echo "no inverter was added to $@.new"; exit 1; }
	@mv $@.new $@

equiv-points-bad: $(CHECKS)/points_bad/netlist.v scripts/equiv_points.tcl $(CHECK_SOURCES)
	@if $(call points_proof,$<,$(CHECKS)/points_bad/proof.log); then \
	  grep -E '^SAT proof finished' $(CHECKS)/points_bad/proof.log; echo "the point proof passed a netlist with beats[6] inverted"; exit 1; fi
	@grep -q 'SAT proof finished - model found: FAIL' $(CHECKS)/points_bad/proof.log || { tail -n 20 $(CHECKS)/points_bad/proof.log; \
	  echo "the point proof stopped before its verdict"; exit 1; }
	@grep -E '^ *\\(gold|gate)_u_hsynth\.u_order\.beats\[6\]\.d ' $(CHECKS)/points_bad/proof.log || { echo "the point proof missed beats[6]"; exit 1; }
	@echo "the point proof refused the netlist with beats[6] inverted as expected"

# utilization after scan insertion against the starting figure, and on the newest layout
UTILIZATION_DATABASE ?= $(FLOW_BUILD)/3_scan_swap.odb
UTILIZATION_START ?= $(FLOW_BUILD)/3_scan_swap.def
UTILIZATION_LAYOUT ?= $(firstword $(wildcard $(FLOW_BUILD)/*route*.def) $(wildcard $(FLOW_BUILD)/*cts*.def) $(FLOW_BUILD)/7_detail_place.def)
UTILIZATION = python3 scripts/utilization.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --settings flow/settings.tcl

.PHONY: utilization utilization-bad
utilization: $(UTILIZATION_DATABASE) $(UTILIZATION_START) $(UTILIZATION_LAYOUT) scripts/utilization.py
	$(UTILIZATION) --def $(UTILIZATION_START) --label start --check
	$(UTILIZATION) --def $(UTILIZATION_LAYOUT) --label layout

# a starting figure of 40%, which the floorplan was not sized for
utilization-bad: $(UTILIZATION_DATABASE) $(UTILIZATION_START) scripts/utilization.py
	@mkdir -p $(CHECKS)
	@if $(UTILIZATION) --def $(UTILIZATION_START) --label start --check --target 0.40 > $(CHECKS)/utilization_bad.log; then \
	  cat $(CHECKS)/utilization_bad.log; echo "the utilization check passed a target of 40%"; exit 1; fi
	@cat $(CHECKS)/utilization_bad.log
	@echo "the utilization check refused a target of 40% as expected"

.PHONY: checks checks-bad
checks: scan-shift four-state line-latency clock-check utilization register-compare equiv-points sky130-bench
checks-bad: scan-shift-bad four-state-bad line-latency-bad clock-check-bad utilization-bad register-compare-bad equiv-points-bad \
  sky130-bench-bad cell-classes-bad

# cells of the signed layout by the class that added them
CELL_CLASSES_DEF ?= $(FLOW_BUILD)/11_eco.def
CELL_CLASSES = python3 scripts/cell_classes.py --macro $(IHP_MACRO) --clock-gate sg13g2_slgcp_1 --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: cell-classes cell-classes-bad macro-outputs

cell-classes: $(CELL_CLASSES_DEF) scripts/cell_classes.py
	@mkdir -p $(CHECKS)/cells
	$(CELL_CLASSES) --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --def $(CELL_CLASSES_DEF) | tee $(CHECKS)/cells/classes.txt

# without the macro's LEF the macros have no size, which must stop the count
cell-classes-bad: $(CELL_CLASSES_DEF) scripts/cell_classes.py
	@mkdir -p $(CHECKS)/cells
	@if $(CELL_CLASSES) --def $(CELL_CLASSES_DEF) > $(CHECKS)/cells/bad.txt 2>&1; then \
	  cat $(CHECKS)/cells/bad.txt; echo "the cell count passed a layout whose macro has no size"; exit 1; fi
	@grep -q "no LEF size for $(IHP_MACRO)" $(CHECKS)/cells/bad.txt || { cat $(CHECKS)/cells/bad.txt; echo "the cell count missed the macro"; exit 1; }
	@echo "the cell count refused the layout without the macro's LEF as expected"

# repeaters and read paths at the SRAM outputs, slow corner, on sign-off's parasitics
MACRO_LAYOUT ?= $(FLOW_BUILD)/11_eco.odb
MACRO_SPEF ?= build/signoff/neenah_idwt/parasitics/slow_1p08V_125C.spef

macro-outputs: $(MACRO_LAYOUT) $(MACRO_SPEF) scripts/macro_outputs.tcl
	@mkdir -p $(CHECKS)/macro
	MACRO_LIBS="$(CLOCK_LIBS_slow)" MACRO_LAYOUT=$(MACRO_LAYOUT) MACRO_SPEF=$(MACRO_SPEF) MACRO_SDC=constraints/func.sdc \
	MACRO_MASTER=$(IHP_MACRO) $(call timing_run,scripts/macro_outputs.tcl) > $(CHECKS)/macro/outputs.log 2>&1 \
	  || { tail -n 30 $(CHECKS)/macro/outputs.log; exit 1; }
	@grep -E "^(FIGURE|repeaters|ten worst|  )" $(CHECKS)/macro/outputs.log
