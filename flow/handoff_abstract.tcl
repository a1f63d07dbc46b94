source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
write_abstract_lef -bloat_occupied_layers $out.lef

# constraints of each mode as the timer holds them, with the clock arrivals of the helper procedures resolved
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
foreach mode {func shift} {
  read_sdc -mode $mode [set ${mode}_sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode -digits 4 ${out}_$mode.sdc
}
