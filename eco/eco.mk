# release 1.1: the frozen sources patched in a copy, never in place
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN = $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv rtl/sky130/*.sv)) tb/neenah_idwt_tb.sv
ECO_COPY = $(addprefix $(ECO_SRC)/,$(ECO_FROZEN))
ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(FLOW_SOURCES))
ECO_SKY130_SOURCES = $(addprefix $(ECO_SRC)/,$(SKY130_SOURCES))

$(ECO_SRC)/applied: $(call flow_hash,$(ECO_FROZEN) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(ECO_SRC)"; exit 1; fi
	@touch $@

$(ECO_COPY): $(ECO_SRC)/applied ;

# synthesis of the patched copy with the released script and settings
$(ECO_BUILD)/1_synth.v: $(call flow_hash,$(ECO_SOURCES) tools/synth.tcl constraints/func.sdc $(IHP_SYNTH_LIBS) $(IHP_SYNTH_LEFS) $(FLOW_BUILD)/synth.vars)
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_LIBS="$(IHP_SYNTH_LIBS)" SYNTH_LEFS="$(IHP_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_SDC=constraints/func.sdc SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_OUT=$(ECO_BUILD)/1_synth \
	$(SYNTHESIS_RUN) > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO_BUILD)/logs/1_synth.log

.PHONY: eco-source eco-synth
eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/1_synth.v
