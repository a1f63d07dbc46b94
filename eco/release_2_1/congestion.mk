# congestion map and macro column crossings of the 2.1 placement, from a global route of the placed database
R21_CONGESTION_DIR = $(R21_BUILD)/congestion
R21_CONGESTION_DEF = $(R21_BUILD)/7_detail_place.def
R21_CONGESTION_GUIDES = $(R21_CONGESTION_DIR)/7_congestion.guides
R21_CONGESTION_INPUTS = $(foreach lef,sg13g2_tech sg13g2_stdcell $(R21_MACRO),--lef $(PLATFORM_DIR)/lef/$(lef).lef) $(R21_SETTINGS_FILES)

.PHONY: r21-congestion
r21-congestion: $(R21_CONGESTION_DIR)/congestion.txt $(R21_CONGESTION_DIR)/column_crossings.txt

# the placed DEF is written with the database, and naming it as a prerequisite would rerun the placement
$(R21_CONGESTION_GUIDES): $(R21_BUILD)/7_detail_place.odb flow/congestion.tcl flow/settings.tcl $(GRADE_SETTINGS) $(R20_SETTINGS) $(R21_SETTINGS)
	@mkdir -p $(@D)
	FLOW_SETTINGS_EXTRA=$(R21_SETTINGS) FLOW_LIB_DIR=$(R21_LIB_DIR) FLOW_IN=$< FLOW_OUT=$(R21_CONGESTION_DIR)/7_congestion \
	  $(LAYOUT_RUN) flow/congestion.tcl > $(R21_CONGESTION_DIR)/7_congestion.log 2>&1 || { tail -n 30 $(R21_CONGESTION_DIR)/7_congestion.log; rm -f $@; exit 1; }

$(R21_CONGESTION_DIR)/congestion.txt: $(R21_CONGESTION_GUIDES) flow/congestion_map.py
	python3 flow/congestion_map.py $(R21_CONGESTION_INPUTS) --def $(R21_CONGESTION_DEF) --guides $< \
	  --png $(R21_CONGESTION_DIR)/congestion.png --report $@

$(R21_CONGESTION_DIR)/column_crossings.txt: $(R21_CONGESTION_GUIDES) flow/congestion_map.py flow/column_crossings.py
	python3 flow/column_crossings.py $(R21_CONGESTION_INPUTS) --def $(R21_CONGESTION_DEF) --guides $< --report $@
