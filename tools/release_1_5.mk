# release 1.5 isolation proof
R15_PROOF ?= $(R15_BUILD)/proof
R15_PROOF_CANDIDATE ?= $(R15_BUILD)/1_synth.v
R15_PROOF_WALL_S ?= 1800
R15_PROOF_THREADS ?= $(FLOW_THREADS)

# the golden is release 1.3's synthesis, not its rtl reference. The reference writes each rtl register as one word
# cell under a made-up name (_4429_ for u_regs.read_high), which a paired job cannot match to the flops by name, and
# the checker refuses a reference as the candidate. Both files are named by absolute path, so that no rule of the
# release flow remakes them.
R15_PROOF_GOLDEN = $(abspath $(R13_BUILD))/1_synth.v
R15_PROOF_MACRO_LIB = $(abspath $(FLOW_LIB_DIR))/$(EQUIV_MACRO_LIB)

define r15_proof_job
input_paths:
  - ['inputs/released.v']
  - ['inputs/$(1).v']
verilog_design1_top: '$(FLOW_TOP)'
verilog_design2_top: '$(FLOW_TOP)'
liberty_files: ['$(IHP_STDCELL_LIB)', 'inputs/$(EQUIV_MACRO_LIB)']

# release 1.5 keeps every register of 1.3 under its name, so each is matched one to one and compared on all its pins
registers: paired

# a gated flop takes its D only in cycles in which its clock gate is enabled and keeps its own value in the others,
# so the zero that an isolating cell forces while the gate is off is never loaded
clock_gates: as_enables

# with two clocks the guard against pulses is off, so glitches and crossings go unjudged
clock: ['clk', 'pclk']
control_rule: off

# scan_en turns every clock gate on while the isolating cells follow the functional enable alone. In shift the scan
# mux, inserted in the layout, feeds the flops, and in capture scan_en is 0.
constants: {scan_en: 0}

# every differing point is listed, so that a refusal can be held against the register group
max_reported_differences: 10000

budget_wall_s: $(R15_PROOF_WALL_S)
threads: $(R15_PROOF_THREADS)
report_json: $(1).json
log_file: $(1).log
endef

# inputs, one folder below the checker's own
$(R15_PROOF)/inputs:
	mkdir -p $@

# copies are renewed whenever their content differs, since the netlist variables can name older files
$(R15_PROOF)/inputs/released.v: $(R15_PROOF_GOLDEN) FLOW_FORCE | $(R15_PROOF)/inputs
	@cmp -s $< $@ || cp $< $@

$(R15_PROOF)/inputs/$(EQUIV_MACRO_LIB): $(R15_PROOF_MACRO_LIB) FLOW_FORCE | $(R15_PROOF)/inputs
	@cmp -s $< $@ || cp $< $@

$(R15_PROOF)/inputs/candidate.v: $(R15_PROOF_CANDIDATE) FLOW_FORCE | $(R15_PROOF)/inputs
	@cmp -s $< $@ || cp $< $@

$(R15_PROOF)/%.yaml: FLOW_FORCE | $(R15_PROOF)/inputs
	$(file >$@.new,$(call r15_proof_job,$*))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

R15_PROOF_INPUTS = $(R15_PROOF)/inputs/released.v $(R15_PROOF)/inputs/$(EQUIV_MACRO_LIB)

# one run of job $(1) on netlist $(2), its exit status left in status
r15_proof_run = rm -f $(R15_PROOF)/$(1).out $(R15_PROOF)/$(1).log $(R15_PROOF)/$(1).json; start=$$(date +%s); \
	( cd "$$(realpath $(R15_PROOF))" && $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1 ); status=$$?; \
	echo "proof of $(2) against release 1.3: exit $$status after $$(( $$(date +%s) - start )) s"; \
	sed -n -e 's/.*\] Verdict: /verdict: /p' -e 's/.*\] diagnosis: points that differ/points that differ/p' $(R15_PROOF)/$(1).out | cut -c 1-500; \
	if [ $$status -gt 2 ]; then tail -n 20 $(R15_PROOF)/$(1).out; fi

# only exit 0 passes
$(R15_PROOF)/candidate.pass: $(R15_PROOF)/candidate.yaml $(R15_PROOF)/inputs/candidate.v $(R15_PROOF_INPUTS)
	@rm -f $@
	@$(call r15_proof_run,candidate,$(R15_PROOF_CANDIDATE)); [ $$status -eq 0 ] && touch $@

.PHONY: r15-proof r15-proof-bad r15-proof-layout
r15-proof: $(R15_PROOF)/candidate.pass

