source flow/settings.tcl
source flow/metal_eco_time.tcl
set_thread_count $::env(FLOW_THREADS)
set in $::env(FLOW_IN)
set out $::env(FLOW_OUT)
source $::env(ECO_PLAN)
source eco/release_1_3/settings.tcl

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $in.def
set block [ord::get_db_block]

# only the new branches are routed, on the masks that the respin makes
set changed [list $eco_tap $eco_old_d eco13_read_low_8]
if {$eco_inverter ne ""} {
  lappend changed eco13_id_select
}
set_routing_layers -signal $signal_layers
set_net_routing -layers $metal_eco_layers $changed
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -droute_end_iter $route_end_iteration
check_antennas -report_file $out.antenna.rpt

write_db $out.odb
write_def $out.def
write_verilog $out.v

metal_eco_scenes $out.after
# the new term alone, through the OR gate's input that takes it
metal_eco_report after $out.after $eco_register $eco_tap $eco_gate/B
