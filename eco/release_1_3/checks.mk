# release 1.3 checks, by the grade's rules, on the 1.3 copy, its synthesis and its metal-only layout
R13_CHECKS ?= build/checks_r13
R13_LAYOUT ?= $(R13_BUILD)/13_metal
R13_SIGNOFF ?= build/signoff/neenah_idwt_135_eco
R13_PARASITICS = $(R13_SIGNOFF)/parasitics
R13_SKY130 = $(R13_BUILD)/sky130
R13_SKY130_NETLIST = $(R13_SKY130)/synth.v

# release 1.2's files are named by absolute path, so that no rule of the grade remakes them under the 1.3 layout
R13_RELEASED = $(abspath $(GRADE_BUILD))

# sky130 reference synthesis of the 1.3 copy, with the settings of the released reference build
ifneq ($(FLOW_BUILD),$(R13_BUILD))
$(R13_SKY130)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed 's/sg13g2_buf_2/sky130_fd_sc_hd__buf_2/' $< > $@

$(R13_SKY130_NETLIST): $(R13_SRC)/applied $(R13_SKY130)/func.sdc tools/synth.tcl $(SKY130_SYNTH_LIBS) $(SKY130_SYNTH_LEFS)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(R13_SKY130_SOURCES)" SYNTH_LIBS="$(SKY130_SYNTH_LIBS)" SYNTH_LEFS="$(SKY130_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SKY130_DONT_USE)" SYNTH_SDC=$(R13_SKY130)/func.sdc SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 SYNTH_OUT=$(R13_SKY130)/synth \
	$(SYNTHESIS_RUN) > $(R13_SKY130)/synth.log 2>&1 || { tail -n 30 $(R13_SKY130)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(R13_SKY130)/synth.log
endif

.PHONY: r13-synth-sky130
r13-synth-sky130: $(R13_SKY130_NETLIST)

# the six released points and the ID version bit, the flop u_regs.read_low[8], which drives apb_prdata[8] and is
# cut under the name of that port bit
R13_POINTS := $(POINTS) apb_prdata[8]

