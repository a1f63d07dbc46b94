# release 1.4: the 135 MHz grade of release 1.3 laid out anew on a compact outline, computed from the
# synthesized netlist at 70% utilization, in a folder of its own from the 1.3 copy of the sources
COMPACT_BUILD ?= build/compact
COMPACT_SETTINGS = compact/settings.tcl
COMPACT_VARS = FLOW_BUILD=$(COMPACT_BUILD) FLOW_SOURCES="$(R13_SOURCES)" FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) \
  FLOW_SETTINGS_EXTRA=$(COMPACT_SETTINGS) FLOW_SETTINGS_READ=$(GRADE_SETTINGS) FLOW_SPARES=1
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)
COMPACT_CONFIG = signoff/neenah_idwt_135_compact.toml
COMPACT_SETTINGS_FILES = --settings flow/settings.tcl --settings $(GRADE_SETTINGS) --settings $(COMPACT_SETTINGS)

# the release flow's stages on the compact outline: make compact-synth, compact-place, compact-route and so on
COMPACT_STAGES = synth floorplan place place-report place-picture place-paths cts route final eco gds paths final-picture
.PHONY: $(addprefix compact-,$(COMPACT_STAGES))
$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(R13_SRC)/applied
	@$(COMPACT_MAKE) $*

# the layout starts from release 1.3's synthesis, which the flow's synthesis of the same copy must repeat exactly
compact-floorplan compact-place compact-place-report compact-place-picture compact-place-paths compact-cts compact-route compact-final compact-eco \
  compact-gds compact-paths compact-final-picture: compact-synth-same
.PHONY: compact-synth-same
compact-synth-same: compact-synth $(R13_BUILD)/1_synth.v
	@cmp $(COMPACT_BUILD)/1_synth.v $(R13_BUILD)/1_synth.v || { echo "the compact synthesis differs from release 1.3's"; exit 1; }

ifneq ($(FLOW_BUILD),$(COMPACT_BUILD))
$(COMPACT_BUILD)/1_synth.v: compact-synth ;
$(COMPACT_BUILD)/3_scan_swap.def $(COMPACT_BUILD)/6_scan_stitch.chains $(COMPACT_BUILD)/7_detail_place.def $(COMPACT_BUILD)/7_detail_place.odb: compact-place ;
$(COMPACT_BUILD)/11_eco.def $(COMPACT_BUILD)/11_eco.odb $(COMPACT_BUILD)/11_eco.v: compact-eco ;
$(COMPACT_BUILD)/12_final.gds: compact-gds ;
endif

# the floorplan check with the compact settings, holding the spare groups to the compact table of the specification
COMPACT_PLACE_CHECK = python3 flow/check_floorplan.py $(COMPACT_SETTINGS_FILES) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --chain-lengths $(GRADE_CHAIN_LENGTHS)
COMPACT_SPARE_LOGS = build/checks_compact/spares

.PHONY: compact-place-check compact-place-check-placed compact-place-check-bad
compact-place-check-placed: $(COMPACT_BUILD)/3_scan_swap.def $(COMPACT_BUILD)/7_detail_place.def
	$(COMPACT_PLACE_CHECK) --floorplan $(COMPACT_BUILD)/3_scan_swap.def --placed $(COMPACT_BUILD)/7_detail_place.def \
	  --spares doc/specification.rst --spare-table compact

compact-place-check: compact-place-check-placed $(COMPACT_BUILD)/11_eco.def
	$(COMPACT_PLACE_CHECK) --floorplan $(COMPACT_BUILD)/3_scan_swap.def --placed $(COMPACT_BUILD)/11_eco.def \
	  --spares doc/specification.rst --spare-table compact

