source flow/settings.tcl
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
set block [ord::get_db_block]
global_connect

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells $fill_cells $::env(FLOW_OUT).v

# timing on extracted wires, both corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $::env(FLOW_OUT).spef
source flow/wire_rc.tcl
foreach corner {slow fast} {
  corner_spef $::env(FLOW_OUT).spef [dict get $rc_scale $corner] $::env(FLOW_OUT).$corner.spef
  read_spef -corner $corner $::env(FLOW_OUT).$corner.spef
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT).setup
report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(FLOW_OUT).hold
report_clock_skew -digits 3 > $::env(FLOW_OUT).skew
clock_report $::env(FLOW_OUT).clock_tree [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == A_CLK"]

set summary [open $::env(FLOW_OUT).summary w]
foreach corner {slow fast} {
  foreach side {max min} name {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $summary "${name}_wns_$corner [format %.3f [get_property $worst slack]]"
    puts $summary "${name}_tns_$corner [format %.3f $total]"
  }
}

# cells, area and utilization without fillers
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary
