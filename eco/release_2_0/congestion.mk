# congestion map and macro column crossings of the 2.0 placement, from a global route of the placed database
R20_CONGESTION_DIR = $(R20_BUILD)/congestion
R20_CONGESTION_DEF = $(R20_BUILD)/7_detail_place.def
R20_CONGESTION_GUIDES = $(R20_CONGESTION_DIR)/7_congestion.guides
R20_CONGESTION_INPUTS = $(foreach lef,sg13g2_tech sg13g2_stdcell $(R20_MACRO),--lef $(PLATFORM_DIR)/lef/$(lef).lef) $(R20_SETTINGS_FILES)

.PHONY: r20-congestion
r20-congestion: $(R20_CONGESTION_DIR)/congestion.txt $(R20_CONGESTION_DIR)/column_crossings.txt

# the placed DEF is written with the database, and naming it as a prerequisite would rerun the placement
$(R20_CONGESTION_GUIDES): $(R20_BUILD)/7_detail_place.odb flow/congestion.tcl flow/settings.tcl $(GRADE_SETTINGS) $(R20_SETTINGS)
	@mkdir -p $(@D)
	FLOW_SETTINGS_EXTRA=$(R20_SETTINGS) FLOW_LIB_DIR=$(R20_LIB_DIR) FLOW_IN=$< FLOW_OUT=$(R20_CONGESTION_DIR)/7_congestion \
	  $(LAYOUT_RUN) flow/congestion.tcl > $(R20_CONGESTION_DIR)/7_congestion.log 2>&1 || { tail -n 30 $(R20_CONGESTION_DIR)/7_congestion.log; rm -f $@; exit 1; }

$(R20_CONGESTION_DIR)/congestion.txt: $(R20_CONGESTION_GUIDES) flow/congestion_map.py
	python3 flow/congestion_map.py $(R20_CONGESTION_INPUTS) --def $(R20_CONGESTION_DEF) --guides $< \
	  --png $(R20_CONGESTION_DIR)/congestion.png --report $@

$(R20_CONGESTION_DIR)/column_crossings.txt: $(R20_CONGESTION_GUIDES) flow/congestion_map.py flow/column_crossings.py
	python3 flow/column_crossings.py $(R20_CONGESTION_INPUTS) --def $(R20_CONGESTION_DEF) --guides $< --report $@
