# register-by-register comparison of the released and the patched synthesis: the checker pairs registers by name
# and lists every compare point whose function differs, which the functional eco takes as its changed points
ECO_COMPARE_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_LIB_DIR)/$(IHP_MACRO)_slow_1p08V_125C.lib

$(ECO_COMPARE)/changed.txt: $(call flow_hash,$(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_COMPARE_LIBERTY) tools/eco.mk tools/eco_points.py)
	rm -rf $(ECO_COMPARE)
	@mkdir -p $(ECO_COMPARE)/inputs
	cp $(FLOW_BUILD)/1_synth.v $(ECO_COMPARE)/inputs/released.v
	cp $(ECO_BUILD)/1_synth.v $(ECO_COMPARE)/inputs/patched.v
	cp $(ECO_COMPARE_LIBERTY) $(ECO_COMPARE)/inputs/
	@cd "$$(realpath $(ECO_COMPARE))" && $(EQUIVALENCE) inputs/released.v inputs/patched.v --top $(FLOW_TOP) \
	  $(foreach lib,$(ECO_COMPARE_LIBERTY),--lib inputs/$(notdir $(lib))) --paired --clock clk --clock pclk \
	  --threads $(FLOW_THREADS) --report compare.json --log compare.log > compare.out 2>&1; status=$$?; \
	  sed -n '/^NOT-EQUIVALENT\|^EQUIVALENT/,$$p' compare.out | cut -c 1-200 | head -n 6; \
	  if [ $$status -ne 1 ]; then echo "the comparison ended with exit $$status, not with a list of differences"; exit 1; fi
	python3 tools/eco_points.py $(ECO_COMPARE)/compare.json > $@.new
	@mv $@.new $@
	@echo "$$(wc -l < $@) changed points in $@"

.PHONY: eco-compare
eco-compare: $(ECO_COMPARE)/changed.txt
