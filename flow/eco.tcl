source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set in $::env(FLOW_IN)
set out $::env(FLOW_OUT)

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $in.odb
set block [ord::get_db_block]

# parasitics extracted here, scaled to each corner's rc
source flow/wire_rc.tcl
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.before.spef
foreach corner {slow fast} {
  corner_spef $out.before.spef [dict get $rc_scale $corner] $out.before.$corner.spef
  read_spef -name $corner $out.before.$corner.spef
}

# both modes at both corners
set ::clock_tree_built 1
set scenes {}
foreach mode {func shift} {
  set sdc [set ${mode}_sdc]
  if {[info exists ::env(FLOW_SDC_[string toupper $mode])]} {
    set sdc $::env(FLOW_SDC_[string toupper $mode])
  }
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
    lappend scenes ${mode}_$corner
  }
}

# violations of each scene, counted and reported into files named by the stage
proc violations {stage} {
  global out scenes eco_setup_margin eco_hold_margin
  set found {}
  foreach scene $scenes {
    foreach side {max min} check {setup hold} {
      set worst_path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      if {$worst_path eq ""} {
        error "scene $scene has no $check paths"
      }
      set worst [get_property $worst_path slack]
      set count 0
      set margin [set eco_${check}_margin]
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        if {[get_property $path slack] < $margin} {
          incr count
        }
      }
      dict set found $scene $check [list $count $worst]
    }
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -digits 3 > $out.$stage.$scene.timing
    report_check_types -violators -max_slew -max_capacitance -scenes $scene -digits 3 > $out.$stage.$scene.limits
    set counts {slew 0 capacitance 0}
    set section ""
    set report [open $out.$stage.$scene.limits]
    while {[gets $report line] >= 0} {
      if {[regexp {^max (slew|capacitance)} $line -> section]} {
        continue
      }
      if {$section ne "" && [string match *VIOLATED* $line]} {
        dict incr counts $section
      }
    }
    close $report
    dict for {check count} $counts {
      dict set found $scene $check [list $count {}]
    }
  }
  return $found
}

proc summary {found} {
  set total 0
  dict for {scene checks} $found {
    set line [format "%-11s" $scene]
    dict for {check result} $checks {
      lassign $result count worst
      incr total $count
      append line [format "  %s %d" $check $count]
      if {$worst ne ""} {
        append line [format " (worst %.3f ns)" $worst]
      }
    }
    puts $line
  }
  return $total
}

# input ports that meet logic with no buffer between, which setup repair leaves where it takes out a port's buffer
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    foreach load $loads {
      set master [[[$load getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

puts "violations before the eco, slack under $eco_setup_margin ns setup or $eco_hold_margin ns hold:"
set before [violations before]
set total [summary $before]
set port_nets [unbuffered_inputs]
puts "input ports without a buffer: [llength $port_nets] [lmap net $port_nets {$net getName}]"
incr total [llength $port_nets]

# a clean layout passes through as exact copies of its files
if {$total == 0} {
  foreach suffix {odb def v} {
    file copy -force $in.$suffix $out.$suffix
    exec cmp $in.$suffix $out.$suffix
    file mtime $out.$suffix [clock seconds]
  }
  puts "nothing to repair: $out.odb, .def and .v are copies of $in, the layout is unchanged"
  exit
}
puts "$total violations to repair"

# repair on the parasitics read above, new wires estimated from global routes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
remove_fillers

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
foreach net $port_nets {
  insert_buffer -buffer_cell $scan_out_buffer -net [$net getName] -buffer_name port_buffer -net_name port_buffer_net
}
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move in legalisation
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# new wires for every net whose pins changed or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells changed: $changed, nets rerouted: [dict size $touched]"

global_route -end_incremental -congestion_report_file $out.congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $out.drc.rpt -droute_end_iter $route_end_iteration
check_antennas -report_file $out.antenna.rpt
filler_placement $fill_cells
global_connect
check_placement

# nothing is written while the router or the antenna check left faults
foreach report [list $out.drc.rpt $out.antenna.rpt] {
  if {[file size $report] > 0} {
    error "the eco left faults in $report"
  }
}

write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v

# timing of the repaired layout on its own extraction
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.spef
foreach corner {slow fast} {
  corner_spef $out.spef [dict get $rc_scale $corner] $out.$corner.spef
  read_spef -name $corner $out.$corner.spef
}
puts "violations after the eco:"
set after [summary [violations after]]
set port_nets [unbuffered_inputs]
puts "input ports without a buffer: [llength $port_nets] [lmap net $port_nets {$net getName}]"
incr after [llength $port_nets]
puts "violations before $total, after $after"
