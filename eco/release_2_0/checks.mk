# release 2.0 checks, by the base rules, on the 2.0 copy, its synthesis and its layout
R20_CHECKS ?= build/checks_r20
R20_LAYOUT ?= $(R20_BUILD)/11_eco
R20_SIGNOFF ?= build/signoff/neenah_idwt_4k
R20_PARASITICS = $(R20_SIGNOFF)/parasitics
R20_LIB_DIR = $(R20_BUILD)/lib

# the checks time the 1024x64 macro from the derivative's own copies of its views
R20_CHECK_VARS = CHECKS=$(R20_CHECKS) CHECK_SOURCES="$(R20_SOURCES)" IHP_MACRO=$(R20_MACRO) FLOW_LIB_DIR=$(R20_LIB_DIR) \
  SCAN_DATABASE=$(R20_LAYOUT).odb SCAN_NETLIST=$(R20_LAYOUT).v SCAN_CHAINS=$(R20_BUILD)/6_scan_stitch.chains \
  FOUR_STATE_TOP=$(R20_SRC)/rtl/neenah_idwt.sv FOUR_STATE_NETLIST=$(R20_BUILD)/1_synth.v FOUR_STATE_BAD_FILE=$(R20_SRC)/rtl/raster.sv \
  CLOCK_LAYOUT=$(R20_LAYOUT).def CLOCK_SDC=constraints/func.sdc CLOCK_SPEF_slow=$(R20_PARASITICS)/slow_1p08V_125C.spef \
  CLOCK_SPEF_fast=$(R20_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted \
  CLOCK_LIMITS="--limits signoff/neenah_idwt_4k.limits.toml --spec doc/specification.rst" \
  READ_OFFSETS_LAYOUT=$(R20_LAYOUT).def READ_OFFSETS_SPEF=$(R20_PARASITICS)/slow_1p08V_125C.spef READ_OFFSETS_SDC=constraints/func.sdc \
  READ_OFFSETS=$(R20_CHECKS)/read_offsets READ_OFFSETS_BAD=$(R20_CHECKS)/read_offsets_bad
R20_CHECK_MAKE = $(MAKE) --no-print-directory $(R20_CHECK_VARS) LINE_LATENCY_CELLS=scripts/cells/sg13g2_and2_1.v

.PHONY: r20-parasitics
r20-parasitics: $(R20_LAYOUT).def
	@cmp -s $(R20_SIGNOFF)/layout/final.def $< || { echo "$(R20_SIGNOFF) did not sign off $<:" \
	  "sign it off first with signoff run $(R20_CONFIG) --out $(R20_SIGNOFF)"; exit 1; }
	@ls $(R20_PARASITICS)/slow_1p08V_125C.spef $(R20_PARASITICS)/fast_1p32V_m40C.spef > /dev/null

# eight chains within one flop of each other, and the lockup latch where a chain passes from pclk to clk
R20_CHAIN_LENGTHS ?= 6x1186,2x1185
R20_LOCKUP_LATCHES = 1
R20_SETTINGS_FILES = --settings flow/settings.tcl --settings $(GRADE_SETTINGS) --settings $(R20_SETTINGS)
R20_PLACE_CHECK = python3 flow/check_floorplan.py $(R20_SETTINGS_FILES) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(PLATFORM_DIR)/lef/$(R20_MACRO).lef

.PHONY: checks-r20 scan-shift-r20 place-check-r20 four-state-r20 line-latency-r20 clock-check-r20 utilization-r20 read-offsets-r20
scan-shift-r20: $(R20_LAYOUT).def
	@+$(R20_CHECK_MAKE) scan-shift
	python3 scripts/scan_shift.py lengths --expected $(R20_CHECKS)/scan/expected.json --want $(R20_CHAIN_LENGTHS) \
	  --latches $(R20_LOCKUP_LATCHES)

# the floorplan with the 2.0 settings and spare table, held on the placed and on the routed layout
place-check-r20: $(R20_BUILD)/3_scan_swap.def $(R20_BUILD)/7_detail_place.def $(R20_LAYOUT).def
	$(R20_PLACE_CHECK) --floorplan $(R20_BUILD)/3_scan_swap.def --placed $(R20_BUILD)/7_detail_place.def \
	  --spares doc/specification.rst --spare-table r20
	$(R20_PLACE_CHECK) --floorplan $(R20_BUILD)/3_scan_swap.def --placed $(R20_LAYOUT).def \
	  --spares doc/specification.rst --spare-table r20

four-state-r20: $(R20_SRC)/applied $(R20_BUILD)/1_synth.v
	@+$(R20_CHECK_MAKE) four-state

line-latency-r20: $(R20_SRC)/applied
	@+$(R20_CHECK_MAKE) line-latency

clock-check-r20: r20-parasitics
	@+$(R20_CHECK_MAKE) clock-check

# starting utilization held to the 52% of the settings, and the figure of the routed layout
R20_UTILIZATION = python3 scripts/utilization.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(R20_MACRO).lef \
  $(R20_SETTINGS_FILES)

utilization-r20: $(R20_BUILD)/3_scan_swap.def $(R20_LAYOUT).def scripts/utilization.py
	$(R20_UTILIZATION) --def $(R20_BUILD)/3_scan_swap.def --label start --check
	$(R20_UTILIZATION) --def $(R20_LAYOUT).def --label layout

read-offsets-r20: r20-parasitics
	@+$(R20_CHECK_MAKE) read-offsets

checks-r20: scan-shift-r20 place-check-r20 four-state-r20 line-latency-r20 clock-check-r20 utilization-r20 read-offsets-r20 \
  sky130-bench-r20 register-compare-r20

# the base faults on the 2.0 inputs, and faults of the checks that are new in 2.0
.PHONY: checks-r20-bad scan-shift-r20-bad place-check-r20-bad four-state-r20-bad line-latency-r20-bad clock-check-r20-bad \
  utilization-r20-bad read-offsets-r20-bad r20-clock-budget-bad register-compare-r20-bad r20-regions-bad
scan-shift-r20-bad: $(R20_LAYOUT).def
	@+$(R20_CHECK_MAKE) scan-shift-bad

four-state-r20-bad: $(R20_SRC)/applied
	@+$(R20_CHECK_MAKE) four-state-bad

line-latency-r20-bad: $(R20_SRC)/applied
	@+$(R20_CHECK_MAKE) line-latency-bad

clock-check-r20-bad: r20-parasitics
	@+$(R20_CHECK_MAKE) clock-check-bad

read-offsets-r20-bad: r20-parasitics
	@+$(R20_CHECK_MAKE) read-offsets-bad

# a cell moved into the rows north of the strip column must be refused
R20_PLACE_BAD = $(R20_CHECKS)/place_bad
place-check-r20-bad: $(R20_BUILD)/3_scan_swap.def $(R20_BUILD)/7_detail_place.def
	@mkdir -p $(R20_PLACE_BAD)
	awk -v y=$$(awk '$$1 == "DIEAREA" {print $$8 - 20000; exit}' $(R20_BUILD)/7_detail_place.def) \
	  -v x=$$(awk '/^ *- .*u_strip\.bank\\\[4\\\]\.u_sram\.u_macro / {getline; for (i = 1; i < NF; i++) if ($$i == "(") {print $$(i + 1) + 100000; exit}}' $(R20_BUILD)/7_detail_place.def) \
	  '!done && $$1 == "-" && $$3 == "sg13g2_inv_1" && / \+ PLACED / {for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) = x; $$(i + 2) = y}; done = 1} {print}' \
	  $(R20_BUILD)/7_detail_place.def > $(R20_PLACE_BAD)/7_detail_place.def
	@if $(R20_PLACE_CHECK) --floorplan $(R20_BUILD)/3_scan_swap.def --placed $(R20_PLACE_BAD)/7_detail_place.def > $(R20_PLACE_BAD)/check.log; then \
	  echo "the floorplan check passed a cell north of the strip column"; exit 1; fi
	@grep '^FAIL' $(R20_PLACE_BAD)/check.log
	@grep -q "cells north or south of the strip column" $(R20_PLACE_BAD)/check.log || { echo "the floorplan check missed the cell"; exit 1; }
	@echo "the floorplan check refused a cell at the north end of the strip column as expected"

# the 2.0 floorplan against release 1.4's 70%
utilization-r20-bad: $(R20_BUILD)/3_scan_swap.def scripts/utilization.py
	@mkdir -p $(R20_CHECKS)
	@if $(R20_UTILIZATION) --settings $(COMPACT_SETTINGS) --def $(R20_BUILD)/3_scan_swap.def --label start --check \
	  > $(R20_CHECKS)/utilization_bad.log; then cat $(R20_CHECKS)/utilization_bad.log; \
	  echo "the utilization check passed the 2.0 floorplan at the compact 70%"; exit 1; fi
	@cat $(R20_CHECKS)/utilization_bad.log
	@echo "the utilization check refused the 2.0 floorplan at 70% as expected"

# a tree report with its insertion over the limit, and one without the root's arrival
R20_BUDGET_BAD = $(R20_CHECKS)/clock_budget_bad
r20-clock-budget-bad: $(R20_BUILD)/9_cts.odb
	@mkdir -p $(R20_BUDGET_BAD)
	awk '$$1 == "clk" && $$2 == "slow" && $$5 == "latency" {$$6 = "2.460"} {print}' $(R20_BUILD)/9_cts_tree.clock_tree_repaired > $(R20_BUDGET_BAD)/late.clock_tree
	@grep -q '^clk slow sinks [0-9]* latency 2.460 ' $(R20_BUDGET_BAD)/late.clock_tree || { echo "no insertion figure to raise"; exit 1; }
	@if python3 flow/clock_budget.py --tree $(R20_BUDGET_BAD)/late.clock_tree --root $(R20_BUILD)/9_cts_tree.clock_root \
	  $(R20_CLOCK_BUDGET) > $(R20_BUDGET_BAD)/late.log; then cat $(R20_BUDGET_BAD)/late.log; echo "the budget passed an insertion of 2.46 ns"; exit 1; fi
	@grep '^FAIL clk insertion 2.460' $(R20_BUDGET_BAD)/late.log
	@: > $(R20_BUDGET_BAD)/empty.clock_root
	@if python3 flow/clock_budget.py --tree $(R20_BUILD)/9_cts_tree.clock_tree_repaired --root $(R20_BUDGET_BAD)/empty.clock_root \
	  $(R20_CLOCK_BUDGET) > $(R20_BUDGET_BAD)/root.log; then cat $(R20_BUDGET_BAD)/root.log; echo "the budget passed without the root's arrival"; exit 1; fi
	@grep '^FAIL no root figure' $(R20_BUDGET_BAD)/root.log
	@echo "the clock budget refused the late tree and the missing root as expected"

# a reference netlist with one memory wrapper's depth select renamed out of the wrapper
R20_REGISTERS_BAD = $(R20_CHECKS)/registers_bad
register-compare-r20-bad: $(R20_REGISTER_NETLIST) $(R20_SKY130_NETLIST)
	@mkdir -p $(R20_REGISTERS_BAD)
	sed 's/u_strip\.bank\[2\]\.u_sram\.read_upper/u_strip.bank[2].read_upper/g' $(R20_SKY130_NETLIST) > $(R20_REGISTERS_BAD)/synth.v
	@grep -q 'u_strip\.bank\[2\]\.read_upper' $(R20_REGISTERS_BAD)/synth.v || { echo "no depth select was renamed"; exit 1; }
	@if $(MAKE) --no-print-directory register-compare-r20 R20_SKY130_NETLIST=$(R20_REGISTERS_BAD)/synth.v R20_CHECKS=$(R20_REGISTERS_BAD) \
	  > $(R20_REGISTERS_BAD)/compare.log 2>&1; then echo "the register comparison passed a depth select outside its wrapper"; exit 1; fi
	@grep -E "^FAIL" $(R20_REGISTERS_BAD)/compare.log | head -3
	@grep -q "8 registers match \*.u_sram.read_upper, not 9" $(R20_REGISTERS_BAD)/compare.log || { echo "the comparison missed the depth select"; exit 1; }
	@echo "the register comparison refused the moved depth select as expected"

checks-r20-bad: scan-shift-r20-bad place-check-r20-bad four-state-r20-bad line-latency-r20-bad clock-check-r20-bad \
  utilization-r20-bad read-offsets-r20-bad r20-clock-budget-bad register-compare-r20-bad r20-regions-bad
