# release 2.0 sky130 reference build
R20_SKY130 = $(R20_BUILD)/sky130
R20_SKY130_NETLIST = $(R20_SKY130)/synth.v
R20_REGISTER_NETLIST ?= $(R20_BUILD)/1_synth.v

# sky130 synthesis with the settings of the released reference build
ifneq ($(FLOW_BUILD),$(R20_BUILD))
$(R20_SKY130)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed 's/sg13g2_buf_2/sky130_fd_sc_hd__buf_2/' $< > $@

$(R20_SKY130_NETLIST): $(R20_SRC)/applied $(R20_SKY130)/func.sdc tools/synth.tcl $(SKY130_SYNTH_LIBS) $(SKY130_SYNTH_LEFS)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(R20_SKY130_SOURCES)" SYNTH_LIBS="$(SKY130_SYNTH_LIBS)" SYNTH_LEFS="$(SKY130_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SKY130_DONT_USE)" SYNTH_SDC=$(R20_SKY130)/func.sdc SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 SYNTH_OUT=$(R20_SKY130)/synth \
	$(SYNTHESIS_RUN) > $(R20_SKY130)/synth.log 2>&1 || { tail -n 30 $(R20_SKY130)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(R20_SKY130)/synth.log
endif

R20_REFERENCE_MAKE = $(MAKE) --no-print-directory CHECKS=$(R20_CHECKS) SKY130_NETLIST=$(R20_SKY130_NETLIST) \
  IHP_REGISTER_NETLIST=$(R20_REGISTER_NETLIST) BENCH_DESIGN=$(R20_DESIGN) SKY130_RUN_ARGS="--design $(R20_DESIGN)"

.PHONY: r20-synth-sky130 sky130-bench-r20 register-compare-r20
r20-synth-sky130: $(R20_SKY130_NETLIST)

# every run that the 2.0 design file lists
sky130-bench-r20: $(R20_SRC)/applied $(R20_SKY130_NETLIST)
	@+$(R20_REFERENCE_MAKE) sky130-bench

# The registers of the two netlists by name. Each 1024x64 array of the reference is four 512-word macros with a
# registered depth select for the read mux, so the reference holds exactly one register more in each of the nine
# memory wrappers.
R20_DEPTH_SELECTS = --reference-only '*.u_sram.read_upper' --reference-only-count 9

register-compare-r20: $(R20_REGISTER_NETLIST) $(R20_SKY130_NETLIST) scripts/register_compare.py
	@+$(R20_REFERENCE_MAKE) register-compare REGISTER_COMPARE_EXTRA="$(R20_DEPTH_SELECTS)"
