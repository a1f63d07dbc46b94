# congestion map and macro column crossings of the compact placement, from a global route of the placed database
CONGESTION_DIR = $(COMPACT_BUILD)/congestion
CONGESTION_BAD = $(COMPACT_BUILD)/congestion_bad
CONGESTION_DEF = $(COMPACT_BUILD)/7_detail_place.def
CONGESTION_GUIDES = $(CONGESTION_DIR)/7_congestion.guides
CONGESTION_INPUTS = $(foreach lef,sg13g2_tech sg13g2_stdcell $(IHP_MACRO),--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
  --settings flow/settings.tcl --settings $(GRADE_SETTINGS) --settings $(COMPACT_SETTINGS)
CONGESTION_MAP = python3 flow/congestion_map.py $(CONGESTION_INPUTS)
CONGESTION_CROSSINGS = python3 flow/column_crossings.py $(CONGESTION_INPUTS)

.PHONY: compact-congestion compact-congestion-bad
compact-congestion: $(CONGESTION_DIR)/congestion.txt $(CONGESTION_DIR)/column_crossings.txt

# the placed DEF is written with the database, and naming it as a prerequisite would rerun the compact placement
$(CONGESTION_GUIDES): $(COMPACT_BUILD)/7_detail_place.odb flow/congestion.tcl flow/settings.tcl $(GRADE_SETTINGS) $(COMPACT_SETTINGS)
	@mkdir -p $(@D)
	FLOW_SETTINGS_EXTRA=$(COMPACT_SETTINGS) FLOW_LIB_DIR=$(COMPACT_BUILD)/lib FLOW_IN=$< FLOW_OUT=$(CONGESTION_DIR)/7_congestion \
	  $(LAYOUT_RUN) flow/congestion.tcl > $(CONGESTION_DIR)/7_congestion.log 2>&1 || { tail -n 30 $(CONGESTION_DIR)/7_congestion.log; rm -f $@; exit 1; }

$(CONGESTION_DIR)/congestion.txt: $(CONGESTION_GUIDES) flow/congestion_map.py
	$(CONGESTION_MAP) --def $(CONGESTION_DEF) --guides $< --png $(CONGESTION_DIR)/congestion.png --report $@

$(CONGESTION_DIR)/column_crossings.txt: $(CONGESTION_GUIDES) flow/congestion_map.py flow/column_crossings.py
	$(CONGESTION_CROSSINGS) --def $(CONGESTION_DEF) --guides $< --report $@

# faulty inputs cut from the real ones, each of which must be refused for its own reason
define congestion_refused
	@if $(1) > $(CONGESTION_BAD)/$(2).log 2>&1; then echo "$(2): accepted"; exit 1; fi
	@grep -q '^FAIL $(3)' $(CONGESTION_BAD)/$(2).log || { cat $(CONGESTION_BAD)/$(2).log; echo "$(2): not refused for the expected reason"; exit 1; }
	@echo "$(2): $$(head -n 1 $(CONGESTION_BAD)/$(2).log)"
endef

compact-congestion-bad: $(CONGESTION_GUIDES)
	@mkdir -p $(CONGESTION_BAD)
	@rm -f $(CONGESTION_BAD)/map.png $(CONGESTION_BAD)/map.txt $(CONGESTION_BAD)/crossings.txt
	awk 'NR > 100000 && NF == 5 { print; exit } { print }' $< > $(CONGESTION_BAD)/short.guides
	awk '!done && $$5 == "Metal3" { $$5 = "Metal9"; done = 1 } { print }' $< > $(CONGESTION_BAD)/layer.guides
	awk 'NR == 1 || previous == ")" { $$0 = "other_" $$0 } { previous = $$0; print }' $< > $(CONGESTION_BAD)/foreign.guides
	: > $(CONGESTION_BAD)/empty.guides
	awk -v macros=$$(grep -c '^ *- .* $(IHP_MACRO) ' $(CONGESTION_DEF)) '$$1 == "COMPONENTS" { $$2 -= macros } \
	  $$1 == "-" && $$3 == "$(IHP_MACRO)" { next } { print }' $(CONGESTION_DEF) > $(CONGESTION_BAD)/no_macros.def
	sed '/^DIEAREA/d' $(CONGESTION_DEF) > $(CONGESTION_BAD)/no_die.def
	awk '!done && $$1 == "-" && $$3 == "$(IHP_MACRO)" { for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += 10000; break }; done = 1 } \
	  { print }' $(CONGESTION_DEF) > $(CONGESTION_BAD)/three_columns.def
	$(call congestion_refused,$(CONGESTION_MAP) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/short.guides --png $(CONGESTION_BAD)/map.png --report $(CONGESTION_BAD)/map.txt,map_short,the guide file .* ends inside the guides of net)
	$(call congestion_refused,$(CONGESTION_CROSSINGS) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/short.guides --report $(CONGESTION_BAD)/crossings.txt,crossings_short,the guide file .* ends inside the guides of net)
	$(call congestion_refused,$(CONGESTION_MAP) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/layer.guides --png $(CONGESTION_BAD)/map.png --report $(CONGESTION_BAD)/map.txt,map_layer,guide layer Metal9 of net .* is not a layer of the LEF)
	$(call congestion_refused,$(CONGESTION_CROSSINGS) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/layer.guides --report $(CONGESTION_BAD)/crossings.txt,crossings_layer,guide layer Metal9 of net .* is not a layer of the LEF)
	$(call congestion_refused,$(CONGESTION_MAP) --def $(CONGESTION_BAD)/no_macros.def --guides $< --png $(CONGESTION_BAD)/map.png --report $(CONGESTION_BAD)/map.txt,map_no_macros,.* has 0 macros in 0 columns)
	$(call congestion_refused,$(CONGESTION_CROSSINGS) --def $(CONGESTION_BAD)/no_macros.def --guides $< --report $(CONGESTION_BAD)/crossings.txt,crossings_no_macros,.* places no macro)
	$(call congestion_refused,$(CONGESTION_MAP) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/empty.guides --png $(CONGESTION_BAD)/map.png --report $(CONGESTION_BAD)/map.txt,map_empty,the guide file .* is empty)
	$(call congestion_refused,$(CONGESTION_MAP) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/missing.guides --png $(CONGESTION_BAD)/map.png --report $(CONGESTION_BAD)/map.txt,map_missing,cannot read the guide file)
	$(call congestion_refused,$(CONGESTION_MAP) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/foreign.guides --png $(CONGESTION_BAD)/map.png --report $(CONGESTION_BAD)/map.txt,map_foreign,[0-9]* of the [0-9]* nets in .* are not in)
	$(call congestion_refused,$(CONGESTION_MAP) --def $(CONGESTION_BAD)/no_die.def --guides $< --png $(CONGESTION_BAD)/map.png --report $(CONGESTION_BAD)/map.txt,map_no_die,.* has no DIEAREA)
	$(call congestion_refused,$(CONGESTION_CROSSINGS) --def $(CONGESTION_BAD)/three_columns.def --guides $< --report $(CONGESTION_BAD)/crossings.txt,crossings_three_columns,.* has 9 macros in 3 columns)
	$(call congestion_refused,$(CONGESTION_CROSSINGS) --def $(CONGESTION_DEF) --guides $(CONGESTION_BAD)/missing.guides --report $(CONGESTION_BAD)/crossings.txt,crossings_missing,cannot read the guide file)
	@test ! -e $(CONGESTION_BAD)/map.png && test ! -e $(CONGESTION_BAD)/map.txt && test ! -e $(CONGESTION_BAD)/crossings.txt || \
	  { echo "a refused run left a map or report"; exit 1; }
	@echo "the congestion map and the column crossings refused every faulty input as expected"
