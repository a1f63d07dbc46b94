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

# the list of changed points must refuse a report that found no difference, and one that left a point undecided
eco-compare-bad: $(ECO_COMPARE)/changed.txt
	python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['verdict']='EQUIVALENT'; json.dump(r,open(sys.argv[2],'w'))" \
	  $(ECO_COMPARE)/compare.json $(ECO_COMPARE)/bad_equivalent.json
	python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['diagnosis']['undecided']=1; json.dump(r,open(sys.argv[2],'w'))" \
	  $(ECO_COMPARE)/compare.json $(ECO_COMPARE)/bad_undecided.json
	@for bad in equivalent undecided; do \
	  if python3 tools/eco_points.py $(ECO_COMPARE)/bad_$$bad.json > $(ECO_COMPARE)/bad_$$bad.txt 2>&1; then \
	    echo "the changed points were taken from a report marked $$bad"; exit 1; fi; \
	  cat $(ECO_COMPARE)/bad_$$bad.txt; done
	@echo "the changed points were refused from both faulty reports as expected"

.PHONY: eco-compare-bad
