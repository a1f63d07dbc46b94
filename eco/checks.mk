# release 1.1 checks and hand-off views, by the release 1.0 rules
ECO_CHECKS = build/checks_eco
ECO_HANDOFF = build/handoff_eco
ECO_SIGNOFF ?= build/signoff/neenah_idwt_eco
ECO_PARASITICS = $(ECO_SIGNOFF)/parasitics
ECO_SKY130_NETLIST = $(ECO_BUILD)/sky130/synth.v
ECO_DESIGN = eco/design.json

# sky130 reference synthesis of the patched copy, with the settings of the released reference build
$(ECO_SKY130_NETLIST): $(call flow_hash,$(ECO_SKY130_SOURCES) tools/synth.tcl $(FLOW_BUILD)/sky130/func.sdc $(SKY130_SYNTH_LIBS) $(SKY130_SYNTH_LEFS) $(FLOW_BUILD)/sky130/synth.vars)
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(ECO_SKY130_SOURCES)" SYNTH_LIBS="$(SKY130_SYNTH_LIBS)" SYNTH_LEFS="$(SKY130_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SKY130_DONT_USE)" SYNTH_SDC=$(FLOW_BUILD)/sky130/func.sdc SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 SYNTH_OUT=$(ECO_BUILD)/sky130/synth \
	$(SYNTHESIS_RUN) > $(ECO_BUILD)/logs/sky130_synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/sky130_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO_BUILD)/logs/sky130_synth.log

.PHONY: eco-synth-sky130
eco-synth-sky130: $(ECO_SKY130_NETLIST)

# the release 1.0 check targets, run on the patched copy and the eco layout
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_SOURCES="$(ECO_SOURCES)" \
  SCAN_DATABASE=$(ECO_BUILD)/13_eco.odb SCAN_NETLIST=$(ECO_BUILD)/13_eco.v SCAN_CHAINS=$(ECO_BUILD)/13_eco.chains \
  FOUR_STATE_TOP=$(ECO_SRC)/rtl/neenah_idwt.sv FOUR_STATE_NETLIST=$(ECO_BUILD)/1_synth.v FOUR_STATE_BAD_FILE=$(ECO_SRC)/rtl/raster.sv \
  CLOCK_LAYOUT=$(ECO_BUILD)/13_eco.def CLOCK_SPEF_slow=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
  CLOCK_SPEF_fast=$(ECO_PARASITICS)/fast_1p32V_m40C.spef CLOCK_EXTRACTED=--extracted \
  UTILIZATION_DATABASE=$(ECO_BUILD)/13_eco.odb UTILIZATION_START=$(ECO_BUILD)/13_eco.def UTILIZATION_LAYOUT=$(ECO_BUILD)/13_eco.def \
  IHP_REGISTER_NETLIST=$(ECO_BUILD)/1_synth.v SKY130_NETLIST=$(ECO_SKY130_NETLIST) \
  BENCH_DESIGN=$(ECO_DESIGN) SKY130_RUN_ARGS="--design $(ECO_DESIGN)"
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_CHECK_VARS)

.PHONY: eco-parasitics
eco-parasitics: $(ECO_BUILD)/13_eco.def
	@cmp -s $(ECO_SIGNOFF)/layout/final.def $(ECO_BUILD)/13_eco.def || { echo "$(ECO_SIGNOFF) did not sign off $(ECO_BUILD)/13_eco.def:" \
	  "sign it off first with signoff run signoff/neenah_idwt_eco.toml --out $(ECO_SIGNOFF)"; exit 1; }
	@ls $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef > /dev/null

# scan shift, then the chain lengths that the eco planned and the one lockup latch of release 1.0
ECO_CHAIN_LENGTHS = 5x1171,3x1170
ECO_LOCKUP_LATCHES = 1