R13_CHECK_VARS = CHECKS=$(R13_CHECKS) CHECK_SOURCES="$(R13_SOURCES)" \
  SCAN_DATABASE=$(R13_LAYOUT).odb SCAN_NETLIST=$(R13_LAYOUT).v SCAN_CHAINS=$(R13_RELEASED)/6_scan_stitch.chains \
  FOUR_STATE_TOP=$(R13_SRC)/rtl/neenah_idwt.sv FOUR_STATE_NETLIST=$(R13_BUILD)/1_synth.v FOUR_STATE_BAD_FILE=$(R13_SRC)/rtl/raster.sv \
  CLOCK_LAYOUT=$(R13_LAYOUT).def CLOCK_SDC=$(GRADE_SDC_FUNC) CLOCK_SPEF_slow=$(R13_PARASITICS)/slow_1p08V_125C.spef \
  CLOCK_SPEF_fast=$(R13_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted \
  CLOCK_LIMITS="--limits signoff/neenah_idwt_135.limits.toml --spec doc/specification.rst" \
  IHP_REGISTER_NETLIST=$(R13_BUILD)/1_synth.v SKY130_NETLIST=$(R13_SKY130_NETLIST) \
  POINTS_NETLIST=$(R13_BUILD)/1_synth.v POINTS="$(R13_POINTS)" \
  BENCH_DESIGN=$(R13_DESIGN) SKY130_RUN_ARGS="--design $(R13_DESIGN)" \
  READ_OFFSETS_LAYOUT=$(R13_LAYOUT).def READ_OFFSETS_SPEF=$(R13_PARASITICS)/slow_1p08V_125C.spef \
  READ_OFFSETS=$(R13_CHECKS)/read_offsets READ_OFFSETS_BAD=$(R13_CHECKS)/read_offsets_bad
R13_CHECK_MAKE = $(MAKE) --no-print-directory $(R13_CHECK_VARS)

.PHONY: r13-parasitics
r13-parasitics: $(R13_LAYOUT).def
	@cmp -s $(R13_SIGNOFF)/layout/final.def $< || { echo "$(R13_SIGNOFF) did not sign off $<:" \
	  "sign it off first with signoff run $(R13_CONFIG) --out $(R13_SIGNOFF)"; exit 1; }
	@ls $(R13_PARASITICS)/slow_1p08V_125C.spef $(R13_PARASITICS)/fast_1p32V_m40C.spef > /dev/null

# scan shift on the chains that release 1.2 stitched, then their lengths and the one lockup latch
.PHONY: checks-r13 scan-shift-r13 four-state-r13 line-latency-r13 clock-check-r13 utilization-r13 register-compare-r13 \
  equiv-points-r13 sky130-bench-r13 read-offsets-r13
scan-shift-r13: $(R13_LAYOUT).def
	@+$(R13_CHECK_MAKE) scan-shift
	python3 scripts/scan_shift.py lengths --expected $(R13_CHECKS)/scan/expected.json --want $(GRADE_CHAIN_LENGTHS) \
	  --latches $(GRADE_LOCKUP_LATCHES)

four-state-r13: $(R13_SRC)/applied $(R13_BUILD)/1_synth.v
	@+$(R13_CHECK_MAKE) four-state

line-latency-r13: $(R13_SRC)/applied
	@+$(R13_CHECK_MAKE) line-latency

clock-check-r13: r13-parasitics
	@+$(R13_CHECK_MAKE) clock-check

# the change places no cell, so the starting figure is still that of release 1.2
utilization-r13: $(R13_RELEASED)/3_scan_swap.def $(R13_LAYOUT).def scripts/utilization.py
	$(GRADE_UTILIZATION) --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --def $(R13_RELEASED)/3_scan_swap.def --label start
	$(GRADE_UTILIZATION) --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --def $(R13_LAYOUT).def --label layout

# the registers of release 1.2's synthesis, none added and none removed, and each in the 1.3 sky130 netlist
register-compare-r13: $(R13_BUILD)/1_synth.v $(R13_SKY130_NETLIST) $(R13_RELEASED)/1_synth.v scripts/new_registers.py
	@+$(R13_CHECK_MAKE) register-compare
	$(GRADE_NEW_REGISTER_CHECK) --released $(R13_RELEASED)/1_synth.v --table $(R13_CHECKS)/registers/registers.tsv

equiv-points-r13: $(R13_SRC)/applied $(R13_BUILD)/1_synth.v
	@+$(R13_CHECK_MAKE) equiv-points
	@proved=$$(grep -c '^Import show expression: \\gate_.*\.d$$' $(R13_CHECKS)/points/proof.log); \
	echo "next states in the proof: $$proved of $(words $(R13_POINTS))"; [ "$$proved" -eq $(words $(R13_POINTS)) ]
	@grep -qF 'Import show expression: \gate_apb_prdata[8].d' $(R13_CHECKS)/points/proof.log \
	  || { echo "the point proof left out apb_prdata[8]"; exit 1; }

# every run that the 1.3 design file lists, read when the target runs
sky130-bench-r13: $(R13_SRC)/applied $(R13_SKY130_NETLIST)
	@+$(R13_CHECK_MAKE) sky130-bench

read-offsets-r13: r13-parasitics
	@+$(R13_CHECK_MAKE) read-offsets

checks-r13: scan-shift-r13 place-check-r13 four-state-r13 line-latency-r13 clock-check-r13 utilization-r13 register-compare-r13 \
  equiv-points-r13 sky130-bench-r13 read-offsets-r13

# the grade's faults on the 1.3 inputs
.PHONY: checks-r13-bad scan-shift-r13-bad four-state-r13-bad line-latency-r13-bad clock-check-r13-bad utilization-r13-bad \
  register-compare-r13-bad equiv-points-r13-bad sky130-bench-r13-bad read-offsets-r13-bad equiv-points-read-low-bad
scan-shift-r13-bad: $(R13_LAYOUT).def
	@+$(R13_CHECK_MAKE) scan-shift-bad
	@if python3 scripts/scan_shift.py lengths --expected $(R13_CHECKS)/scan_bad/expected.json --want $(GRADE_CHAIN_LENGTHS) \
	  --latches $(GRADE_LOCKUP_LATCHES) > $(R13_CHECKS)/scan_bad/lengths.log; then \
	  cat $(R13_CHECKS)/scan_bad/lengths.log; echo "the chain length check passed a chain file with chain 3 one flop long"; exit 1; fi
	@cat $(R13_CHECKS)/scan_bad/lengths.log
	@grep -q "the chain file lists chains of 1172," $(R13_CHECKS)/scan_bad/lengths.log || { echo "the chain length check missed chain 3"; exit 1; }
	@echo "the chain length check refused the chain file as expected"

four-state-r13-bad: $(R13_SRC)/applied
	@+$(R13_CHECK_MAKE) four-state-bad

line-latency-r13-bad: $(R13_SRC)/applied
	@+$(R13_CHECK_MAKE) line-latency-bad

clock-check-r13-bad: r13-parasitics
	@+$(R13_CHECK_MAKE) clock-check-bad

utilization-r13-bad: $(R13_LAYOUT).def scripts/utilization.py
	@mkdir -p $(R13_CHECKS)
	@if $(GRADE_UTILIZATION) --def $(R13_LAYOUT).def --label layout > $(R13_CHECKS)/utilization_bad.log; then \
	  cat $(R13_CHECKS)/utilization_bad.log; echo "the utilization figure passed a layout whose macro has no size"; exit 1; fi
	@cat $(R13_CHECKS)/utilization_bad.log
	@grep -q "no LEF size for $(IHP_MACRO)" $(R13_CHECKS)/utilization_bad.log || { echo "the utilization figure missed the macro"; exit 1; }
	@echo "the utilization figure refused the layout without the macro's LEF as expected"

# the 1.3 registers paired with release 1.0's synthesis, against which the five registers of release 1.1 are new
R13_WRONG_RELEASE ?= $(abspath $(FLOW_BUILD))/1_synth.v

register-compare-r13-bad: $(R13_BUILD)/1_synth.v $(R13_SKY130_NETLIST) $(R13_WRONG_RELEASE) scripts/new_registers.py
	@+$(R13_CHECK_MAKE) register-compare-bad
	@mkdir -p $(R13_CHECKS)/registers_new_bad
	$(REGISTER_COMPARE) --ihp $(R13_BUILD)/1_synth.v --sky130 $(R13_SKY130_NETLIST) --out $(R13_CHECKS)/registers_new_bad \
	  > $(R13_CHECKS)/registers_new_bad/compare.log || { cat $(R13_CHECKS)/registers_new_bad/compare.log; exit 1; }
	@if $(GRADE_NEW_REGISTER_CHECK) --released $(R13_WRONG_RELEASE) --table $(R13_CHECKS)/registers_new_bad/registers.tsv \
	  > $(R13_CHECKS)/registers_new_bad/new.log; then \
	  cat $(R13_CHECKS)/registers_new_bad/new.log; echo "the count of new registers passed the 1.3 registers against release 1.0"; exit 1; fi
	@grep -E "^(registers:|FAIL)" $(R13_CHECKS)/registers_new_bad/new.log
	@grep -q "u_raster.frame_start is added but not listed as new" $(R13_CHECKS)/registers_new_bad/new.log \
	  || { echo "the count of new registers missed frame_start"; exit 1; }
	@echo "the count of new registers refused the 1.3 registers against release 1.0 as expected"

# the 1.3 synthesis with the next state of the ID version bit inverted
POINTS_READ_LOW_BAD = $(CHECKS)/points_read_low_bad

$(POINTS_READ_LOW_BAD)/netlist.v: $(POINTS_NETLIST)
	@mkdir -p $(@D)
	d=$$(sed -n '/ \\u_regs\.read_low\[8\]\$$_DFF_PP0_ /,/);/s/^ *\.D(\(.*\)),$$/\1/p' $<); \
	if [ -z "$$d" ]; then echo "no flop u_regs.read_low[8] in $<"; exit 1; fi; \
	sed -e '/ \\u_regs\.read_low\[8\]\$$_DFF_PP0_ /,/);/s/\.D([^)]*)/.D(points_bad_d)/' \
	  -e "s/^endmodule/  sg13g2_inv_1 points_bad_inverter (.A($$d), .Y(points_bad_d));\nendmodule/" $< > $@.new
	@grep -q 'points_bad_inverter' $@.new || { echo "no inverter was added to $@.new"; exit 1; }
	@mv $@.new $@

equiv-points-read-low-bad: $(POINTS_READ_LOW_BAD)/netlist.v scripts/equiv_points.tcl $(CHECK_SOURCES)
	@if $(call points_proof,$<,$(POINTS_READ_LOW_BAD)/proof.log); then \
	  grep -E '^SAT proof finished' $(POINTS_READ_LOW_BAD)/proof.log; echo "the point proof passed a netlist with read_low[8] inverted"; exit 1; fi
	@grep -q 'SAT proof finished - model found: FAIL' $(POINTS_READ_LOW_BAD)/proof.log || { tail -n 20 $(POINTS_READ_LOW_BAD)/proof.log; \
	  echo "the point proof stopped before its verdict"; exit 1; }
	@grep -E '^ *\\(gold|gate)_apb_prdata\[8\]\.d ' $(POINTS_READ_LOW_BAD)/proof.log || { echo "the point proof missed read_low[8]"; exit 1; }
	@echo "the point proof refused the netlist with read_low[8] inverted as expected"

equiv-points-r13-bad: $(R13_SRC)/applied $(R13_BUILD)/1_synth.v
	@+$(R13_CHECK_MAKE) equiv-points-bad
	@+$(R13_CHECK_MAKE) equiv-points-read-low-bad

sky130-bench-r13-bad: $(R13_SRC)/applied $(R13_SKY130_NETLIST)
	@+$(R13_CHECK_MAKE) sky130-bench-bad

read-offsets-r13-bad: r13-parasitics
	@+$(R13_CHECK_MAKE) read-offsets-bad

checks-r13-bad: scan-shift-r13-bad four-state-r13-bad line-latency-r13-bad clock-check-r13-bad utilization-r13-bad \
  register-compare-r13-bad equiv-points-r13-bad sky130-bench-r13-bad read-offsets-r13-bad
