# release 1.5 sky130 reference build
R15_CHECKS ?= build/checks_r15
R15_SKY130 = $(R15_BUILD)/sky130
R15_SKY130_NETLIST = $(R15_SKY130)/synth.v
R15_REGISTER_NETLIST ?= $(R15_BUILD)/1_synth.v

# release 1.3's synthesis is named by absolute path, so that no rule of release 1.3 remakes it
R15_RELEASED = $(abspath $(R13_BUILD))/1_synth.v

# sky130 synthesis with the settings of the released reference build
ifneq ($(FLOW_BUILD),$(R15_BUILD))
$(R15_SKY130)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed 's/sg13g2_buf_2/sky130_fd_sc_hd__buf_2/' $< > $@

$(R15_SKY130_NETLIST): $(R15_SRC)/applied $(R15_SKY130)/func.sdc tools/synth.tcl $(SKY130_SYNTH_LIBS) $(SKY130_SYNTH_LEFS)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(R15_SKY130_SOURCES)" SYNTH_LIBS="$(SKY130_SYNTH_LIBS)" SYNTH_LEFS="$(SKY130_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SKY130_DONT_USE)" SYNTH_SDC=$(R15_SKY130)/func.sdc SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 SYNTH_OUT=$(R15_SKY130)/synth \
	$(SYNTHESIS_RUN) > $(R15_SKY130)/synth.log 2>&1 || { tail -n 30 $(R15_SKY130)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(R15_SKY130)/synth.log
endif

R15_REFERENCE_MAKE = $(MAKE) --no-print-directory CHECKS=$(R15_CHECKS) SKY130_NETLIST=$(R15_SKY130_NETLIST) \
  IHP_REGISTER_NETLIST=$(R15_REGISTER_NETLIST) BENCH_DESIGN=$(R15_DESIGN) SKY130_RUN_ARGS="--design $(R15_DESIGN)"

.PHONY: r15-synth-sky130 sky130-bench-r15 register-compare-r15
r15-synth-sky130: $(R15_SKY130_NETLIST)

# every run that the 1.5 design file lists
sky130-bench-r15: $(R15_SRC)/applied $(R15_SKY130_NETLIST)
	@+$(R15_REFERENCE_MAKE) sky130-bench

# registers of the two netlists by name, none added to or removed from release 1.3, and the same isolating cells
register-compare-r15: $(R15_REGISTER_NETLIST) $(R15_SKY130_NETLIST) $(R15_RELEASED) scripts/register_compare.py scripts/new_registers.py
	@+$(R15_REFERENCE_MAKE) register-compare
	$(GRADE_NEW_REGISTER_CHECK) --released $(R15_RELEASED) --table $(R15_CHECKS)/registers/registers.tsv
	@ihp=$$(grep -cE '^ *sg13g2_and2_1 \\[^ ]*u_isolate[^ ]*u_cell ' $(R15_REGISTER_NETLIST)); \
	sky130=$$(grep -cE '^ *sky130_fd_sc_hd__and2_[0-9]+ \\[^ ]*u_isolate[^ ]*u_cell ' $(R15_SKY130_NETLIST)); \
	echo "isolating cells: IHP $$ihp, sky130 $$sky130"; \
	[ "$$ihp" -eq "$$sky130" ] || { echo "the two netlists hold different numbers of isolating cells"; exit 1; }
