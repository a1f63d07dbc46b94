# release 2.1 checks of the two-cycle read, on the 2.1 copy
R21_CHECKS ?= build/checks_r21
R21_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(R20_MACRO).v)
R21_SIM_CELLS = scripts/cells/sg13g2_slgcp_1.v scripts/cells/sg13g2_and2_1.v

# width sweep: every even width from 64 to 3840 once, back to back, against the model
WIDTH_SWEEP_SRC ?= $(R21_SRC)
WIDTH_SWEEP_OUT ?= $(R21_CHECKS)/width_sweep
WIDTH_SWEEP_STIMULUS = $(R21_CHECKS)/width_sweep_stimulus
WIDTH_SWEEP_FRAMES = 1889
WIDTH_SWEEP_JOBS ?= 4
WIDTH_SWEEP_SCRIPT = PYTHONPATH=. python3 scripts/width_sweep.py
WIDTH_SWEEP_JUDGE = $(WIDTH_SWEEP_SCRIPT) judge --errors '$(FOUR_STATE_ERROR)'

# short plan for the faulty inputs: the first frames of the sweep's order, 3840 and 64 and the widths with
# W mod 12 of 2 or 8 among them
WIDTH_SWEEP_SHORT = 12
WIDTH_SWEEP_OVERPLANNED = 13
WIDTH_SWEEP_SHORT_STIMULUS = $(R21_CHECKS)/width_sweep_short

# $(1) source copy, holding the files of the 2.1 list
width_sweep_sources = $(R21_SRAM_MODELS) $(R21_SIM_CELLS) $(patsubst $(R21_SRC)/%,$(1)/%,$(R21_SOURCES)) scripts/width_sweep_tb.sv

# $(1) folder, $(2) source copy, $(3) stimulus, $(4) frames planned
define width_sweep_sim
	@mkdir -p $(1)
	@rm -f $(1)/run.log $(1)/status $(1)/verdict.txt
	@echo "width sweep of $(2) with $(3), log in $(1)/run.log"
	@start=$$(date +%s); $(call four_state_run,width_sweep_tb,$(CHECK_SEED),$(call width_sweep_sources,$(2)) +stimulus=$(3) +frames=$(4)) \
	  > $(1)/run.log 2>&1; echo "$$? $$(( $$(date +%s) - start ))" > $(1)/status
endef

