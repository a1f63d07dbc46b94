# 135 MHz grade checks, by the release 1.1 rules, on the grade's synthesis and layout
GRADE_CHECKS = build/checks_135
GRADE_LAYOUT ?= $(GRADE_BUILD)/11_eco
GRADE_SIGNOFF ?= build/signoff/neenah_idwt_135
GRADE_PARASITICS = $(GRADE_SIGNOFF)/parasitics
GRADE_CHECK_VARS = CHECKS=$(GRADE_CHECKS) CHECK_SOURCES="$(ECO_SOURCES)" \
  SCAN_DATABASE=$(GRADE_LAYOUT).odb SCAN_NETLIST=$(GRADE_LAYOUT).v SCAN_CHAINS=$(GRADE_BUILD)/6_scan_stitch.chains \
  FOUR_STATE_TOP=$(ECO_SRC)/rtl/neenah_idwt.sv FOUR_STATE_NETLIST=$(GRADE_BUILD)/1_synth.v FOUR_STATE_BAD_FILE=$(ECO_SRC)/rtl/raster.sv \
  CLOCK_LAYOUT=$(GRADE_LAYOUT).def CLOCK_SDC=$(GRADE_SDC_FUNC) CLOCK_SPEF_slow=$(GRADE_PARASITICS)/slow_1p08V_125C.spef \
  CLOCK_SPEF_fast=$(GRADE_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted \
  CLOCK_LIMITS="--limits signoff/neenah_idwt_135.limits.toml --spec doc/specification.rst" \
  IHP_REGISTER_NETLIST=$(GRADE_BUILD)/1_synth.v SKY130_NETLIST=$(ECO_SKY130_NETLIST) POINTS_NETLIST=$(GRADE_BUILD)/1_synth.v
GRADE_CHECK_MAKE = $(MAKE) --no-print-directory $(GRADE_CHECK_VARS)

.PHONY: grade-parasitics
grade-parasitics: $(GRADE_LAYOUT).def
	@cmp -s $(GRADE_SIGNOFF)/layout/final.def $< || { echo "$(GRADE_SIGNOFF) did not sign off $<:" \
	  "sign it off first with signoff run signoff/neenah_idwt_135.toml --out $(GRADE_SIGNOFF)"; exit 1; }
	@ls $(GRADE_PARASITICS)/slow_1p08V_125C.spef $(GRADE_PARASITICS)/fast_1p32V_m40C.spef > /dev/null

# scan shift, then the chain lengths of the grade's chain file and the one lockup latch
GRADE_CHAIN_LENGTHS = 5x1171,3x1170
GRADE_LOCKUP_LATCHES = 1

.PHONY: checks-135 scan-shift-135 four-state-135 line-latency-135 clock-check-135 utilization-135 register-compare-135 \
  equiv-points-135
scan-shift-135: $(GRADE_LAYOUT).def
	@$(GRADE_CHECK_MAKE) scan-shift
	python3 scripts/scan_shift.py lengths --expected $(GRADE_CHECKS)/scan/expected.json --want $(GRADE_CHAIN_LENGTHS) \
	  --latches $(GRADE_LOCKUP_LATCHES)

four-state-135: $(ECO_SRC)/applied $(GRADE_BUILD)/1_synth.v
	@$(GRADE_CHECK_MAKE) four-state

line-latency-135: $(ECO_SRC)/applied
	@$(GRADE_CHECK_MAKE) line-latency

clock-check-135: grade-parasitics
	@$(GRADE_CHECK_MAKE) clock-check

# the grade keeps the outline of release 1.1, which was sized for 52% before the grade's synthesis existed,
# so its figures are recorded and not held to that target
GRADE_UTILIZATION = python3 scripts/utilization.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --settings flow/settings.tcl

utilization-135: $(GRADE_BUILD)/3_scan_swap.def $(GRADE_LAYOUT).def scripts/utilization.py
	$(GRADE_UTILIZATION) --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --def $(GRADE_BUILD)/3_scan_swap.def --label start
	$(GRADE_UTILIZATION) --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --def $(GRADE_LAYOUT).def --label layout

# the registers of release 1.1's synthesis, none added and none removed, and each in the sky130 netlist of 1.1
GRADE_NEW_REGISTER_CHECK = python3 scripts/new_registers.py --liberty $(IHP_STDCELL_LIB) --new ""

register-compare-135: $(GRADE_BUILD)/1_synth.v scripts/new_registers.py
	@$(GRADE_CHECK_MAKE) register-compare
	$(GRADE_NEW_REGISTER_CHECK) --released $(ECO_BUILD)/1_synth.v --table $(GRADE_CHECKS)/registers/registers.tsv

equiv-points-135: $(ECO_SRC)/applied $(GRADE_BUILD)/1_synth.v
	@$(GRADE_CHECK_MAKE) equiv-points

# read offsets of the SRAMs at the slow corner on sign-off's parasitics, from the grade's layout unless
# READ_OFFSETS_LAYOUT, READ_OFFSETS_SPEF and READ_OFFSETS_SDC name another
READ_OFFSETS_LAYOUT ?= $(GRADE_LAYOUT).def
READ_OFFSETS_SPEF ?= $(GRADE_PARASITICS)/slow_1p08V_125C.spef
READ_OFFSETS_SDC ?= $(GRADE_SDC_FUNC)
READ_OFFSETS_SPARE ?= 0.05
READ_OFFSETS = $(GRADE_CHECKS)/read_offsets
READ_OFFSETS_JUDGE = python3 scripts/read_offsets.py --macros 9

# $(1) constraints, $(2) folder
define read_offsets_run
	@mkdir -p $(2)
	OFFSETS_LIBS="$(CLOCK_LIBS_slow)" OFFSETS_LEFS="$(CLOCK_LEFS)" OFFSETS_LAYOUT=$(READ_OFFSETS_LAYOUT) \
	OFFSETS_SPEF=$(READ_OFFSETS_SPEF) OFFSETS_SDC=$(1) OFFSETS_MACRO=$(IHP_MACRO) OFFSETS_CLOCK_PIN=A_CLK OFFSETS_READ_PIN=A_DOUT \
	OFFSETS_OUT=$(2)/paths.tsv $(call timing_run,scripts/read_offsets.tcl) > $(2)/timer.log 2>&1 \
	  || { tail -n 30 $(2)/timer.log; rm -f $(2)/paths.tsv; exit 1; }
endef

$(READ_OFFSETS)/paths.tsv: $(READ_OFFSETS_LAYOUT) $(READ_OFFSETS_SPEF) $(READ_OFFSETS_SDC) scripts/read_offsets.tcl
	@rm -f $@
	$(call read_offsets_run,$(READ_OFFSETS_SDC),$(@D))

.PHONY: read-offsets read-offsets-135
read-offsets: $(READ_OFFSETS)/paths.tsv scripts/read_offsets.py
	$(READ_OFFSETS_JUDGE) --spare $(READ_OFFSETS_SPARE) --paths $< --log $(READ_OFFSETS)/timer.log --out $(READ_OFFSETS)/offsets.tsv

read-offsets-135: grade-parasitics
	@$(MAKE) --no-print-directory read-offsets

checks-135: scan-shift-135 grade-place-check four-state-135 line-latency-135 clock-check-135 utilization-135 register-compare-135 \
  equiv-points-135 read-offsets-135

# the release faults on the grade's inputs, and a chain file one flop long that the length check must refuse
.PHONY: checks-135-bad scan-shift-135-bad four-state-135-bad line-latency-135-bad clock-check-135-bad utilization-135-bad \
  register-compare-135-bad equiv-points-135-bad read-offsets-bad read-offsets-135-bad
scan-shift-135-bad: $(GRADE_LAYOUT).def
	@$(GRADE_CHECK_MAKE) scan-shift-bad
	@if python3 scripts/scan_shift.py lengths --expected $(GRADE_CHECKS)/scan_bad/expected.json --want $(GRADE_CHAIN_LENGTHS) \
	  --latches $(GRADE_LOCKUP_LATCHES) > $(GRADE_CHECKS)/scan_bad/lengths.log; then \
	  cat $(GRADE_CHECKS)/scan_bad/lengths.log; echo "the chain length check passed a chain file with chain 3 one flop long"; exit 1; fi
	@cat $(GRADE_CHECKS)/scan_bad/lengths.log
	@grep -q "the chain file lists chains of 1172," $(GRADE_CHECKS)/scan_bad/lengths.log || { echo "the chain length check missed chain 3"; exit 1; }
	@echo "the chain length check refused the chain file as expected"

four-state-135-bad: $(ECO_SRC)/applied
	@$(GRADE_CHECK_MAKE) four-state-bad

line-latency-135-bad: $(ECO_SRC)/applied
	@$(GRADE_CHECK_MAKE) line-latency-bad

clock-check-135-bad: grade-parasitics
	@$(GRADE_CHECK_MAKE) clock-check-bad

# without the macro's LEF the nine SRAMs have no area, which must stop the figure
utilization-135-bad: $(GRADE_LAYOUT).def scripts/utilization.py
	@mkdir -p $(GRADE_CHECKS)
	@if $(GRADE_UTILIZATION) --def $(GRADE_LAYOUT).def --label layout > $(GRADE_CHECKS)/utilization_bad.log; then \
	  cat $(GRADE_CHECKS)/utilization_bad.log; echo "the utilization figure passed a layout whose macro has no size"; exit 1; fi
	@cat $(GRADE_CHECKS)/utilization_bad.log
	@grep -q "no LEF size for $(IHP_MACRO)" $(GRADE_CHECKS)/utilization_bad.log || { echo "the utilization figure missed the macro"; exit 1; }
	@echo "the utilization figure refused the layout without the macro's LEF as expected"

# against release 1.0's synthesis the five registers of release 1.1 are new, which the count must refuse
register-compare-135-bad: $(GRADE_BUILD)/1_synth.v scripts/new_registers.py
	@$(GRADE_CHECK_MAKE) register-compare-bad
	@mkdir -p $(GRADE_CHECKS)/registers_new_bad
	$(REGISTER_COMPARE) --ihp $(GRADE_BUILD)/1_synth.v --sky130 $(ECO_SKY130_NETLIST) --out $(GRADE_CHECKS)/registers_new_bad \
	  > $(GRADE_CHECKS)/registers_new_bad/compare.log || { cat $(GRADE_CHECKS)/registers_new_bad/compare.log; exit 1; }
	@if $(GRADE_NEW_REGISTER_CHECK) --released $(FLOW_BUILD)/1_synth.v --table $(GRADE_CHECKS)/registers_new_bad/registers.tsv \
	  > $(GRADE_CHECKS)/registers_new_bad/new.log; then \
	  cat $(GRADE_CHECKS)/registers_new_bad/new.log; echo "the count of new registers passed the registers of release 1.1"; exit 1; fi
	@grep "^FAIL" $(GRADE_CHECKS)/registers_new_bad/new.log
	@grep -q "u_raster.frame_start is added but not listed as new" $(GRADE_CHECKS)/registers_new_bad/new.log \
	  || { echo "the count of new registers missed frame_start"; exit 1; }
	@echo "the count of new registers refused the registers of release 1.1 against release 1.0 as expected"

equiv-points-135-bad: $(ECO_SRC)/applied $(GRADE_BUILD)/1_synth.v
	@$(GRADE_CHECK_MAKE) equiv-points-bad

# clk at 7.0 ns and the read pins of one macro cut from timing, in a copy of the constraints
READ_OFFSETS_BAD = $(GRADE_CHECKS)/read_offsets_bad
READ_OFFSETS_BAD_MACRO = u_strip.bank[0].u_sram.u_macro
READ_OFFSETS_BAD_SPARE = 1.0

$(READ_OFFSETS_BAD)/func.sdc: $(READ_OFFSETS_SDC)
	@mkdir -p $(@D)
	sed 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period 7.0 /' $< > $@.new
	@grep -q '^create_clock -name clk -period 7.0 ' $@.new || { echo "no clk period to change in $<"; exit 1; }
	echo 'set_false_path -through [get_pins {$(READ_OFFSETS_BAD_MACRO)/A_DOUT*}]' >> $@.new
	@mv $@.new $@

read-offsets-bad: $(READ_OFFSETS_BAD)/func.sdc $(READ_OFFSETS)/paths.tsv scripts/read_offsets.tcl scripts/read_offsets.py
	$(call read_offsets_run,$<,$(READ_OFFSETS_BAD))
	@if $(READ_OFFSETS_JUDGE) --spare $(READ_OFFSETS_SPARE) --paths $(READ_OFFSETS_BAD)/paths.tsv --log $(READ_OFFSETS_BAD)/timer.log \
	  --out $(READ_OFFSETS_BAD)/offsets.tsv > $(READ_OFFSETS_BAD)/judge.log; then \
	  cat $(READ_OFFSETS_BAD)/judge.log; echo "the read offset check passed clk at 7.0 ns and a macro without read paths"; exit 1; fi
	@grep -E "^(clk period|FAIL)" $(READ_OFFSETS_BAD)/judge.log
	@grep -q "^clk period 7.000 ns" $(READ_OFFSETS_BAD)/judge.log || { echo "the read offset check did not time clk at 7.0 ns"; exit 1; }
	@grep -qF "no read path from $(READ_OFFSETS_BAD_MACRO) into a capture flop" $(READ_OFFSETS_BAD)/judge.log \
	  || { echo "the read offset check missed $(READ_OFFSETS_BAD_MACRO)"; exit 1; }
	@grep -q "margin -[0-9.]* ns is negative" $(READ_OFFSETS_BAD)/judge.log || { echo "the read offset check missed the negative margins"; exit 1; }
	@echo "the read offset check refused clk at 7.0 ns and the cut read paths as expected"
	@if $(READ_OFFSETS_JUDGE) --spare $(READ_OFFSETS_BAD_SPARE) --paths $(READ_OFFSETS)/paths.tsv --log $(READ_OFFSETS)/timer.log \
	  --out $(READ_OFFSETS_BAD)/offsets_spare.tsv > $(READ_OFFSETS_BAD)/judge_spare.log; then \
	  cat $(READ_OFFSETS_BAD)/judge_spare.log; echo "the read offset check passed a spare of $(READ_OFFSETS_BAD_SPARE) ns"; exit 1; fi
	@grep "^FAIL" $(READ_OFFSETS_BAD)/judge_spare.log
	@grep -q "margin -[0-9.]* ns is negative" $(READ_OFFSETS_BAD)/judge_spare.log || { echo "the read offset check missed the spare"; exit 1; }
	@echo "the read offset check refused a spare of $(READ_OFFSETS_BAD_SPARE) ns as expected"

read-offsets-135-bad: grade-parasitics
	@$(MAKE) --no-print-directory read-offsets-bad

checks-135-bad: scan-shift-135-bad four-state-135-bad line-latency-135-bad clock-check-135-bad utilization-135-bad \
  register-compare-135-bad equiv-points-135-bad read-offsets-135-bad
