# power of the 1920-wide frame alone: the rate1280 run decodes a 1280-wide frame and then a 1920-wide one, so the
# window runs from the second frame's first coefficient to its last output line, both read from the port activity
# of the run on the RTL, whose cycles the netlist repeats
POWER_WINDOW_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(R20_MACRO).v) \
  scripts/cells/sg13g2_slgcp_1.v scripts/cells/sg13g2_and2_1.v

# the run takes the clock of the release's own design file, as sign-off's power run does
R20_POWER_PERIOD = 8.695
R21_POWER_PERIOD = 7.407

define power_frame_rules
$(1)_POWER_FRAME = build/signoff/$(2)_power_1920_frame
$(1)_POWER_WINDOW = build/checks_$(2)/power_window

$$($(1)_POWER_WINDOW)/config.toml: $$($(1)_SRC)/applied scripts/frame_window.sv scripts/power_window.py $$($(1)_CONFIG) $$($(1)_DESIGN)
	@mkdir -p $$($(1)_POWER_WINDOW)
	$$(call four_state_run,neenah_idwt_tb,1,$$(POWER_WINDOW_MODELS) $$($(1)_SOURCES) $$($(1)_SRC)/tb/neenah_idwt_tb.sv scripts/frame_window.sv +test=rate1280 +period_ns=$$($(1)_POWER_PERIOD)) \
	  > $$($(1)_POWER_WINDOW)/run.log 2>&1 || { tail -n 30 $$($(1)_POWER_WINDOW)/run.log; exit 1; }
	python3 scripts/power_window.py --log $$($(1)_POWER_WINDOW)/run.log --config $$($(1)_CONFIG) --workload test=rate1280 --out $$@

$$($(1)_POWER_FRAME)/report.json: $$($(1)_POWER_WINDOW)/config.toml $$($(1)_BUILD)/11_eco.def $$($(1)_BUILD)/12_final.gds
	signoff run $$< --only power --out $$($(1)_POWER_FRAME)
endef
$(eval $(call power_frame_rules,R20,r20))
$(eval $(call power_frame_rules,R21,r21))

.PHONY: r20-power-1920-frame r21-power-1920-frame
r20-power-1920-frame: $(R20_POWER_FRAME)/report.json
r21-power-1920-frame: $(R21_POWER_FRAME)/report.json

# the window must be refused from a run that shows one frame start, and from a line that it cannot read
.PHONY: power-window-bad
power-window-bad: $(R20_POWER_WINDOW)/config.toml
	@mkdir -p $(R20_POWER_WINDOW)/bad
	awk '/^WINDOW coef_sof/ && ++seen == 2 {next} {print}' $(R20_POWER_WINDOW)/run.log > $(R20_POWER_WINDOW)/bad/one_start.log
	@if python3 scripts/power_window.py --log $(R20_POWER_WINDOW)/bad/one_start.log --config $(R20_CONFIG) --workload test=rate1280 \
	  --out $(R20_POWER_WINDOW)/bad/one_start.toml; then echo "the window was taken from a run with one frame start"; exit 1; fi
	sed '0,/^WINDOW vid_tlast/s//WINDOW vid_tlast late/' $(R20_POWER_WINDOW)/run.log > $(R20_POWER_WINDOW)/bad/unparsed.log
	@if python3 scripts/power_window.py --log $(R20_POWER_WINDOW)/bad/unparsed.log --config $(R20_CONFIG) --workload test=rate1280 \
	  --out $(R20_POWER_WINDOW)/bad/unparsed.toml; then echo "the window was taken past a line it could not read"; exit 1; fi
	@echo "the power window refused both faulty logs as expected"