.PHONY: checks-eco scan-shift-eco four-state-eco line-latency-eco clock-check-eco utilization-eco register-compare-eco sky130-bench-eco
scan-shift-eco: $(ECO_BUILD)/13_eco.def
	@$(ECO_MAKE) scan-shift
	python3 scripts/scan_shift.py lengths --expected $(ECO_CHECKS)/scan/expected.json --want $(ECO_CHAIN_LENGTHS) --latches $(ECO_LOCKUP_LATCHES)

# the synthesis netlist, as in release 1.0: in the layout netlist each scan_out follows the last flop of its chain,
# and seven of those keep no reset
four-state-eco: $(ECO_SRC)/applied $(ECO_BUILD)/1_synth.v
	@$(ECO_MAKE) four-state

line-latency-eco: $(ECO_SRC)/applied
	@$(ECO_MAKE) line-latency

clock-check-eco: eco-parasitics
	@$(ECO_MAKE) clock-check

# the eco layout against the starting figure, since the eco adds cells on the released floorplan
utilization-eco: $(ECO_BUILD)/13_eco.def
	@$(ECO_MAKE) utilization

# the five registers of release 1.1 must be the only ones added to the released synthesis, and sit in both netlists
ECO_NEW_REGISTERS = u_raster.frame_start u_regs.irq_status[3] u_regs.irq_enable[3] u_regs.u_events.held[4] u_regs.u_events.flags[4]
ECO_NEW_REGISTER_CHECK = python3 scripts/new_registers.py --released $(FLOW_BUILD)/1_synth.v --liberty $(IHP_STDCELL_LIB) --new "$(ECO_NEW_REGISTERS)"

register-compare-eco: $(ECO_BUILD)/1_synth.v $(ECO_SKY130_NETLIST) scripts/new_registers.py
	@$(ECO_MAKE) register-compare
	$(ECO_NEW_REGISTER_CHECK) --table $(ECO_CHECKS)/registers/registers.tsv

# every run that the 1.1 design file lists, read when the target runs
sky130-bench-eco: $(ECO_SRC)/applied $(ECO_SKY130_NETLIST)
	@$(ECO_MAKE) sky130-bench

# the six next states that sign-off's rtl check leaves to random cycles, proved on the patched synthesis
.PHONY: equiv-points-eco
equiv-points-eco: $(ECO_SRC)/applied $(ECO_BUILD)/1_synth.v
	@$(ECO_MAKE) equiv-points POINTS_NETLIST=$(ECO_BUILD)/1_synth.v

checks-eco: scan-shift-eco place-check-eco four-state-eco line-latency-eco clock-check-eco utilization-eco register-compare-eco \
  equiv-points-eco sky130-bench-eco

# the release 1.0 faults on the 1.1 inputs, and a chain file one flop long that the length check must refuse
.PHONY: checks-eco-bad scan-shift-eco-bad four-state-eco-bad line-latency-eco-bad clock-check-eco-bad utilization-eco-bad \
  register-compare-eco-bad sky130-bench-eco-bad
scan-shift-eco-bad: $(ECO_BUILD)/13_eco.def
	@$(ECO_MAKE) scan-shift-bad
	@if python3 scripts/scan_shift.py lengths --expected $(ECO_CHECKS)/scan_bad/expected.json --want $(ECO_CHAIN_LENGTHS) \
	  --latches $(ECO_LOCKUP_LATCHES) > $(ECO_CHECKS)/scan_bad/lengths.log; then \
	  cat $(ECO_CHECKS)/scan_bad/lengths.log; echo "the chain length check passed a chain file with chain 3 one flop long"; exit 1; fi
	@cat $(ECO_CHECKS)/scan_bad/lengths.log
	@grep -q "the chain file lists chains of 1172," $(ECO_CHECKS)/scan_bad/lengths.log || { echo "the chain length check missed chain 3"; exit 1; }
	@echo "the chain length check refused the chain file as expected"

four-state-eco-bad: $(ECO_SRC)/applied
	@$(ECO_MAKE) four-state-bad

line-latency-eco-bad: $(ECO_SRC)/applied
	@$(ECO_MAKE) line-latency-bad

