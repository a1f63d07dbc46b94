# flop power of a sign-off run by clocked share, register group and isolation point, for release 1.4 by default
POWER_SIGNOFF ?= build/signoff/neenah_idwt_135_compact
POWER_NETLIST ?= build/compact/11_eco.v
POWER_GROUPS ?= eco/release_1_5/groups.txt
POWER_CLOCK_HZ ?= 135e6
POWER_NAME ?= split_1_4
POWER_DIR ?= build/r15/power

# the libraries that the run's power check read, taken when a recipe runs
POWER_LIBERTY ?= $(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(POWER_SIGNOFF)/power/power.tcl 2> /dev/null | tr -d '"')
POWER_INPUTS = $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_SIGNOFF)/report.json \
  $(POWER_NETLIST) $(POWER_GROUPS) scripts/flop_power.py
POWER_SPLIT = python3 scripts/flop_power.py --netlist $(POWER_NETLIST) --report $(POWER_SIGNOFF)/report.json \
  --clock-hz $(POWER_CLOCK_HZ) $(addprefix --liberty ,$(POWER_LIBERTY))

.PHONY: power-split-1-4 power-split-bad
power-split-1-4: $(POWER_DIR)/$(POWER_NAME).txt

$(POWER_DIR)/$(POWER_NAME).txt $(POWER_DIR)/$(POWER_NAME).rst &: $(POWER_INPUTS)
	@test -n "$(POWER_LIBERTY)" || { echo "no libraries in $(POWER_SIGNOFF)/power/power.tcl"; exit 1; }
	@mkdir -p $(POWER_DIR)
	$(POWER_SPLIT) --instances $(POWER_SIGNOFF)/power/instances.tsv --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --groups $(POWER_GROUPS) --out $(POWER_DIR)/$(POWER_NAME).txt --rst $(POWER_DIR)/$(POWER_NAME).rst

# the split must refuse a flop left out of instances.tsv, an SRAM with its power doubled, a flop's D entry left out
# of the activity, a garbled activity line and a group pattern that matches no flop
POWER_BAD = $(POWER_DIR)/bad

# $(call power_refused,case,instances,activity,groups,expected FAIL text)
define power_refused
	@if $(POWER_SPLIT) --instances $(2) --activity $(3) --groups $(4) --out $(POWER_BAD)/$(1).txt > $(POWER_BAD)/$(1).log; then \
	  echo "the flop power split passed $(1)"; exit 1; fi
	@grep '^FAIL' $(POWER_BAD)/$(1).log
	@grep -qF '$(strip $(5))' $(POWER_BAD)/$(1).log || { echo "the flop power split missed $(1): $(strip $(5))"; exit 1; }
endef

power-split-bad: $(POWER_INPUTS) tests/cases/power_instances_bad.awk tests/cases/power_activity_bad.awk \
  tests/cases/power_groups_bad.sed
	@test -n "$(POWER_LIBERTY)" || { echo "no libraries in $(POWER_SIGNOFF)/power/power.tcl"; exit 1; }
	@mkdir -p $(POWER_BAD)
	awk -v fault=drop -f tests/cases/power_instances_bad.awk $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/dropped.tsv
	awk -v fault=total -f tests/cases/power_instances_bad.awk $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/doubled.tsv
	awk -v fault=missing -f tests/cases/power_activity_bad.awk $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_BAD)/missing.tcl
	awk -v fault=garbled -f tests/cases/power_activity_bad.awk $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_BAD)/garbled.tcl
	sed -f tests/cases/power_groups_bad.sed $(POWER_GROUPS) > $(POWER_BAD)/groups.txt
	@for copy in dropped.tsv:power/instances.tsv doubled.tsv:power/instances.tsv missing.tcl:activity/activity.tcl \
	  garbled.tcl:activity/activity.tcl; do \
	  if cmp -s $(POWER_BAD)/$${copy%%:*} $(POWER_SIGNOFF)/$${copy#*:}; then echo "$(POWER_BAD)/$${copy%%:*} is unchanged"; exit 1; fi; done
	@if cmp -s $(POWER_BAD)/groups.txt $(POWER_GROUPS); then echo "$(POWER_BAD)/groups.txt is unchanged"; exit 1; fi
	$(call power_refused,dropped,$(POWER_BAD)/dropped.tsv,$(POWER_SIGNOFF)/activity/activity.tcl,$(POWER_GROUPS),\
	  FAIL: 1 flop of the netlist missing from instances.tsv: u_raster.entry[3].value[17])
	$(call power_refused,doubled,$(POWER_BAD)/doubled.tsv,$(POWER_SIGNOFF)/activity/activity.tcl,$(POWER_GROUPS),\
	  FAIL: instances.tsv adds up to)
	$(call power_refused,missing,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_BAD)/missing.tcl,$(POWER_GROUPS),\
	  FAIL: 1 activity entry missing for flop clock or data pins: D of u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[5])
	$(call power_refused,garbled,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_BAD)/garbled.tcl,$(POWER_GROUPS),\
	  FAIL: 1 faulty line in activity $(POWER_BAD)/garbled.tcl: cannot parse line)
	$(call power_refused,groups,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_SIGNOFF)/activity/activity.tcl,$(POWER_BAD)/groups.txt,\
	  FAIL: 1 fault in the groups: u_hsynth.u_align.u_lower_queue.sample[*] matches no flop)
	@echo "the flop power split refused every faulty input as expected"

# the same split of release 1.5's sign-off run
.PHONY: power-split-r15
power-split-r15:
	@$(MAKE) --no-print-directory POWER_SIGNOFF=$(R15_SIGNOFF) POWER_NETLIST=$(R15_BUILD)/14_fix.v POWER_NAME=split_1_5 \
	  $(R15_BUILD)/power/split_1_5.txt

# the specification holds release 1.4's tables as the split writes them
.PHONY: power-split-spec-check
power-split-spec-check: $(POWER_DIR)/split_1_4.rst
	@awk '/^\.\. flop power tables of release 1\.4, written by scripts\/flop_power\.py$$/ {keep = 1; next} \
	  /^\.\. end of the flop power tables of release 1\.4$$/ {keep = 0} keep' doc/specification.rst | sed '1{/^$$/d}' | sed '$${/^$$/d}' \
	  > $(POWER_DIR)/split_1_4.spec.rst
	@cmp -s $(POWER_DIR)/split_1_4.spec.rst $< || { diff $< $(POWER_DIR)/split_1_4.spec.rst | head -n 10; \
	  echo "the flop power tables of the specification differ from $<"; exit 1; }
	@echo "the specification holds the flop power tables of $<"

# the split and its faulty inputs on a small hand-made run, for checkouts without build output
POWER_SAMPLE = tests/cases/flop_power_sample
POWER_SAMPLE_SETTINGS = POWER_SIGNOFF=$(POWER_SAMPLE) POWER_NETLIST=$(POWER_SAMPLE)/netlist.v \
  POWER_GROUPS=$(POWER_SAMPLE)/groups.txt POWER_DIR=build/r15/power_sample

.PHONY: power-split-sample power-split-sample-bad
power-split-sample:
	@$(MAKE) --no-print-directory $(POWER_SAMPLE_SETTINGS) POWER_NAME=split_sample build/r15/power_sample/split_sample.txt

power-split-sample-bad:
	@$(MAKE) --no-print-directory $(POWER_SAMPLE_SETTINGS) power-split-bad
