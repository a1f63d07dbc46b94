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
R20_CHAIN_LENGTHS ?= 5x1171,3x1170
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
