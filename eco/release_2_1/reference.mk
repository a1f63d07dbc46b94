# release 2.1 sky130 reference build
R21_SKY130 = $(R21_BUILD)/sky130
R21_SKY130_NETLIST = $(R21_SKY130)/synth.v
R21_REGISTER_NETLIST ?= $(R21_BUILD)/1_synth.v

# sky130 synthesis with the settings of the released reference build
ifneq ($(FLOW_BUILD),$(R21_BUILD))
$(R21_SKY130)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed 's/sg13g2_buf_2/sky130_fd_sc_hd__buf_2/' $< > $@

$(R21_SKY130_NETLIST): $(R21_SRC)/applied $(R21_SKY130)/func.sdc tools/synth.tcl $(SKY130_SYNTH_LIBS) $(SKY130_SYNTH_LEFS)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(R21_SKY130_SOURCES)" SYNTH_LIBS="$(SKY130_SYNTH_LIBS)" SYNTH_LEFS="$(SKY130_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SKY130_DONT_USE)" SYNTH_SDC=$(R21_SKY130)/func.sdc SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 SYNTH_OUT=$(R21_SKY130)/synth \
	$(SYNTHESIS_RUN) > $(R21_SKY130)/synth.log 2>&1 || { tail -n 30 $(R21_SKY130)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(R21_SKY130)/synth.log
endif

R21_REFERENCE_MAKE = $(MAKE) --no-print-directory CHECKS=$(R21_CHECKS) SKY130_NETLIST=$(R21_SKY130_NETLIST) \
  IHP_REGISTER_NETLIST=$(R21_REGISTER_NETLIST) BENCH_DESIGN=$(R21_DESIGN) SKY130_RUN_ARGS="--design $(R21_DESIGN)"

.PHONY: r21-synth-sky130 sky130-bench-r21 register-compare-r21
r21-synth-sky130: $(R21_SKY130_NETLIST)

# every run that the 2.1 design file lists
sky130-bench-r21: $(R21_SRC)/applied $(R21_SKY130_NETLIST)
	@+$(R21_REFERENCE_MAKE) sky130-bench

# The registers of the two netlists by name. Each 1024x64 array of the reference is four 512-word macros with a
# depth select registered at the read, so the reference holds exactly one register more in each of the nine
# memory wrappers. The capture pipeline of the two-cycle read stands in both wrappers and is compared by name.
R21_DEPTH_SELECTS = --reference-only '*.u_sram.read_upper' --reference-only-count 9 \
  --wrapper-register '*.u_sram.captured*' --wrapper-register '*.u_sram.read_done' --wrapper-register '*.u_sram.capture_load'

register-compare-r21: $(R21_REGISTER_NETLIST) $(R21_SKY130_NETLIST) scripts/register_compare.py
	@+$(R21_REFERENCE_MAKE) register-compare REGISTER_COMPARE_EXTRA="$(R21_DEPTH_SELECTS)"
