# rows, placed cells and density of the regions around the macro columns of the 2.0 placement
R20_REGIONS_DIR ?= $(R20_BUILD)/regions
R20_REGIONS = python3 flow/regions.py $(foreach lef,sg13g2_tech sg13g2_stdcell $(R20_MACRO),--lef $(PLATFORM_DIR)/lef/$(lef).lef)

.PHONY: r20-regions r20-regions-bad
r20-regions: $(R20_REGIONS_DIR)/regions.txt

$(R20_REGIONS_DIR)/regions.txt: $(R20_BUILD)/7_detail_place.def flow/regions.py flow/congestion_map.py
	@mkdir -p $(@D)
	$(R20_REGIONS) --def $< --report $@

# the placement with its macros taken out must be refused
R20_REGIONS_BAD = $(R20_REGIONS_DIR)/bad
r20-regions-bad: $(R20_BUILD)/7_detail_place.def flow/regions.py
	@mkdir -p $(R20_REGIONS_BAD)
	awk 'FNR == NR {if ($$3 == "$(R20_MACRO)") removed++; next} $$1 == "COMPONENTS" {$$2 -= removed} $$3 != "$(R20_MACRO)"' \
	  $< $< > $(R20_REGIONS_BAD)/no_macros.def
	@if $(R20_REGIONS) --def $(R20_REGIONS_BAD)/no_macros.def > $(R20_REGIONS_BAD)/regions.log; then \
	  cat $(R20_REGIONS_BAD)/regions.log; echo "the regions were taken from a placement without macros"; exit 1; fi
	@grep '^FAIL' $(R20_REGIONS_BAD)/regions.log
	@grep -q "places no macros" $(R20_REGIONS_BAD)/regions.log || { echo "the placement without macros failed for another reason"; exit 1; }
	@echo "the regions refused a placement without macros as expected"
