set_thread_count $::env(FLOW_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port

# registers keep their names, so the layout and the reference netlist pair flop by flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SDC_SOURCE_DIR) $::env(SYNTH_SDC)

# clock gates that are always enabled would otherwise go
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]

synthesize -stages $::env(SYNTH_OUT)_stages
report_results
report_cell_usage -flat > $::env(SYNTH_OUT).stat
report_design_area >> $::env(SYNTH_OUT).stat
write_netlist $::env(SYNTH_OUT).v
