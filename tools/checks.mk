CHECK_THREADS ?= 2

# cell models from Liberty; cells without a function (clock gates) are left out
LIBERTY_MODELS = yosys
liberty_models = $(LIBERTY_MODELS) -q -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)"

# two-state gate simulation with a random start
GATE_SIM = verilator
GATE_SIM_BUILD = $(GATE_SIM) --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-INITIALDLY --x-initial unique --x-assign unique -O1
gate_sim_build = $(GATE_SIM_BUILD) --top-module $(1) --Mdir $(2) -o $(1) $(3)
gate_sim_run = $(1) +verilator+rand+reset+2 +verilator+seed+$(2) $(3)
GATE_SIM_IHP_DEFINES = -DFUNCTIONAL
GATE_SIM_SKY130_DEFINES = -DFUNCTIONAL -DUNIT_DELAY=

# four-state simulation
FOUR_STATE = poppy
# the reference netlist under the testbench, four-state with the kit's cell models
reference_sim_run = $(FOUR_STATE) sim --top $(1) --seed $(2) --timescale 1ns/1ps -nospecify $(3)
four_state_run = $(FOUR_STATE) sim --top $(1) --seed $(2) --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(3)

# timing of a layout database; openroad read the DEF's clock nets without wire load
TIMING = laypnr
timing_run = $(TIMING) -threads $(CHECK_THREADS) -no_splash -exit $(1)

# next-state proofs of single registers against the rtl, Tcl scripts
POINT_PROVER = yosys
point_prover_run = $(POINT_PROVER) -c $(1)
