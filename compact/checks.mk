# release 1.4 checks, by the grade's rules, on the 1.3 copy and its synthesis and on the compact layout
COMPACT_CHECKS ?= build/checks_compact
COMPACT_LAYOUT ?= $(COMPACT_BUILD)/11_eco
COMPACT_SIGNOFF ?= build/signoff/neenah_idwt_135_compact
COMPACT_PARASITICS = $(COMPACT_SIGNOFF)/parasitics

# release 1.3's routed netlist is named by absolute path, so that no rule of the compact layout remakes it
COMPACT_RELEASED = $(abspath $(R13_BUILD))/13_metal.v

COMPACT_CHECK_VARS = CHECKS=$(COMPACT_CHECKS) CHECK_SOURCES="$(R13_SOURCES)" \
  SCAN_DATABASE=$(COMPACT_LAYOUT).odb SCAN_NETLIST=$(COMPACT_LAYOUT).v SCAN_CHAINS=$(COMPACT_BUILD)/6_scan_stitch.chains \
  FOUR_STATE_TOP=$(R13_SRC)/rtl/neenah_idwt.sv FOUR_STATE_NETLIST=$(R13_BUILD)/1_synth.v FOUR_STATE_BAD_FILE=$(R13_SRC)/rtl/raster.sv \
  CLOCK_LAYOUT=$(COMPACT_LAYOUT).def CLOCK_SDC=$(GRADE_SDC_FUNC) CLOCK_SPEF_slow=$(COMPACT_PARASITICS)/slow_1p08V_125C.spef \
  CLOCK_SPEF_fast=$(COMPACT_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted \
  CLOCK_LIMITS="--limits signoff/neenah_idwt_135_compact.limits.toml --spec doc/specification.rst" \
  READ_OFFSETS_LAYOUT=$(COMPACT_LAYOUT).def READ_OFFSETS_SPEF=$(COMPACT_PARASITICS)/slow_1p08V_125C.spef \
  READ_OFFSETS=$(COMPACT_CHECKS)/read_offsets READ_OFFSETS_BAD=$(COMPACT_CHECKS)/read_offsets_bad
COMPACT_CHECK_MAKE = $(MAKE) --no-print-directory $(COMPACT_CHECK_VARS)

.PHONY: compact-parasitics
compact-parasitics: $(COMPACT_LAYOUT).def
	@cmp -s $(COMPACT_SIGNOFF)/layout/final.def $< || { echo "$(COMPACT_SIGNOFF) did not sign off $<:" \
	  "sign it off first with signoff run $(COMPACT_CONFIG) --out $(COMPACT_SIGNOFF)"; exit 1; }
	@ls $(COMPACT_PARASITICS)/slow_1p08V_125C.spef $(COMPACT_PARASITICS)/fast_1p32V_m40C.spef > /dev/null

# scan shift through the compact layout's own chains, then their lengths and the one lockup latch
.PHONY: checks-compact scan-shift-compact four-state-compact line-latency-compact clock-check-compact utilization-compact \
  registers-compact read-offsets-compact
scan-shift-compact: $(COMPACT_LAYOUT).def
	@+$(COMPACT_CHECK_MAKE) scan-shift
	python3 scripts/scan_shift.py lengths --expected $(COMPACT_CHECKS)/scan/expected.json --want $(GRADE_CHAIN_LENGTHS) \
	  --latches $(GRADE_LOCKUP_LATCHES)

four-state-compact: $(R13_SRC)/applied $(R13_BUILD)/1_synth.v
	@+$(COMPACT_CHECK_MAKE) four-state

line-latency-compact: $(R13_SRC)/applied
	@+$(COMPACT_CHECK_MAKE) line-latency

clock-check-compact: compact-parasitics
	@+$(COMPACT_CHECK_MAKE) clock-check

# starting utilization held to the 70% of the compact settings, and the figure of the routed layout
COMPACT_UTILIZATION = python3 scripts/utilization.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef \
  $(COMPACT_SETTINGS_FILES)

utilization-compact: $(COMPACT_BUILD)/3_scan_swap.def $(COMPACT_LAYOUT).def scripts/utilization.py
	$(COMPACT_UTILIZATION) --def $(COMPACT_BUILD)/3_scan_swap.def --label start --check
	$(COMPACT_UTILIZATION) --def $(COMPACT_LAYOUT).def --label layout

# every register of release 1.3's routed netlist in the compact one, with the same reset, scan, enable and edge
COMPACT_SAME_REGISTERS = python3 scripts/same_registers.py --liberty $(IHP_STDCELL_LIB)

registers-compact: $(COMPACT_LAYOUT).def $(COMPACT_RELEASED) scripts/same_registers.py
	$(COMPACT_SAME_REGISTERS) --netlist $(COMPACT_LAYOUT).v --released $(COMPACT_RELEASED)

read-offsets-compact: compact-parasitics
	@+$(COMPACT_CHECK_MAKE) read-offsets

checks-compact: scan-shift-compact compact-place-check four-state-compact line-latency-compact clock-check-compact \
  utilization-compact registers-compact read-offsets-compact

# the grade's faults on the compact inputs
.PHONY: checks-compact-bad scan-shift-compact-bad four-state-compact-bad line-latency-compact-bad clock-check-compact-bad \
  utilization-compact-bad registers-compact-bad read-offsets-compact-bad
scan-shift-compact-bad: $(COMPACT_LAYOUT).def
	@+$(COMPACT_CHECK_MAKE) scan-shift-bad
	@if python3 scripts/scan_shift.py lengths --expected $(COMPACT_CHECKS)/scan_bad/expected.json --want $(GRADE_CHAIN_LENGTHS) \
	  --latches $(GRADE_LOCKUP_LATCHES) > $(COMPACT_CHECKS)/scan_bad/lengths.log; then \
	  cat $(COMPACT_CHECKS)/scan_bad/lengths.log; echo "the chain length check passed a chain file with chain 3 one flop long"; exit 1; fi
	@cat $(COMPACT_CHECKS)/scan_bad/lengths.log
	@grep -q "the chain file lists chains of 1172," $(COMPACT_CHECKS)/scan_bad/lengths.log || { echo "the chain length check missed chain 3"; exit 1; }
	@echo "the chain length check refused the chain file as expected"

four-state-compact-bad: $(R13_SRC)/applied
	@+$(COMPACT_CHECK_MAKE) four-state-bad

line-latency-compact-bad: $(R13_SRC)/applied
	@+$(COMPACT_CHECK_MAKE) line-latency-bad

clock-check-compact-bad: compact-parasitics
	@+$(COMPACT_CHECK_MAKE) clock-check-bad

# the compact floorplan against the grade's 52%, and the layout without the macro's size
utilization-compact-bad: $(COMPACT_BUILD)/3_scan_swap.def $(COMPACT_LAYOUT).def scripts/utilization.py
	@mkdir -p $(COMPACT_CHECKS)
	@if python3 scripts/utilization.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef \
	  --settings flow/settings.tcl --settings $(GRADE_SETTINGS) --def $(COMPACT_BUILD)/3_scan_swap.def --label start --check \
	  > $(COMPACT_CHECKS)/utilization_grade_bad.log; then \
	  cat $(COMPACT_CHECKS)/utilization_grade_bad.log; echo "the utilization check passed the compact floorplan at the grade's 52%"; exit 1; fi
	@cat $(COMPACT_CHECKS)/utilization_grade_bad.log
	@if python3 scripts/utilization.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(COMPACT_SETTINGS_FILES) \
	  --def $(COMPACT_LAYOUT).def --label layout > $(COMPACT_CHECKS)/utilization_bad.log; then \
	  cat $(COMPACT_CHECKS)/utilization_bad.log; echo "the utilization figure passed a layout whose macro has no size"; exit 1; fi
	@cat $(COMPACT_CHECKS)/utilization_bad.log
	@grep -q "no LEF size for $(IHP_MACRO)" $(COMPACT_CHECKS)/utilization_bad.log || { echo "the utilization figure missed the macro"; exit 1; }
	@echo "the utilization check refused the grade's target and the layout without the macro's LEF as expected"

# against release 1.0's routed netlist the five registers of release 1.1 are new
COMPACT_WRONG_RELEASE ?= $(abspath $(FLOW_BUILD))/11_eco.v

registers-compact-bad: $(COMPACT_LAYOUT).def $(COMPACT_WRONG_RELEASE) scripts/same_registers.py
	@mkdir -p $(COMPACT_CHECKS)
	@if $(COMPACT_SAME_REGISTERS) --netlist $(COMPACT_LAYOUT).v --released $(COMPACT_WRONG_RELEASE) > $(COMPACT_CHECKS)/registers_bad.log; then \
	  cat $(COMPACT_CHECKS)/registers_bad.log; echo "the register check passed the compact layout against release 1.0"; exit 1; fi
	@grep -E "^(registers:|FAIL)" $(COMPACT_CHECKS)/registers_bad.log
	@grep -q "u_raster.frame_start is in the new layout only" $(COMPACT_CHECKS)/registers_bad.log \
	  || { echo "the register check missed frame_start"; exit 1; }
	@echo "the register check refused the compact layout against release 1.0 as expected"

read-offsets-compact-bad: compact-parasitics
	@+$(COMPACT_CHECK_MAKE) read-offsets-bad

checks-compact-bad: scan-shift-compact-bad compact-place-check-bad four-state-compact-bad line-latency-compact-bad \
  clock-check-compact-bad utilization-compact-bad registers-compact-bad read-offsets-compact-bad
