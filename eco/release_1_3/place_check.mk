# floorplan check of release 1.3 on the grade's floorplan, spare table and chain lengths, with the spare gates
# that the metal change uses held to the used spares table of the specification
R13_PLACE_LAYOUT ?= $(R13_BUILD)/13_metal.def
R13_PLACE_CHECKS = build/checks_r13/place
R13_PLACE_CHECK = $(PLACE_CHECK) --floorplan $(GRADE_BUILD)/3_scan_swap.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --spares doc/specification.rst --used-spares doc/specification.rst \
  --chain-lengths $(GRADE_CHAIN_LENGTHS)

.PHONY: place-check-r13 place-check-r13-bad
place-check-r13: $(GRADE_BUILD)/3_scan_swap.def $(R13_PLACE_LAYOUT)
	$(R13_PLACE_CHECK) --placed $(R13_PLACE_LAYOUT)

# the check must refuse a used spare input on another net, an unused spare input off its tie net
# and eco13_read_low_8 without its flop
R13_USED_SPARES_BAD = $(R13_PLACE_CHECKS)/bad
place-check-r13-bad: $(GRADE_BUILD)/3_scan_swap.def $(R13_PLACE_LAYOUT) tests/cases/used_spares_bad.sed
	@mkdir -p $(R13_USED_SPARES_BAD)
	sed -f tests/cases/used_spares_bad.sed $(R13_PLACE_LAYOUT) > $(R13_USED_SPARES_BAD)/13_metal.def
	@grep -qF '( PIN test_mode ) ( spare_g32_7 A )' $(R13_USED_SPARES_BAD)/13_metal.def \
	  && grep -qF -- '- _02957_ ( spare_g32_8 A )' $(R13_USED_SPARES_BAD)/13_metal.def \
	  && grep -qF -- '- _02955_ ( u_regs.read_low\[8\]$$_DFF_PP0_ D )' $(R13_USED_SPARES_BAD)/13_metal.def \
	  || { echo "tests/cases/used_spares_bad.sed left the layout unchanged"; exit 1; }
	@if $(R13_PLACE_CHECK) --placed $(R13_USED_SPARES_BAD)/13_metal.def > $(R13_USED_SPARES_BAD)/place_check.log; then \
	  echo "the floorplan check passed the faulty used spares"; exit 1; fi
	@grep '^FAIL' $(R13_USED_SPARES_BAD)/place_check.log
	@for fault in "pin A of used spare spare_g32_7 is on test_mode, the used spares table lists _02957_" \
	  "input A of spare spare_g32_8 is on _02957_" \
	  'eco13_read_low_8 does not reach pin D of u_regs.read_low[8]$$_DFF_PP0_, which is on _02955_'; do \
	  grep -qF "$$fault" $(R13_USED_SPARES_BAD)/place_check.log || { echo "the floorplan check missed: $$fault"; exit 1; }; done
	@echo "the floorplan check refused the faulty used spares as expected"

# a stand-in for the 1.3 layout until it is routed, for make place-check-r13 R13_PLACE_LAYOUT=$(R13_PLACE_CHECKS)/13_metal_sim.def
$(R13_PLACE_CHECKS)/13_metal_sim.def: $(GRADE_BUILD)/11_eco.def tests/cases/used_spares_r13.awk
	@mkdir -p $(@D)
	awk -f tests/cases/used_spares_r13.awk $< > $@
