# release 2.1 checks, by the base rules, on the 2.1 copy, its synthesis and its layout
R21_CHECKS ?= build/checks_r21
R21_LAYOUT ?= $(R21_BUILD)/11_eco
R21_PARASITICS = $(R21_SIGNOFF)/parasitics
R21_LIB_DIR = $(R21_BUILD)/lib
R21_MACRO = $(R20_MACRO)

# the checks time the 1024x64 macro from the derivative's own copies of its views
R21_CHECK_VARS = CHECKS=$(R21_CHECKS) CHECK_SOURCES="$(R21_SOURCES)" IHP_MACRO=$(R21_MACRO) FLOW_LIB_DIR=$(R21_LIB_DIR) \
  SCAN_DATABASE=$(R21_LAYOUT).odb SCAN_NETLIST=$(R21_LAYOUT).v SCAN_CHAINS=$(R21_BUILD)/6_scan_stitch.chains \
  FOUR_STATE_TOP=$(R21_SRC)/rtl/neenah_idwt.sv FOUR_STATE_NETLIST=$(R21_BUILD)/1_synth.v FOUR_STATE_BAD_FILE=$(R21_SRC)/rtl/raster.sv \
  CLOCK_LAYOUT=$(R21_LAYOUT).def CLOCK_SDC=constraints/func_4k_135.sdc CLOCK_SPEF_slow=$(R21_PARASITICS)/slow_1p08V_125C.spef \
  CLOCK_SPEF_fast=$(R21_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted \
  CLOCK_LIMITS="--limits signoff/neenah_idwt_4k_135.limits.toml --spec doc/specification.rst" \
  READ_OFFSETS_LAYOUT=$(R21_LAYOUT).def READ_OFFSETS_SPEF=$(R21_PARASITICS)/slow_1p08V_125C.spef READ_OFFSETS_SDC=constraints/func_4k_135.sdc \
  READ_OFFSETS=$(R21_CHECKS)/read_offsets READ_OFFSETS_BAD=$(R21_CHECKS)/read_offsets_bad
R21_CHECK_MAKE = $(MAKE) --no-print-directory $(R21_CHECK_VARS) LINE_LATENCY_CELLS=scripts/cells/sg13g2_and2_1.v

.PHONY: r21-parasitics
r21-parasitics: $(R21_LAYOUT).def
	@cmp -s $(R21_SIGNOFF)/layout/final.def $< || { echo "$(R21_SIGNOFF) did not sign off $<:" \
	  "sign it off first with signoff run $(R21_CONFIG) --out $(R21_SIGNOFF)"; exit 1; }
	@ls $(R21_PARASITICS)/slow_1p08V_125C.spef $(R21_PARASITICS)/fast_1p32V_m40C.spef > /dev/null

# eight chains within one flop of each other, and the lockup latch where a chain passes from pclk to clk
R21_CHAIN_LENGTHS ?= 6x1245,2x1244
R21_LOCKUP_LATCHES = 1
R21_SETTINGS_FILES = --settings flow/settings.tcl --settings $(GRADE_SETTINGS) --settings $(R20_SETTINGS) --settings $(R21_SETTINGS)
R21_PLACE_CHECK = python3 flow/check_floorplan.py $(R21_SETTINGS_FILES) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(PLATFORM_DIR)/lef/$(R21_MACRO).lef

.PHONY: checks-r21 scan-shift-r21 place-check-r21 four-state-r21 line-latency-r21 clock-check-r21 utilization-r21 read-offsets-r21
scan-shift-r21: $(R21_LAYOUT).def
	@+$(R21_CHECK_MAKE) scan-shift
	python3 scripts/scan_shift.py lengths --expected $(R21_CHECKS)/scan/expected.json --want $(R21_CHAIN_LENGTHS) \
	  --latches $(R21_LOCKUP_LATCHES)

# the floorplan with the 2.0 settings and spare table, held on the placed and on the routed layout
place-check-r21: $(R21_BUILD)/3_scan_swap.def $(R21_BUILD)/7_detail_place.def $(R21_LAYOUT).def
	$(R21_PLACE_CHECK) --floorplan $(R21_BUILD)/3_scan_swap.def --placed $(R21_BUILD)/7_detail_place.def \
	  --spares doc/specification.rst --spare-table r21
	$(R21_PLACE_CHECK) --floorplan $(R21_BUILD)/3_scan_swap.def --placed $(R21_LAYOUT).def \
	  --spares doc/specification.rst --spare-table r21

four-state-r21: $(R21_SRC)/applied $(R21_BUILD)/1_synth.v
	@+$(R21_CHECK_MAKE) four-state

line-latency-r21: $(R21_SRC)/applied
	@+$(R21_CHECK_MAKE) line-latency

clock-check-r21: r21-parasitics
	@+$(R21_CHECK_MAKE) clock-check

# starting utilization held to the 52% of the settings, and the figure of the routed layout
R21_UTILIZATION = python3 scripts/utilization.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(R21_MACRO).lef \
  $(R21_SETTINGS_FILES)

utilization-r21: $(R21_BUILD)/3_scan_swap.def $(R21_LAYOUT).def scripts/utilization.py
	$(R21_UTILIZATION) --def $(R21_BUILD)/3_scan_swap.def --label start --check
	$(R21_UTILIZATION) --def $(R21_LAYOUT).def --label layout

# the read rule restated for the two-cycle read: every macro's worst read is timed over two periods and ends at
# the capture registers of its own wrapper, with its slack listed; the wrapper assertions are seen firing on faulty
# copies by wrapper-faults-r21
R21_READ_JUDGE = python3 scripts/read_offsets.py --macros 9 --cycles 2 --clock-period 7.407 --capture 'captured*'
read-offsets-r21: r21-parasitics wrapper-faults-r21
	@+$(R21_CHECK_MAKE) read-offsets READ_OFFSETS_JUDGE="$(R21_READ_JUDGE)"

checks-r21: scan-shift-r21 place-check-r21 four-state-r21 line-latency-r21 clock-check-r21 utilization-r21 read-offsets-r21 \
  sky130-bench-r21 register-compare-r21 width-sweep-r21 wrapper-faults-r21 r21-floorplan-check

# the base faults on the 2.1 inputs, and faults of the checks that are new in 2.1
.PHONY: checks-r21-bad scan-shift-r21-bad place-check-r21-bad four-state-r21-bad line-latency-r21-bad clock-check-r21-bad \
  utilization-r21-bad read-offsets-r21-bad r21-clock-budget-bad register-compare-r21-bad r21-regions-bad
scan-shift-r21-bad: $(R21_LAYOUT).def
	@+$(R21_CHECK_MAKE) scan-shift-bad

four-state-r21-bad: $(R21_SRC)/applied
	@+$(R21_CHECK_MAKE) four-state-bad

line-latency-r21-bad: $(R21_SRC)/applied
	@+$(R21_CHECK_MAKE) line-latency-bad

clock-check-r21-bad: r21-parasitics
	@+$(R21_CHECK_MAKE) clock-check-bad

# the constraints with the exception of one macro taken out must be refused
R21_READ_BAD = $(R21_CHECKS)/read_offsets_bad
read-offsets-r21-bad: r21-parasitics read-offsets-r21
	@mkdir -p $(R21_READ_BAD)
	grep -vF 'u_vlift.u_linemem.bank\[2\].u_sram.u_macro/A_CLK' constraints/func_4k_135.sdc > $(R21_READ_BAD)/func.sdc
	@[ $$(($$(wc -l < constraints/func_4k_135.sdc) - $$(wc -l < $(R21_READ_BAD)/func.sdc))) -eq 2 ] || { echo "no exception of one macro to take out"; exit 1; }
	@+$(R21_CHECK_MAKE) READ_OFFSETS_SDC=$(R21_READ_BAD)/func.sdc READ_OFFSETS=$(R21_READ_BAD) READ_OFFSETS_JUDGE="$(R21_READ_JUDGE)" \
	  read-offsets > $(R21_READ_BAD)/judge.log 2>&1 && { cat $(R21_READ_BAD)/judge.log; echo "the read check passed a one-cycle read"; exit 1; } || true
	@grep "^FAIL" $(R21_READ_BAD)/judge.log
	@grep -q "^FAIL read offsets: u_vlift.u_linemem.bank\[2\].u_sram.u_macro: read timed over 7.407 ns, not 2 periods" $(R21_READ_BAD)/judge.log \
	  || { echo "the read check missed the one-cycle read"; exit 1; }
	@echo "the read check refused the read of one macro timed over one period as expected"

# a cell moved into the rows north of the strip column must be refused
R21_PLACE_BAD = $(R21_CHECKS)/place_bad
place-check-r21-bad: $(R21_BUILD)/3_scan_swap.def $(R21_BUILD)/7_detail_place.def
	@mkdir -p $(R21_PLACE_BAD)
	awk -v y=$$(awk '$$1 == "DIEAREA" {print $$8 - 20000; exit}' $(R21_BUILD)/7_detail_place.def) \
	  -v x=$$(awk '/^ *- .*u_strip\.bank\\\[4\\\]\.u_sram\.u_macro / {getline; for (i = 1; i < NF; i++) if ($$i == "(") {print $$(i + 1) + 100000; exit}}' $(R21_BUILD)/7_detail_place.def) \
	  '!done && $$1 == "-" && $$3 == "sg13g2_inv_1" && / \+ PLACED / {for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) = x; $$(i + 2) = y}; done = 1} {print}' \
	  $(R21_BUILD)/7_detail_place.def > $(R21_PLACE_BAD)/7_detail_place.def
	@if $(R21_PLACE_CHECK) --floorplan $(R21_BUILD)/3_scan_swap.def --placed $(R21_PLACE_BAD)/7_detail_place.def > $(R21_PLACE_BAD)/check.log; then \
	  echo "the floorplan check passed a cell north of the strip column"; exit 1; fi
	@grep '^FAIL' $(R21_PLACE_BAD)/check.log
	@grep -q "cells north or south of the strip column" $(R21_PLACE_BAD)/check.log || { echo "the floorplan check missed the cell"; exit 1; }
	@echo "the floorplan check refused a cell at the north end of the strip column as expected"
	awk -v y=$$(awk '/^ *- .*u_strip\.bank\\\[0\\\]\.u_sram\.u_macro / {for (i = 1; i < NF; i++) if ($$i == "(") {print $$(i + 2) - 83160 - 3780; exit}}' $(R21_BUILD)/7_detail_place.def) \
	  -v x=$$(awk '/^ *- .*u_strip\.bank\\\[0\\\]\.u_sram\.u_macro / {for (i = 1; i < NF; i++) if ($$i == "(") {print $$(i + 1) + 100000; exit}}' $(R21_BUILD)/7_detail_place.def) \
	  '!done && $$1 == "-" && $$3 == "sg13g2_inv_1" && / \+ PLACED / {for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) = x; $$(i + 2) = y}; done = 1} {print}' \
	  $(R21_BUILD)/7_detail_place.def > $(R21_PLACE_BAD)/7_detail_place_south.def
	@if $(R21_PLACE_CHECK) --floorplan $(R21_BUILD)/3_scan_swap.def --placed $(R21_PLACE_BAD)/7_detail_place_south.def > $(R21_PLACE_BAD)/check_south.log; then \
	  echo "the floorplan check passed a cell in the row under the strip column's south channel"; exit 1; fi
	@grep '^FAIL' $(R21_PLACE_BAD)/check_south.log
	@grep -q "cells north or south of the strip column" $(R21_PLACE_BAD)/check_south.log || { echo "the floorplan check missed the cell"; exit 1; }
	@echo "the floorplan check refused a cell in the row under the strip column's south channel as expected"

# the 2.1 floorplan against release 1.4's 70%
utilization-r21-bad: $(R21_BUILD)/3_scan_swap.def scripts/utilization.py
	@mkdir -p $(R21_CHECKS)
	@if $(R21_UTILIZATION) --settings $(COMPACT_SETTINGS) --def $(R21_BUILD)/3_scan_swap.def --label start --check \
	  > $(R21_CHECKS)/utilization_bad.log; then cat $(R21_CHECKS)/utilization_bad.log; \
	  echo "the utilization check passed the 2.1 floorplan at the compact 70%"; exit 1; fi
	@cat $(R21_CHECKS)/utilization_bad.log
	@echo "the utilization check refused the 2.1 floorplan at 70% as expected"

# a tree report with its insertion over the limit, and one without the root's arrival
R21_BUDGET_BAD = $(R21_CHECKS)/clock_budget_bad
r21-clock-budget-bad: $(R21_BUILD)/9_cts.odb
	@mkdir -p $(R21_BUDGET_BAD)
	awk '$$1 == "clk" && $$2 == "slow" && $$5 == "latency" {$$6 = "2.460"} {print}' $(R21_BUILD)/9_cts_tree.clock_tree_repaired > $(R21_BUDGET_BAD)/late.clock_tree
	@grep -q '^clk slow sinks [0-9]* latency 2.460 ' $(R21_BUDGET_BAD)/late.clock_tree || { echo "no insertion figure to raise"; exit 1; }
	@if python3 flow/clock_budget.py --tree $(R21_BUDGET_BAD)/late.clock_tree --root $(R21_BUILD)/9_cts_tree.clock_root \
	  $(R21_CLOCK_BUDGET) > $(R21_BUDGET_BAD)/late.log; then cat $(R21_BUDGET_BAD)/late.log; echo "the budget passed an insertion of 2.46 ns"; exit 1; fi
	@grep '^FAIL clk insertion 2.460' $(R21_BUDGET_BAD)/late.log
	@: > $(R21_BUDGET_BAD)/empty.clock_root
	@if python3 flow/clock_budget.py --tree $(R21_BUILD)/9_cts_tree.clock_tree_repaired --root $(R21_BUDGET_BAD)/empty.clock_root \
	  $(R21_CLOCK_BUDGET) > $(R21_BUDGET_BAD)/root.log; then cat $(R21_BUDGET_BAD)/root.log; echo "the budget passed without the root's arrival"; exit 1; fi
	@grep '^FAIL no root figure' $(R21_BUDGET_BAD)/root.log
	@echo "the clock budget refused the late tree and the missing root as expected"

# a reference netlist with one memory wrapper's depth select renamed out of the wrapper
R21_REGISTERS_BAD = $(R21_CHECKS)/registers_bad
register-compare-r21-bad: $(R21_REGISTER_NETLIST) $(R21_SKY130_NETLIST)
	@mkdir -p $(R21_REGISTERS_BAD)
	sed 's/u_strip\.bank\[2\]\.u_sram\.read_upper/u_strip.bank[2].read_upper/g' $(R21_SKY130_NETLIST) > $(R21_REGISTERS_BAD)/synth.v
	@grep -q 'u_strip\.bank\[2\]\.read_upper' $(R21_REGISTERS_BAD)/synth.v || { echo "no depth select was renamed"; exit 1; }
	@if $(MAKE) --no-print-directory register-compare-r21 R21_SKY130_NETLIST=$(R21_REGISTERS_BAD)/synth.v R21_CHECKS=$(R21_REGISTERS_BAD) \
	  > $(R21_REGISTERS_BAD)/compare.log 2>&1; then echo "the register comparison passed a depth select outside its wrapper"; exit 1; fi
	@grep -E "^FAIL" $(R21_REGISTERS_BAD)/compare.log | head -3
	@grep -q "8 registers match \*.u_sram.read_upper, not 9" $(R21_REGISTERS_BAD)/compare.log || { echo "the comparison missed the depth select"; exit 1; }
	@echo "the register comparison refused the moved depth select as expected"

checks-r21-bad: scan-shift-r21-bad place-check-r21-bad four-state-r21-bad line-latency-r21-bad clock-check-r21-bad \
  utilization-r21-bad read-offsets-r21-bad r21-clock-budget-bad register-compare-r21-bad r21-regions-bad width-sweep-r21-bad \
  power-window-bad

# the line start cycle by cycle on the 2.1 and 2.0 copies, for the latency table of the specification
R21_LATENCY_TABLE = $(R21_CHECKS)/latency_table
.PHONY: latency-table-r21
latency-table-r21: $(R21_SRC)/applied $(R20_SRC)/applied scripts/latency_probe.sv scripts/line_latency_tb.sv
	@mkdir -p $(R21_LATENCY_TABLE)
	$(call four_state_run,line_latency_tb,1,$(R21_SRAM_MODELS) $(R21_SIM_CELLS) $(R21_SOURCES) scripts/line_latency_tb.sv \
	  scripts/latency_probe.sv -DTWO_CYCLE_READ +cases=tests/cases +limit=8) > $(R21_LATENCY_TABLE)/r21.log 2>&1 \
	  || { tail -n 30 $(R21_LATENCY_TABLE)/r21.log; exit 1; }
	$(call four_state_run,line_latency_tb,1,$(R21_SRAM_MODELS) $(R21_SIM_CELLS) $(R20_SOURCES) scripts/line_latency_tb.sv \
	  scripts/latency_probe.sv +cases=tests/cases +limit=8) > $(R21_LATENCY_TABLE)/r20.log 2>&1 \
	  || { tail -n 30 $(R21_LATENCY_TABLE)/r20.log; exit 1; }
	@for release in r21 r20; do echo "$$release:"; grep -m 10 '^LATENCY' $(R21_LATENCY_TABLE)/$$release.log \
	  || { echo "no latency lines in $(R21_LATENCY_TABLE)/$$release.log"; exit 1; }; done
