source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
read_sdc $func_sdc

# the enables stay free in the flow, so shift paths are placed and repaired too
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

source flow/wire_rc.tcl
corner_wire_rc [dict get $rc_scale slow]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set options [list -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
