source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_IN)

# shift mode times the clk and pclk crossings with hold, which the functional constraints waive
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
foreach corner {slow fast} {
  corner_wire_rc [dict get $rc_scale $corner] $corner
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set start [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $shift_hold_margin
puts "hold cells in shift mode: [expr {[llength [[ord::get_db_block] getInsts]] - $start}]"
detailed_placement
check_placement

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
