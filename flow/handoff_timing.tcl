source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_CORNER)

# one corner a session, so that no view takes another corner's delays
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
read_spef $::env(FLOW_SPEF)
report_parasitic_annotation

# the constraints come without set_driving_cell, whose cell delay would go into every arc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) $::env(FLOW_OUT).lib