# the check must refuse a compact spare table with a group moved, one left out, one with other masters and one too many,
# a layout with a spare input off its tie net, a spare output connected and a spare flop, and the grade's 52% and spare table
compact-place-check-bad: $(COMPACT_BUILD)/3_scan_swap.def $(COMPACT_BUILD)/7_detail_place.def tests/cases/spares_compact_bad.awk \
  tests/cases/spares_bad.sed
	@mkdir -p $(COMPACT_SPARE_LOGS)/bad
	awk -f tests/cases/spares_compact_bad.awk doc/specification.rst > $(COMPACT_SPARE_LOGS)/bad/specification.rst
	@grep -q '^g19 ' $(COMPACT_SPARE_LOGS)/bad/specification.rst || { echo "tests/cases/spares_compact_bad.awk left the spare table unchanged"; exit 1; }
	sed -f tests/cases/spares_bad.sed $(COMPACT_BUILD)/7_detail_place.def > $(COMPACT_SPARE_LOGS)/bad/7_detail_place.def
	@grep -q '( PIN test_mode ) ( spare_g04_1 A ) ( spare_g05_10 X )' $(COMPACT_SPARE_LOGS)/bad/7_detail_place.def \
	  && grep -q 'spare_g06_11 sg13g2_dfrbpq_1' $(COMPACT_SPARE_LOGS)/bad/7_detail_place.def || { echo "tests/cases/spares_bad.sed left the layout unchanged"; exit 1; }
	@if $(COMPACT_PLACE_CHECK) --floorplan $(COMPACT_BUILD)/3_scan_swap.def --placed $(COMPACT_SPARE_LOGS)/bad/7_detail_place.def \
	  --spares $(COMPACT_SPARE_LOGS)/bad/specification.rst --spare-table compact > $(COMPACT_SPARE_LOGS)/bad/place_check.log; then \
	  echo "the floorplan check passed the faulty compact spare table and layout"; exit 1; fi
	@grep '^FAIL' $(COMPACT_SPARE_LOGS)/bad/place_check.log
	@for fault in "spare group g05 stands at" "spare spare_g12_1 (sg13g2_nand2_2) is not in the spare table" \
	  "spare spare_g14_1 is a sg13g2_nand2_2, the spare table lists sg13g2_nor2_2" "spare group g19 is not in the layout" \
	  "input A of spare spare_g04_1 is on test_mode" "output X of spare spare_g05_10 drives net test_mode" \
	  "spare spare_g06_11 is a sequential cell"; do \
	  grep -qF "$$fault" $(COMPACT_SPARE_LOGS)/bad/place_check.log || { echo "the floorplan check missed: $$fault"; exit 1; }; done
	@if python3 flow/check_floorplan.py --settings flow/settings.tcl --settings $(GRADE_SETTINGS) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_DIR)/lef/$(IHP_MACRO).lef --floorplan $(COMPACT_BUILD)/3_scan_swap.def --placed $(COMPACT_BUILD)/7_detail_place.def \
	  --spares doc/specification.rst > $(COMPACT_SPARE_LOGS)/bad/grade.log; then \
	  echo "the floorplan check passed the compact layout against the grade's settings and spare table"; exit 1; fi
	@grep -c '^FAIL' $(COMPACT_SPARE_LOGS)/bad/grade.log
	@for fault in "utilization at the floorplan is 0.701, target 0.52" "spare group g32 is not in the layout"; do \
	  grep -qF "$$fault" $(COMPACT_SPARE_LOGS)/bad/grade.log || { echo "the floorplan check missed: $$fault"; exit 1; }; done
	@echo "the floorplan check refused the faulty compact spare table and layout and the grade's targets as expected"

# the compact spare table of the specification, written from the compact placed layout and compared with it
COMPACT_SPARE_TABLE = python3 flow/spare_table.py --def $(COMPACT_BUILD)/7_detail_place.def --table compact

.PHONY: spares-compact spares-compact-check
spares-compact: $(COMPACT_BUILD)/7_detail_place.def
	$(COMPACT_SPARE_TABLE) --spec doc/specification.rst

spares-compact-check: $(COMPACT_BUILD)/7_detail_place.def
	$(COMPACT_SPARE_TABLE) --spec doc/specification.rst --check

# constraints of the compact layout on its placement
.PHONY: early-compact compact-flow-ci
early-compact: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_BUILD)/7_detail_place.def --out build/signoff/early_compact

# the compact flow through placement with its report, paths, congestion, spare table and floorplan checks
compact-flow-ci: compact-place-report compact-place-paths compact-congestion compact-congestion-bad spares-compact-check \
  compact-place-check-placed compact-place-check-bad early-compact

# pictures of the compact layout for the documents, cut to 32 colours so that they are small enough to commit
.PHONY: compact-pictures
compact-pictures: doc/compact_layout.png doc/compact_placement.png doc/compact_congestion.png

doc/compact_layout.png: compact-final-picture
	$(IMAGE_RUN) $(COMPACT_BUILD)/11_eco.png -colors 32 PNG8:$@

doc/compact_placement.png: compact-place-picture
	$(IMAGE_RUN) $(COMPACT_BUILD)/7_detail_place.png -resize 800x -colors 32 PNG8:$@

doc/compact_congestion.png: compact-congestion
	$(IMAGE_RUN) $(CONGESTION_DIR)/congestion.png -resize 800x -colors 32 PNG8:$@
