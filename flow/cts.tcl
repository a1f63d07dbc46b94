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
read_sdc $func_sdc

# the enables stay free in the flow, so shift paths get their hold repair too
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

source flow/wire_rc.tcl
foreach corner {slow fast} {
  corner_wire_rc [dict get $rc_scale $corner] $corner
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# sinks of a clock net, through the clock gates
proc clock_sinks {net} {
  global clock_gate
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# clk root near the sink centroid, held in the gap between the macro columns
set clk_net [[$block findBTerm clk] getNet]
set x_sum 0.0
set y_sum 0.0
set sinks [clock_sinks $clk_net]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set centroid_x [expr {$x_sum / [llength $sinks]}]
set centroid_y [expr {$y_sum / [llength $sinks]}]
set gap_west 0
set gap_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match $linemem_pattern [$inst getName]]} {
    set gap_west [expr {max($gap_west, [$box xMax] + [um $macro_halo])}]
  } else {
    set gap_east [expr {$gap_east ? min($gap_east, [$box xMin] - [um $macro_halo]) : [$box xMin] - [um $macro_halo]}]
  }
}
set root_x [expr {round(min(max($centroid_x, $gap_west + [um $trunk_gap_inset]), $gap_east - [um $trunk_gap_inset]))}]
if {[info exists clock_root_at_centroid] && $clock_root_at_centroid} {
  set root_x [expr {round($centroid_x)}]
}
set root_y [expr {round($centroid_y)}]
puts [format "clock sinks: %d, centroid %.1f %.1f um, root at %.1f %.1f um" [llength $sinks] \
  [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# trunk: east along the south band on Metal5, then north in the gap on TopMetal1
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_points [list \
  [list [um $trunk_pin_inset] $pin_y] \
  [list $root_x $pin_y] \
  [list $root_x $root_y]]

# with the line-memory column on the south edge under the root, the trunk turns north at the west edge instead
if {[info exists clock_trunk_north_first] && $clock_trunk_north_first} {
  set trunk_points [list \
    [list [um $trunk_pin_inset] $pin_y] \
    [list [um $trunk_pin_inset] $root_y] \
    [list $root_x $root_y]]
}
set trunk_nets {}
set driven $clk_net
set index 0
foreach point $trunk_points {
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk_$index]
  set out [odb::dbNet_create $block clock_trunk_net_$index]
  $out setSigType CLOCK
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $out
  lassign $point x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  if {$driven ne $clk_net} {
    lappend trunk_nets $driven
  }
  set driven $out
  incr index
}
global_connect
detailed_placement

create_ndr -name clock_trunk -width $trunk_width_rule -spacing $trunk_spacing_rule
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# layers of the trunk nets, set by the router's own command
source $::env(FLOW_HOOKS)/trunk_layers.tcl
puts "clock trunk: [llength $trunk_points] buffers, nets [lmap net $trunk_nets {$net getName}]"

# the tree builder keeps the trunk and grows the trees of clk below it and of pclk from its pin
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
for {set index 0} {$index < [llength $trunk_points]} {incr index} {
  set_dont_touch [get_cells clock_trunk_$index]
}

# the trunk's first buffer stands 20 um from the pin, so a root buffer of the builder's own in front of it only
# adds its delay (0.1 ns at the slow corner)
if {[info exists clock_port_net_kept] && $clock_port_net_kept} {
  set_dont_touch [get_nets [$clk_net getName]]
}

# each macro clock leads the registers in its channel, which gives A_DIN its hold margin
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == A_CLK"]
if {$macro_clock_lead > 0} {
  set_clock_latency [expr {-$macro_clock_lead}] $macro_clocks
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_leaf_fanout \
  {*}[expr {[info exists ::env(FLOW_CTS_ARGS)] ? $::env(FLOW_CTS_ARGS) : {}}]
if {$macro_clock_lead > 0} {
  unset_clock_latency $macro_clocks
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a grade that designs each macro's clock from its capture registers' branch
if {[info exists macro_tap_max_buffers]} {
  foreach line [tap_macro_clocks $macro_clocks -placement] {
    puts "macro clock: $line"
  }
}

# the tree builds the lead only roughly
if {![info exists macro_clock_trim] || $macro_clock_trim} {
  set trimmed [trim_macro_clocks $macro_clocks -placement]
  puts "macro clocks: $trimmed trim buffers"
}
detailed_placement
estimate_parasitics -placement
clock_report $::env(FLOW_OUT).clock_tree $macro_clocks

# setup, then hold
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin
lassign [repair_hold $hold_margin] general_hold macro_hold
puts "hold cells: $general_hold at the margin of $hold_margin ns, $macro_hold more at the macro inputs"

detailed_placement
check_placement

estimate_parasitics -placement
clock_report $::env(FLOW_OUT).clock_tree_repaired $macro_clocks

# the trunk's share of the insertion, for a grade that budgets it
if {[info exists clock_root_report] && $clock_root_report} {
  set root_pin [get_pins clock_trunk_[expr {[llength $trunk_points] - 1}]/X]
  set report [open $::env(FLOW_OUT).clock_root w]
  puts $report [format "clk slow root %.3f" [get_property $root_pin arrival_max_rise]]
  puts $report [format "clk fast root %.3f" [get_property $root_pin arrival_min_rise]]
  close $report
}
set summary [open $::env(FLOW_OUT).summary w]
foreach corner {slow fast} {
  foreach side {max min} name {setup macro_hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts $summary "${name}_wns_$corner [format %.3f [get_property $path slack]]"
  }
}
puts $summary "hold_cells [expr {$general_hold + $macro_hold}]"
puts $summary "cells [llength [$block getInsts]]"
close $summary

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
