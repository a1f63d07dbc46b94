source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
read_sdc $func_sdc

# the enables stay free in the flow, so the scan enable gets its buffer tree
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup
}
detailed_placement
check_placement

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
