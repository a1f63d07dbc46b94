# rows, placed cells and density of the regions around the macro columns of the 2.1 placement
R21_REGIONS_DIR ?= $(R21_BUILD)/regions
R21_REGIONS = python3 flow/regions.py $(foreach lef,sg13g2_tech sg13g2_stdcell $(R21_MACRO),--lef $(PLATFORM_DIR)/lef/$(lef).lef)

.PHONY: r21-regions r21-regions-bad
r21-regions: $(R21_REGIONS_DIR)/regions.txt

$(R21_REGIONS_DIR)/regions.txt: $(R21_BUILD)/7_detail_place.def flow/regions.py flow/congestion_map.py
	@mkdir -p $(@D)
	$(R21_REGIONS) --def $< --report $@

# the placement with its macros taken out must be refused
R21_REGIONS_BAD = $(R21_REGIONS_DIR)/bad
r21-regions-bad: $(R21_BUILD)/7_detail_place.def flow/regions.py
	@mkdir -p $(R21_REGIONS_BAD)
	awk 'FNR == NR {if ($$3 == "$(R21_MACRO)") removed++; next} $$1 == "COMPONENTS" {$$2 -= removed} $$3 != "$(R21_MACRO)"' \
	  $< $< > $(R21_REGIONS_BAD)/no_macros.def
	@if $(R21_REGIONS) --def $(R21_REGIONS_BAD)/no_macros.def > $(R21_REGIONS_BAD)/regions.log; then \
	  cat $(R21_REGIONS_BAD)/regions.log; echo "the regions were taken from a placement without macros"; exit 1; fi
	@grep '^FAIL' $(R21_REGIONS_BAD)/regions.log
	@grep -q "places no macros" $(R21_REGIONS_BAD)/regions.log || { echo "the placement without macros failed for another reason"; exit 1; }
	@echo "the regions refused a placement without macros as expected"
