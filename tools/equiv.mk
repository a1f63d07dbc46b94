EQUIVALENCE = eqcheck

EQUIV_BUILD ?= build/equiv
EQUIV_INPUTS = $(EQUIV_BUILD)/inputs
EQUIV_NETLIST = $(FLOW_BUILD)/7_detail_place.v
EQUIV_STAGES = $(FLOW_BUILD)/1_synth_stages
EQUIV_CLOCKS = clk pclk
EQUIV_SCAN_ENABLE = scan_en
EQUIV_SCAN_OUTPUT = scan_out
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= $(FLOW_THREADS)

# the faulty copy for equiv-bad
EQUIV_BAD_FROM = sg13g2_and2_1
EQUIV_BAD_TO = sg13g2_or2_1

# reference from the rtl, without the scan outputs that the rtl ties low
$(EQUIV_INPUTS)/ref.v: $(FLOW_SOURCES) $(IHP_SYNTH_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(FLOW_TOP) $(addprefix --lib ,$(IHP_SYNTH_LIBS)) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  --findings $(EQUIV_INPUTS)/ref.findings -o $@ $(FLOW_SOURCES) > $(EQUIV_BUILD)/ref.log 2>&1 || { tail -n 30 $(EQUIV_BUILD)/ref.log; rm -f $@; exit 1; }

# the checker reads nothing through a link or from its own folder, so it runs in the real build folder on copies below it
$(EQUIV_INPUTS)/net.v: $(FLOW_BUILD)/7_detail_place.odb tools/equiv.mk
	@mkdir -p $(@D)
	sed -e '/^ *$(EQUIV_SCAN_OUTPUT),$$/d' -e 's/^ output \(.*\) $(EQUIV_SCAN_OUTPUT);$$/ wire \1 $(EQUIV_SCAN_OUTPUT);/' $(EQUIV_NETLIST) > $@.new
	@if grep -qE '^ *(output .*)?$(EQUIV_SCAN_OUTPUT)[,;)]' $@.new; then echo "$(EQUIV_SCAN_OUTPUT) is still a port of $@.new"; exit 1; fi
	@mv $@.new $@

$(EQUIV_INPUTS)/stages/hints.lec: $(FLOW_BUILD)/1_synth.v
	rm -rf $(EQUIV_INPUTS)/stages
	@mkdir -p $(EQUIV_INPUTS)
	cp -r $(EQUIV_STAGES) $(EQUIV_INPUTS)/stages

# the checker reads the run-time SRAM view from its inputs, since it takes no path through a link
EQUIV_MACRO_LIB = $(IHP_MACRO)_slow_1p08V_125C.lib
EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib inputs/$(EQUIV_MACRO_LIB)

$(EQUIV_INPUTS)/$(EQUIV_MACRO_LIB): $(FLOW_LIB_DIR)/$(EQUIV_MACRO_LIB)
	@mkdir -p $(@D)
	cp $< $@

# job files, one for each netlist in the inputs
equiv_comma := ,
equiv_space := $() $()
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(1)))

FLOW_VARS_equiv = "$(EQUIV_CLOCKS)" "$(EQUIV_SCAN_ENABLE)" "$(EQUIV_WALL_S)" "$(EQUIV_THREADS)" "$(EQUIV_LIBERTY)"

$(EQUIV_BUILD)/%.yaml: tools/equiv.yaml.in tools/equiv.mk $(FLOW_BUILD)/equiv.vars
	@mkdir -p $(@D)
	sed -e 's|@NAME@|$*|g' -e 's|@TOP@|$(FLOW_TOP)|g' -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e 's|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $< > $@

# one run of the check, its exit status left in status
equiv_run = start=$$(date +%s); \
	( cd "$$(realpath $(EQUIV_BUILD))" && $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1 ); status=$$?; \
	echo "equivalence of $(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	sed -n 's/.*\] Verdict: /verdict: /p' $(EQUIV_BUILD)/$(1).out; \
	if [ $$status -gt 2 ]; then tail -n 20 $(EQUIV_BUILD)/$(1).out; fi

EQUIV_INPUT_FILES = $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/stages/hints.lec $(EQUIV_INPUTS)/$(EQUIV_MACRO_LIB)

# only exit 0 passes; with no answer the points left open are listed for hints or a run unit by unit
$(EQUIV_BUILD)/net.pass: $(EQUIV_BUILD)/net.yaml $(EQUIV_INPUTS)/net.v $(EQUIV_INPUT_FILES)
	@rm -f $@
	@$(call equiv_run,net,$(EQUIV_NETLIST)); \
	if [ $$status -eq 2 ]; then \
	  ( cd "$$(realpath $(EQUIV_BUILD))" && $(EQUIVALENCE) open --config net.yaml net.open > net.open.log 2>&1 ); \
	  if [ -s $(EQUIV_BUILD)/net.open ]; then echo "left open, in $(EQUIV_BUILD)/net.open:"; head -n 20 $(EQUIV_BUILD)/net.open; \
	  else tail -n 5 $(EQUIV_BUILD)/net.open.log; fi; \
	fi; \
	[ $$status -eq 0 ] && touch $@

# one gate of the placed netlist with another function, which the check must find
$(EQUIV_INPUTS)/bad.v: $(EQUIV_INPUTS)/net.v
	sed '0,/^ $(EQUIV_BAD_FROM) /s// $(EQUIV_BAD_TO) /' $< > $@.new
	@if cmp -s $< $@.new; then echo "no $(EQUIV_BAD_FROM) to change in $<"; exit 1; fi
	@mv $@.new $@
	@echo "$(EQUIV_BAD_FROM) made $(EQUIV_BAD_TO): $$(grep -m 1 '^ $(EQUIV_BAD_TO) ' $@)"

$(EQUIV_BUILD)/bad.refused: $(EQUIV_BUILD)/bad.yaml $(EQUIV_INPUTS)/bad.v $(EQUIV_INPUT_FILES)
	@rm -f $@
	@$(call equiv_run,bad,$(EQUIV_INPUTS)/bad.v); \
	if [ $$status -ne 1 ]; then echo "the check did not refuse $(EQUIV_INPUTS)/bad.v"; exit 1; fi; \
	grep -m 3 -i 'differ' $(EQUIV_BUILD)/bad.out | cut -c 1-300; \
	touch $@