# faulty copy: the raster entries' isolation is the only one instantiated once, and its select is inverted
R15_WRONG = build/r15_wrong_select
R15_WRONG_FILE = rtl/raster.sv
R15_WRONG_GROUP = u_raster\.entry\[[0-9]+\]\.value\[[0-9]+\]

$(R15_WRONG)/src/applied: $(R15_SRC)/applied
	rm -rf $(R15_WRONG)/src
	mkdir -p $(R15_WRONG)/src
	cp -r $(R15_SRC)/rtl $(R15_WRONG)/src/
	sed -i '/ u_isolate (/s/\.enable(\([^()]*\))/.enable(!(\1))/' $(R15_WRONG)/src/$(R15_WRONG_FILE)
	@changed=$$(diff $(R15_SRC)/$(R15_WRONG_FILE) $(R15_WRONG)/src/$(R15_WRONG_FILE) | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "$$changed isolation selects inverted in $(R15_WRONG)/src/$(R15_WRONG_FILE), not one"; exit 1; fi
	@diff $(R15_SRC)/$(R15_WRONG_FILE) $(R15_WRONG)/src/$(R15_WRONG_FILE) | grep '^>' | sed 's/^> */inverted: /'
	@touch $@

ifneq ($(FLOW_BUILD),$(R15_WRONG))
$(R15_WRONG)/1_synth.v: $(R15_WRONG)/src/applied
	@$(MAKE) --no-print-directory FLOW_BUILD=$(R15_WRONG) FLOW_SOURCES="$(addprefix $(R15_WRONG)/src/,$(R15_WRAPPERS) $(FLOW_SOURCES))" \
	  FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) synth
endif

$(R15_PROOF)/inputs/wrong_select.v: $(R15_WRONG)/1_synth.v FLOW_FORCE | $(R15_PROOF)/inputs
	@cmp -s $< $@ || cp $< $@

# the proof must end with exit 1 and refuse every register of the group whose select is inverted, and no other
$(R15_PROOF)/wrong_select.refused: $(R15_PROOF)/wrong_select.yaml $(R15_PROOF)/inputs/wrong_select.v $(R15_PROOF_INPUTS)
	@rm -f $@
	@$(call r15_proof_run,wrong_select,$(R15_WRONG)/1_synth.v); \
	if [ $$status -ne 1 ]; then echo "the proof did not refuse $(R15_WRONG)/1_synth.v"; exit 1; fi
	@grep -q '\] Verdict: NOT-EQUIVALENT' $(R15_PROOF)/wrong_select.out || { echo "exit 1 without a NOT-EQUIVALENT verdict"; exit 1; }
	@refused=$$(python3 -c "import json, sys; found = json.load(open(sys.argv[1]))['diagnosis']; \
	  open(sys.argv[2], 'w').writelines(sorted({point['candidate'].rpartition(':')[0] + '\n' for point in found['failing']})); \
	  print(found['failing_found'])" $(R15_PROOF)/wrong_select.json $(R15_PROOF)/wrong_select.registers); \
	listed=$$(wc -l < $(R15_PROOF)/wrong_select.registers); \
	outside=$$(grep -cvE '^$(R15_WRONG_GROUP)\$$_' $(R15_PROOF)/wrong_select.registers); \
	group=$$(grep -cE '^ *[a-z0-9_]+ \\$(R15_WRONG_GROUP)\$$_' $(R15_PROOF)/inputs/wrong_select.v); \
	echo "refused: $$refused registers of the $$group in the group, and $$outside of the $$listed listed lie outside it"; \
	head -n 3 $(R15_PROOF)/wrong_select.registers; \
	[ "$$listed" -gt 0 ] && [ "$$outside" -eq 0 ] && [ "$$refused" -eq "$$group" ] \
	  || { echo "the proof did not refuse exactly the registers of $(R15_WRONG_GROUP)"; exit 1; }
	@touch $@

r15-proof-bad: $(R15_PROOF)/wrong_select.refused

# routed eco netlist against the 1.5 rtl, as for release 1.0's placed netlist
R15_PROOF_NETLIST ?= $(R15_BUILD)/14_fix.v
R15_PROOF_SOURCES ?= $(R15_SOURCES)
R15_PROOF_COPY ?= $(R15_SRC)/applied
R15_PROOF_STAGES ?= $(R15_BUILD)/1_synth_stages
R15_LAYOUT_PROOF ?= $(R15_PROOF)/layout

