# release 1.5 checks, by the compact grade's rules, on the 1.5 copy, its synthesis and the power eco's layout
R15_CHECKS ?= build/checks_r15
R15_LAYOUT ?= $(R15_BUILD)/14_fix
R15_SIGNOFF ?= build/signoff/neenah_idwt_135_lp
R15_PARASITICS = $(R15_SIGNOFF)/parasitics

R15_CHECK_VARS = CHECKS=$(R15_CHECKS) CHECK_SOURCES="$(R15_SOURCES)" \
  SCAN_DATABASE=$(R15_LAYOUT).odb SCAN_NETLIST=$(R15_LAYOUT).v SCAN_CHAINS=$(COMPACT_BUILD)/6_scan_stitch.chains \
  FOUR_STATE_TOP=$(R15_SRC)/rtl/neenah_idwt.sv FOUR_STATE_NETLIST=$(R15_BUILD)/1_synth.v FOUR_STATE_BAD_FILE=$(R15_SRC)/rtl/raster.sv \
  CLOCK_LAYOUT=$(R15_LAYOUT).def CLOCK_SDC=$(GRADE_SDC_FUNC) CLOCK_SPEF_slow=$(R15_PARASITICS)/slow_1p08V_125C.spef \
  CLOCK_SPEF_fast=$(R15_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted \
  CLOCK_LIMITS="--limits signoff/neenah_idwt_135_lp.limits.toml --spec doc/specification.rst" \
  READ_OFFSETS_LAYOUT=$(R15_LAYOUT).def READ_OFFSETS_SPEF=$(R15_PARASITICS)/slow_1p08V_125C.spef \
  READ_OFFSETS=$(R15_CHECKS)/read_offsets READ_OFFSETS_BAD=$(R15_CHECKS)/read_offsets_bad
R15_CHECK_MAKE = $(MAKE) --no-print-directory $(R15_CHECK_VARS) LINE_LATENCY_CELLS=scripts/cells/sg13g2_and2_1.v

.PHONY: r15-parasitics
r15-parasitics: $(R15_LAYOUT).def
	@cmp -s $(R15_SIGNOFF)/layout/final.def $< || { echo "$(R15_SIGNOFF) did not sign off $<:" \
	  "sign it off first with signoff run $(R15_CONFIG) --out $(R15_SIGNOFF)"; exit 1; }
	@ls $(R15_PARASITICS)/slow_1p08V_125C.spef $(R15_PARASITICS)/fast_1p32V_m40C.spef > /dev/null

.PHONY: checks-r15 scan-shift-r15 place-check-r15 four-state-r15 line-latency-r15 clock-check-r15 utilization-r15 registers-r15 \
  read-offsets-r15
scan-shift-r15: $(R15_LAYOUT).def
	@+$(R15_CHECK_MAKE) scan-shift
	python3 scripts/scan_shift.py lengths --expected $(R15_CHECKS)/scan/expected.json --want $(GRADE_CHAIN_LENGTHS) \
	  --latches $(GRADE_LOCKUP_LATCHES)

# the compact floorplan and spare table, held on the eco's layout
place-check-r15: $(COMPACT_BUILD)/3_scan_swap.def $(R15_LAYOUT).def
	$(COMPACT_PLACE_CHECK) --floorplan $(COMPACT_BUILD)/3_scan_swap.def --placed $(R15_LAYOUT).def \
	  --spares doc/specification.rst --spare-table compact

four-state-r15: $(R15_SRC)/applied $(R15_BUILD)/1_synth.v
	@+$(R15_CHECK_MAKE) four-state

line-latency-r15: $(R15_SRC)/applied
	@+$(R15_CHECK_MAKE) line-latency

clock-check-r15: r15-parasitics
	@+$(R15_CHECK_MAKE) clock-check

# the compact floorplan with the eco's cells counted into it, and the figure of the routed layout
utilization-r15: $(COMPACT_BUILD)/3_scan_swap.def $(R15_BASE).def $(R15_LAYOUT).def scripts/utilization.py
	$(COMPACT_UTILIZATION) --def $(COMPACT_BUILD)/3_scan_swap.def --added $(R15_BASE).def $(R15_LAYOUT).def --label start --check
	$(COMPACT_UTILIZATION) --def $(R15_LAYOUT).def --label layout

# every register of release 1.3's routed netlist in the eco's, with the same reset, scan, enable and edge
registers-r15: $(R15_LAYOUT).def $(COMPACT_RELEASED) scripts/same_registers.py
	$(COMPACT_SAME_REGISTERS) --netlist $(R15_LAYOUT).v --released $(COMPACT_RELEASED)

read-offsets-r15: r15-parasitics
	@+$(R15_CHECK_MAKE) read-offsets

checks-r15: scan-shift-r15 place-check-r15 four-state-r15 line-latency-r15 clock-check-r15 utilization-r15 registers-r15 \
  read-offsets-r15 arrivals-r15 r15-proof r15-proof-layout sky130-bench-r15 register-compare-r15
