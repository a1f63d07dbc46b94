# release 1.3: register-by-register comparison of the release 1.2 synthesis and the 1.3 synthesis. The checker pairs
# registers by name and lists every compare point whose function differs; only the next state of read_low[8]
# (apb_prdata[8]) may differ, and any other point stops the metal-only change.
R13_COMPARE ?= $(R13_BUILD)/compare
R13_COMPARE_PATCHED ?= $(R13_BUILD)/1_synth.v
R13_CHANGED_ALLOWED = u_regs.read_low[8]$$_DFF_PP0_ D

$(R13_COMPARE)/changed.txt: $(call flow_hash,$(GRADE_BUILD)/1_synth.v $(R13_COMPARE_PATCHED) $(ECO_COMPARE_LIBERTY) tools/release_1_3.mk tools/eco_points.py)
	rm -rf $(R13_COMPARE)
	@mkdir -p $(R13_COMPARE)/inputs
	cp $(GRADE_BUILD)/1_synth.v $(R13_COMPARE)/inputs/released.v
	cp $(R13_COMPARE_PATCHED) $(R13_COMPARE)/inputs/patched.v
	cp $(ECO_COMPARE_LIBERTY) $(R13_COMPARE)/inputs/
	@cd "$$(realpath $(R13_COMPARE))" && $(EQUIVALENCE) inputs/released.v inputs/patched.v --top $(FLOW_TOP) \
	  $(foreach lib,$(ECO_COMPARE_LIBERTY),--lib inputs/$(notdir $(lib))) --paired --clock clk --clock pclk \
	  --threads $(FLOW_THREADS) --report compare.json --log compare.log > compare.out 2>&1; status=$$?; \
	  sed -n '/^NOT-EQUIVALENT\|^EQUIVALENT/,$$p' compare.out | cut -c 1-200 | head -n 6; \
	  if [ $$status -ne 1 ]; then echo "the comparison ended with exit $$status, not with a list of differences"; exit 1; fi
	python3 tools/eco_points.py $(R13_COMPARE)/compare.json > $@.new
	@if [ "$$(cat $@.new)" != '$(R13_CHANGED_ALLOWED)' ]; then echo 'release 1.3 may change only $(R13_CHANGED_ALLOWED); the comparison lists:'; \
	  cat $@.new; rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@echo "the only changed point is $$(cat $@)"

.PHONY: r13-compare
r13-compare: $(R13_COMPARE)/changed.txt