$(R15_LAYOUT_PROOF)/sources.txt: FLOW_FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(R15_PROOF_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15_LAYOUT_PROOF)/inputs/ref.v: $(R15_LAYOUT_PROOF)/sources.txt $(R15_PROOF_COPY) $(R15_PROOF_SOURCES) $(IHP_STDCELL_LIB) \
  $(R15_PROOF_MACRO_LIB) tools/release_1_5.mk
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(FLOW_TOP) --lib $(IHP_STDCELL_LIB) --lib $(R15_PROOF_MACRO_LIB) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  --findings $(@D)/ref.findings -o $@ $(R15_PROOF_SOURCES) > $(R15_LAYOUT_PROOF)/ref.log 2>&1 \
	  || { tail -n 30 $(R15_LAYOUT_PROOF)/ref.log; rm -f $@; exit 1; }

$(R15_LAYOUT_PROOF)/inputs/layout.v: $(R15_PROOF_NETLIST) FLOW_FORCE tools/release_1_5.mk
	@mkdir -p $(@D)
	@sed -e '/^ *$(EQUIV_SCAN_OUTPUT),$$/d' -e 's/^ output \(.*\) $(EQUIV_SCAN_OUTPUT);$$/ wire \1 $(EQUIV_SCAN_OUTPUT);/' $< > $@.new
	@if grep -qE '^ *(output .*)?$(EQUIV_SCAN_OUTPUT)[,;)]' $@.new; then echo "$(EQUIV_SCAN_OUTPUT) is still a port of $@.new"; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15_LAYOUT_PROOF)/inputs/stages/hints.lec: $(R15_PROOF_STAGES)/hints.lec FLOW_FORCE
	@if ! diff -rq $(R15_PROOF_STAGES) $(@D) > /dev/null 2>&1; then \
	  rm -rf $(@D); mkdir -p $(R15_LAYOUT_PROOF)/inputs; cp -r $(R15_PROOF_STAGES) $(@D); fi

$(R15_LAYOUT_PROOF)/inputs/$(EQUIV_MACRO_LIB): $(R15_PROOF_MACRO_LIB) FLOW_FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(R15_LAYOUT_PROOF)/layout.yaml: tools/equiv.yaml.in tools/release_1_5.mk
	@mkdir -p $(@D)
	sed -e 's|@NAME@|layout|g' -e 's|@TOP@|$(FLOW_TOP)|g' -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e 's|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|' \
	  -e 's|@WALL@|$(R15_PROOF_WALL_S)|' -e 's|@THREADS@|$(R15_PROOF_THREADS)|' $< > $@

# only exit 0 passes; with no answer the points left open are listed
$(R15_LAYOUT_PROOF)/layout.pass: $(R15_LAYOUT_PROOF)/layout.yaml $(R15_LAYOUT_PROOF)/inputs/layout.v $(R15_LAYOUT_PROOF)/inputs/ref.v \
  $(R15_LAYOUT_PROOF)/inputs/stages/hints.lec $(R15_LAYOUT_PROOF)/inputs/$(EQUIV_MACRO_LIB)
	@rm -f $@ $(R15_LAYOUT_PROOF)/layout.out $(R15_LAYOUT_PROOF)/layout.log $(R15_LAYOUT_PROOF)/layout.json
	@start=$$(date +%s); \
	( cd "$$(realpath $(R15_LAYOUT_PROOF))" && $(EQUIVALENCE) --config layout.yaml > layout.out 2>&1 ); status=$$?; \
	echo "proof of $(R15_PROOF_NETLIST) against its rtl: exit $$status after $$(( $$(date +%s) - start )) s"; \
	sed -n 's/.*\] Verdict: /verdict: /p' $(R15_LAYOUT_PROOF)/layout.out | cut -c 1-500; \
	if [ $$status -gt 2 ]; then tail -n 20 $(R15_LAYOUT_PROOF)/layout.out; fi; \
	if [ $$status -eq 2 ]; then \
	  ( cd "$$(realpath $(R15_LAYOUT_PROOF))" && $(EQUIVALENCE) open --config layout.yaml layout.open > layout.open.log 2>&1 ); \
	  if [ -s $(R15_LAYOUT_PROOF)/layout.open ]; then echo "left open, in $(R15_LAYOUT_PROOF)/layout.open:"; head -n 20 $(R15_LAYOUT_PROOF)/layout.open; \
	  else tail -n 5 $(R15_LAYOUT_PROOF)/layout.open.log; fi; \
	fi; \
	[ $$status -eq 0 ] && touch $@

r15-proof-layout: $(R15_LAYOUT_PROOF)/layout.pass
