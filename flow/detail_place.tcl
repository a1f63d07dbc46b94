source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
read_sdc $func_sdc

# the enables stay free in the flow, so the scan enable gets its buffer tree
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

source flow/wire_rc.tcl
corner_wire_rc [dict get $rc_scale slow]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# tie cells shared by place, a few neighbouring loads on each
proc tie_loads {master_name port} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    # spare gates keep their own tie cells
    if {[$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $port] getNet]

    # a tied output port keeps a tie cell of its own
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      continue
    }
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [$load getAvgXY] found x y
          if {!$found} {
            lassign [[$load getInst] getLocation] x y
          }
          lappend loads [list $x $y $load]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  return $loads
}
proc share_ties {master_name port} {
  global tie_fanout tie_band_height tie_span
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band [expr {round($tie_band_height * $dbu)}]
  set span [expr {round($tie_span * $dbu)}]
  set keyed {}
  foreach load [tie_loads $master_name $port] {
    lassign $load x y iterm
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
  }
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $load row key
    if {[llength $group] && ([llength $group] == $tie_fanout || $row != [lindex $group 0 0] || abs($key - [lindex $group 0 1]) > $span)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  foreach group $groups {
    incr index
    set tie [odb::dbInst_create $block $master tie_${master_name}_$index]
    set net [odb::dbNet_create $block tie_${master_name}_net_$index]
    [$tie findITerm $port] connect $net
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load row key x y iterm
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $tie setPlacementStatus PLACED
  }
  return [llength $groups]
}
set ties_before 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    incr ties_before
  }
}
set ties_after [expr {[share_ties {*}$tie_high] + [share_ties {*}$tie_low]}]
global_connect
puts "tie cells: $ties_before before sharing, $ties_after after"

# a buffer at every switching port, so that the port's load is one known cell
buffer_ports

estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup
}
detailed_placement

# Repair buffers that land over a tall macro column are legalized up to 380 um away, which leaves long wires on
# the paths that they were to fix. A second repair on the legal placement restores them.
if {[info exists place_repair_legalized] && $place_repair_legalized} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
check_placement

# spare gates and their ties stay where the specification lists them through every later legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
