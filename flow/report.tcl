source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set mode $::env(FLOW_MODE)
set out $::env(FLOW_OUT)
set failures {}

# every object that the constraints name must exist, so queries that find nothing are recorded
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::${command}_unwatched
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::sta::COMMAND_unwatched {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

# ports under a delay bound are asynchronous by intent and need no port delay
set bounded {}
rename ::sta::set_max_delay ::sta::set_max_delay_unwatched
proc ::sta::set_max_delay {args} {
  foreach option {-from -to} {
    set at [lsearch -exact $args $option]
    if {$at >= 0} {
      foreach object [lindex $args $at+1] {
        lappend ::bounded [get_full_name $object]
      }
    }
  }
  uplevel 1 [list ::sta::set_max_delay_unwatched {*}$args]
}
catch {rename ::set_max_delay {}}
interp alias {} ::set_max_delay {} ::sta::set_max_delay

# the constraints are sourced rather than given to read_sdc, so that the wrapped commands above see every call
set sdc [set ${mode}_sdc]
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
source $sdc
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

source flow/wire_rc.tcl
corner_wire_rc [dict get $rc_scale slow]
estimate_parasitics -placement

# constraint coverage; an endpoint that only bounded inputs reach is timed by those bounds
proc only_bounded_inputs {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set starts [get_fanin -to $pins -startpoints_only -trace_arcs enabled]
  foreach start $starts {
    set start_name [get_full_name $start]
    if {$start_name ni $::bounded && ![string match */[lindex $::tie_high 1] $start_name] && ![string match */[lindex $::tie_low 1] $start_name]} {
      return 0
    }
  }
  expr {[llength $starts] > 0}
}
check_setup -verbose > $out.check_setup
set section ""
set channel [open $out.check_setup]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*port*missing*delay*" $section] && $name in $bounded} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section] && [only_bounded_inputs $name]} {
    continue
  }
  lappend failures "check_setup: $section: $name"
}
close $channel

# timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out.setup
report_checks -path_delay min -group_path_count 10 -digits 3 > $out.hold
set summary [open $out.summary w]
puts $summary "mode $mode"
puts $summary "setup_wns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns [format %.3f [sta::total_negative_slack -min]]"
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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

# placement, macros and supplies
if {[catch {check_placement -verbose -report_file_name $out.placement} message]} {
  lappend failures "check_placement: $message"
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out.grid_$net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr loose
    }
  }
}

puts $summary "failures [llength $failures]"
foreach failure $failures {
  puts $summary "fail $failure"
}
close $summary
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed in mode $mode, see $out.summary"
}
puts "report: mode $mode clean"