clock-check-eco-bad: eco-parasitics
	@$(ECO_MAKE) clock-check-bad

utilization-eco-bad: $(ECO_BUILD)/13_eco.def
	@$(ECO_MAKE) utilization-bad

# the sky130 netlist with frame_start renamed, which both the comparison and the count of new registers must refuse
$(ECO_CHECKS)/registers_new_bad/synth.v: $(ECO_SKY130_NETLIST)
	@mkdir -p $(@D)
	sed 's/\\u_raster\.frame_start\$$/\\u_raster.frame_start_renamed$$/' $< > $@
	@grep -q 'frame_start_renamed' $@ || { echo "no flop was renamed in $@"; exit 1; }

register-compare-eco-bad: $(ECO_BUILD)/1_synth.v $(ECO_CHECKS)/registers_new_bad/synth.v
	@$(ECO_MAKE) register-compare-bad
	@if $(REGISTER_COMPARE) --ihp $(ECO_BUILD)/1_synth.v --sky130 $(ECO_CHECKS)/registers_new_bad/synth.v --out $(ECO_CHECKS)/registers_new_bad \
	  > $(ECO_CHECKS)/registers_new_bad/judge.log; then cat $(ECO_CHECKS)/registers_new_bad/judge.log; echo "the register comparison passed a renamed new flop"; exit 1; fi
	@grep "^FAIL" $(ECO_CHECKS)/registers_new_bad/judge.log
	@grep -q "u_raster.frame_start .* is only in the IHP netlist" $(ECO_CHECKS)/registers_new_bad/judge.log || { echo "the comparison missed frame_start"; exit 1; }
	@if $(ECO_NEW_REGISTER_CHECK) --table $(ECO_CHECKS)/registers_new_bad/registers.tsv > $(ECO_CHECKS)/registers_new_bad/new.log; then \
	  cat $(ECO_CHECKS)/registers_new_bad/new.log; echo "the count of new registers passed a sky130 netlist without frame_start"; exit 1; fi
	@grep "^FAIL" $(ECO_CHECKS)/registers_new_bad/new.log
	@grep -q "u_raster.frame_start is not in the sky130 netlist" $(ECO_CHECKS)/registers_new_bad/new.log || { echo "the count of new registers missed frame_start"; exit 1; }
	@echo "the register comparison and the count of new registers refused the renamed frame_start as expected"

sky130-bench-eco-bad: $(ECO_SRC)/applied $(ECO_SKY130_NETLIST)
	@$(ECO_MAKE) sky130-bench-bad

checks-eco-bad: scan-shift-eco-bad four-state-eco-bad line-latency-eco-bad clock-check-eco-bad utilization-eco-bad \
  register-compare-eco-bad sky130-bench-eco-bad

# hand-off views of the eco layout; the parasitics come from the 1.1 sign-off run of this very layout
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) HANDOFF_LAYOUT=$(ECO_BUILD)/13_eco HANDOFF_GDS=$(ECO_BUILD)/14_final.gds \
  HANDOFF_CHAINS=$(ECO_BUILD)/13_eco.chains HANDOFF_REFERENCES=$(ECO_SKY130_NETLIST) CHECKS=$(ECO_CHECKS) SKY130_NETLIST=$(ECO_SKY130_NETLIST)
ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory $(ECO_HANDOFF_VARS)

.PHONY: handoff-eco handoff-eco-bad handoff-eco-models-bad
handoff-eco: $(ECO_BUILD)/14_final.gds register-compare-eco
	@$(ECO_HANDOFF_MAKE) handoff-views

# the views of every release
.PHONY: handoff
handoff: handoff-views handoff-eco handoff-135 handoff-r13 handoff-compact handoff-r15 handoff-r20 handoff-r21

handoff-eco-bad: $(ECO_BUILD)/14_final.gds
	@$(ECO_HANDOFF_MAKE) handoff-bad

handoff-eco-models-bad: $(ECO_BUILD)/14_final.gds
	@$(ECO_HANDOFF_MAKE) handoff-models-bad
