source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
source flow/wire_rc.tcl

# port budgets count from the mean clock arrival once the tree is built
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# extracted wires when a layout has them, else the placement estimate; clocks propagate once the tree is built
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set wires extracted
} else {
  corner_wire_rc [dict get $rc_scale slow]
  estimate_parasitics -placement
  set wires estimated
}

proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [get_cells [$inst getName]]
    }
  }
  return $found
}

# worst setup slack of each path class named in the plan
set classes {}
foreach macro [cells_matching {u_sram\.u_macro$}] {
  set name [regsub {\.u_sram\.u_macro$} [get_full_name $macro] {}]
  lappend classes [list "read $name" -from $macro]
  lappend classes [list "into $name" -to [get_pins -of_objects $macro -filter "direction == input"]]
}
lappend classes [list "hsynth align to line-memory address" -from [cells_matching {^u_hsynth\.u_align\.}] -to [cells_matching {^u_vlift\.u_linemem\.bank\[[0-9]\]\.address\[}]]
lappend classes [list "hsynth column-order lookahead" -from [cells_matching {^u_hsynth\.u_order\.lookahead}]]
set queue_gates {}
foreach gate [cells_matching {^u_strip\.bank\[[0-9]\]\.u_queue\..*_gate\.u_cell$}] {
  lappend queue_gates [get_pins -of_objects $gate -filter "direction == input"]
}
lappend classes [list "strip write queue clock-gate enables" -to [concat {*}$queue_gates]]
lappend classes [list "all" ]

set out [open $::env(FLOW_OUT) w]
puts $out "# worst setup slack at the slow corner, $wires wires, clocks [expr {$tree_built ? {propagated} : {ideal}}]"
puts $out "# class\tslack_ns\tstartpoint\tendpoint"
foreach class $classes {
  set name [lindex $class 0]
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}[lrange $class 1 end]] 0]
  if {$path eq ""} {
    error "no path found for $name"
  }
  puts $out [format "%s\t%.3f\t%s\t%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
