source flow/settings.tcl
source flow/hold.tcl
source flow/macro_clocks.tcl
set_thread_count $::env(FLOW_THREADS)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
set_propagated_clock [all_clocks]

source flow/wire_rc.tcl
foreach corner {slow fast} {
  corner_wire_rc [dict get $rc_scale $corner] $corner
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# global route, which stops on overflow
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt -congestion_iterations $route_congestion_iterations

# repair on the global routes, whose wires the placement estimate missed at the macro inputs
estimate_parasitics -global_routing
global_route -start_incremental

# macro clock leads again, on the global routes
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == A_CLK"]
if {![info exists macro_clock_trim] || $macro_clock_trim} {
  puts "macro clocks: [trim_macro_clocks $macro_clocks -global_routing] trim buffers at global route"
}
clock_report $::env(FLOW_OUT).clock_tree $macro_clocks
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin
lassign [repair_hold $route_hold_margin] general_hold macro_hold
puts "hold cells at global route: $general_hold at the margin of $route_hold_margin ns, $macro_hold more at the macro inputs"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion_incremental.rpt

# antennas, then the fillers, so that the router sees every cell
repair_antennas $antenna_diode -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -droute_end_iter $route_end_iteration
check_antennas -report_file $::env(FLOW_OUT).antenna.rpt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