$(WIDTH_SWEEP_STIMULUS)/frames.txt: scripts/width_sweep.py $(wildcard model/*.py)
	$(WIDTH_SWEEP_SCRIPT) stimulus --out $(@D) --jobs $(WIDTH_SWEEP_JOBS)

$(WIDTH_SWEEP_SHORT_STIMULUS)/frames.txt: scripts/width_sweep.py $(wildcard model/*.py)
	$(WIDTH_SWEEP_SCRIPT) stimulus --out $(@D) --limit $(WIDTH_SWEEP_SHORT) --jobs $(WIDTH_SWEEP_JOBS)

.PHONY: width-sweep-r21 width-sweep-r21-bad
width-sweep-r21: $(WIDTH_SWEEP_SRC)/applied $(WIDTH_SWEEP_STIMULUS)/frames.txt scripts/width_sweep_tb.sv
	$(call width_sweep_sim,$(WIDTH_SWEEP_OUT),$(WIDTH_SWEEP_SRC),$(WIDTH_SWEEP_STIMULUS),$(WIDTH_SWEEP_FRAMES))
	$(WIDTH_SWEEP_JUDGE) --folder $(WIDTH_SWEEP_OUT) --frames $(WIDTH_SWEEP_FRAMES) --label "of $(WIDTH_SWEEP_SRC)"

# Three faulty inputs, each of which must fail: one expected beat altered, a plan one frame longer than the
# stimulus, and the released 2.0 copy, which reads strip banks in consecutive cycles.
WIDTH_SWEEP_BAD = $(R21_CHECKS)/width_sweep_bad
WIDTH_SWEEP_ALTERED_FRAME = 4
WIDTH_SWEEP_ALTERED_BEAT = 100

$(WIDTH_SWEEP_BAD)/stimulus/frames.txt: scripts/width_sweep.py $(wildcard model/*.py)
	$(WIDTH_SWEEP_SCRIPT) stimulus --out $(@D) --limit $(WIDTH_SWEEP_SHORT) --jobs $(WIDTH_SWEEP_JOBS) \
	  --alter $(WIDTH_SWEEP_ALTERED_FRAME) $(WIDTH_SWEEP_ALTERED_BEAT)

width-sweep-r21-bad: $(R21_SRC)/applied $(R20_SRC)/applied $(WIDTH_SWEEP_BAD)/stimulus/frames.txt \
  $(WIDTH_SWEEP_SHORT_STIMULUS)/frames.txt scripts/width_sweep_tb.sv
	$(call width_sweep_sim,$(WIDTH_SWEEP_BAD)/altered,$(R21_SRC),$(WIDTH_SWEEP_BAD)/stimulus,$(WIDTH_SWEEP_SHORT))
	@if $(WIDTH_SWEEP_JUDGE) --folder $(WIDTH_SWEEP_BAD)/altered --frames $(WIDTH_SWEEP_SHORT) --label "with an altered beat"; then \
	  echo "the width sweep passed an altered expected beat"; exit 1; fi
	@grep -q "^FAIL width-sweep: frame $(WIDTH_SWEEP_ALTERED_FRAME) (width [0-9]*, format [0-9]) line 0 beat $(WIDTH_SWEEP_ALTERED_BEAT) is " \
	  $(WIDTH_SWEEP_BAD)/altered/run.log || { echo "the width sweep missed the altered beat"; exit 1; }
	$(call width_sweep_sim,$(WIDTH_SWEEP_BAD)/short,$(R21_SRC),$(WIDTH_SWEEP_SHORT_STIMULUS),$(WIDTH_SWEEP_OVERPLANNED))
	@if $(WIDTH_SWEEP_JUDGE) --folder $(WIDTH_SWEEP_BAD)/short --frames $(WIDTH_SWEEP_OVERPLANNED) --label "with a frame missing"; then \
	  echo "the width sweep passed a stimulus one frame short of its plan"; exit 1; fi
	@grep -q "^FAIL width-sweep: the plan holds $(WIDTH_SWEEP_SHORT) frames, $(WIDTH_SWEEP_OVERPLANNED) were planned" \
	  $(WIDTH_SWEEP_BAD)/short/run.log || { echo "the width sweep missed the missing frame"; exit 1; }
	$(call width_sweep_sim,$(WIDTH_SWEEP_BAD)/released,$(R20_SRC),$(WIDTH_SWEEP_SHORT_STIMULUS),$(WIDTH_SWEEP_SHORT))
	@if $(WIDTH_SWEEP_JUDGE) --folder $(WIDTH_SWEEP_BAD)/released --frames $(WIDTH_SWEEP_SHORT) --label "of the 2.0 copy"; then \
	  echo "the width sweep passed release 2.0's one-cycle reads"; exit 1; fi
	@grep -q "^FAIL width-sweep: .*u_strip\.bank\[[0-4]\]\.u_sram\.u_macro read in the cycle after a read" \
	  $(WIDTH_SWEEP_BAD)/released/run.log || { echo "the read-rule monitor missed release 2.0's strip reads"; exit 1; }
	@echo "the width sweep refused the altered beat, the missing frame and release 2.0's reads as expected"

# Faulty copies of the 2.1 sources, each of which must make one of the RTL's own wrapper or line-memory assertions
# fire in the short sweep, while the unmodified copy runs the same sweep clean. Each fault is a patch made with
# diff -ruN against a copy of build/r21/src/rtl, paths a/rtl/... and b/rtl/..., and the $error text that it must
# raise is given below as an extended regular expression.
R21_FAULTS = $(R21_CHECKS)/faults
R21_FAULT_DIR = eco/release_2_1/faults
R21_FAULT_NAMES = reread capture flush

# the strip reader lets the next line start right after a last beat that reads a bank of its first beat
R21_FAULT_MESSAGE_reread = sram: .*u_strip\.bank\[[0-4]\]\.u_sram accessed in the cycle after a read
# the wrapper's capture registers load at N+1
R21_FAULT_MESSAGE_capture = sram: .*\.u_sram capture loads with no read two cycles before
# the line-memory flush starts while writes of the last pass are queued
R21_FAULT_MESSAGE_flush = line memory bank [0-3] (write queue overflow|read of row [0-9]+ ahead of its queued write)

.PHONY: wrapper-faults-r21 wrapper-faults-r21-clean $(addprefix wrapper-fault-r21-,$(R21_FAULT_NAMES))
wrapper-faults-r21-clean: $(R21_SRC)/applied $(WIDTH_SWEEP_SHORT_STIMULUS)/frames.txt scripts/width_sweep_tb.sv
	$(call width_sweep_sim,$(R21_FAULTS)/clean,$(R21_SRC),$(WIDTH_SWEEP_SHORT_STIMULUS),$(WIDTH_SWEEP_SHORT))
	$(WIDTH_SWEEP_JUDGE) --folder $(R21_FAULTS)/clean --frames $(WIDTH_SWEEP_SHORT) --label "of the unmodified copy"

$(addprefix wrapper-fault-r21-,$(R21_FAULT_NAMES)): wrapper-fault-r21-%: $(R21_SRC)/applied $(WIDTH_SWEEP_SHORT_STIMULUS)/frames.txt \
  scripts/width_sweep_tb.sv
	@[ -s $(R21_FAULT_DIR)/$*.patch ] || { echo "no edit for the $* fault: $(R21_FAULT_DIR)/$*.patch is missing or empty"; exit 1; }
	@[ -n "$(strip $(R21_FAULT_MESSAGE_$*))" ] || { echo "no assertion message given for the $* fault (R21_FAULT_MESSAGE_$*)"; exit 1; }
	rm -rf $(R21_FAULTS)/$*
	mkdir -p $(R21_FAULTS)/$*/src
	cp -r $(R21_SRC)/rtl $(R21_FAULTS)/$*/src/
	patch -s -p1 -d $(R21_FAULTS)/$*/src --no-backup-if-mismatch < $(R21_FAULT_DIR)/$*.patch
	@if find $(R21_FAULTS)/$*/src -name '*.rej' -o -name '*.orig' | grep -q .; then echo "the $* patch left rejects"; exit 1; fi
	@if diff -rq $(R21_SRC)/rtl $(R21_FAULTS)/$*/src/rtl > /dev/null; then echo "the $* patch changed nothing"; exit 1; fi
	$(call width_sweep_sim,$(R21_FAULTS)/$*,$(R21_FAULTS)/$*/src,$(WIDTH_SWEEP_SHORT_STIMULUS),$(WIDTH_SWEEP_SHORT))
	@if $(WIDTH_SWEEP_JUDGE) --folder $(R21_FAULTS)/$* --frames $(WIDTH_SWEEP_SHORT) --label "with the $* fault" \
	  > $(R21_FAULTS)/$*/judge.log; then echo "the short sweep passed the $* fault"; exit 1; fi
	@grep -E '$(FOUR_STATE_ERROR)' $(R21_FAULTS)/$*/run.log | grep -E -m 3 -- '$(R21_FAULT_MESSAGE_$*)' \
	  || { grep -E -m 5 '$(FOUR_STATE_ERROR)' $(R21_FAULTS)/$*/run.log; echo "the assertion for the $* fault did not fire"; exit 1; }
	@echo "the $* fault fired its assertion as expected"

wrapper-faults-r21: wrapper-faults-r21-clean $(addprefix wrapper-fault-r21-,$(R21_FAULT_NAMES))
