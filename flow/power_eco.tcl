source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set in $::env(FLOW_IN)
set out $::env(FLOW_OUT)

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $in.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(ECO_PATCH)

# released wires extracted and scaled to each corner, both modes timed at both corners
source flow/wire_rc.tcl
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.before.spef
foreach corner {slow fast} {
  corner_spef $out.before.spef [dict get $rc_scale $corner] $out.before.$corner.spef
  read_spef -name $corner $out.before.$corner.spef
}
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode [set ${mode}_sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
  }
}

proc worst_slacks {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} check {setup hold} {
      set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      puts [format "%s %-11s %-5s worst %.3f ns" $stage $scene $check [get_property $worst slack]]
    }
    report_checks -path_delay min_max -scenes $scene -group_path_count 10 -digits 3 > $::out.$stage.$scene.timing
  }
}
worst_slacks before

# the released layout, to count what the eco adds, moves, resizes and rewires
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set placed {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# the clock tree stays as released: its nets and the cells that drive them are not touched by repair
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}
set_dont_touch [get_nets $clock_nets]
puts "clock nets held: [llength $clock_nets]"

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the released layout"
  }
  return $inst
}

# a net that the patch names, in the database
set made_nets {}
set tie_cells {}
proc patch_net {reference} {
  global block made_nets tie_cells tie_high tie_low db
  switch [lindex $reference 0] {
    net {
      set name [lindex $reference 1]
      if {![dict exists $made_nets $name]} {
        dict set made_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $made_nets $name]
    }
    pin {
      set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin [lindex $reference 1]/[lindex $reference 2] has no net"
      }
      return [$iterm getNet]
    }
    port {
      # an input port whose loads are all buffers keeps them as its only loads, so the cone takes a buffer's output
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $reference 1]"
      }
      set net [$bterm getNet]
      set buffers {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend buffers [$iterm getInst]
        } elseif {![string match sg13g2_dlygate* $master]} {
          incr others
        }
      }
      if {$others == 0 && [llength $buffers]} {
        foreach iterm [[lindex $buffers 0] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    const {
      set value [lindex $reference 1]
      if {![dict exists $tie_cells $value]} {
        lassign [expr {$value ? $tie_high : $tie_low}] master pin
        set tie [odb::dbInst_create $block [$db findMaster $master] eco15_tie_$value]
        set net [odb::dbNet_create $block eco15_tie_net_$value]
        [$tie findITerm $pin] connect $net
        dict set tie_cells $value $net
      }
      return [dict get $tie_cells $value]
    }
    default {
      error "unknown net reference $reference"
    }
  }
}

# isolating cells and select cones, then the registers onto the isolated data. A cell keeps its synthesis name with
# the brackets escaped, as the database holds every other name, or the parasitics' writer and reader take them for a
# bus index and leave the cell's nets unannotated.
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master wiring
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "could not create $name as $master"
  }
  dict for {pin reference} $wiring {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend new_insts $inst
}
foreach entry $eco_points {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}
dict for {value net} $tie_cells {
  lappend new_insts [[lindex [$net getITerms] 0] getInst]
}
puts "cells added by the patch: [llength $new_insts], registers rewired: [llength $eco_points]"

# an isolating cell starts at the centre of the registers it feeds, a cone gate at the centre of its neighbours
proc centre {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]
}
set cone_insts {}
foreach inst $new_insts {
  set output [$inst findITerm X]
  set loads {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[string match *u_isolate* [$inst getName]] && [llength $loads]} {
    $inst setLocation {*}[centre $loads]
    $inst setPlacementStatus PLACED
  } else {
    lappend cone_insts $inst
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $cone_insts {
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
          lappend others [$other getInst]
        }
      }
    }
    if {[llength $others]} {
      $inst setLocation {*}[centre $others]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to nothing placed"
  }
}

# legalise with every released cell locked, so that only new and resized cells move
proc lock_unchanged {} {
  global block placed
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
remove_fillers
set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement

# distance from the start point, to judge the legalised placement
set moves {}
foreach inst $new_insts {
  if {[string match *u_isolate* [$inst getName]]} {
    set output [$inst findITerm X]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    lassign [centre $loads] x y
    lassign [$inst getLocation] px py
    lappend moves [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
  }
}
set moves [lsort -real $moves]
puts [format "isolating cells from their registers' centre: median %.1f um, 90%% %.1f um, worst %.1f um" \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves [expr {[llength $moves] * 9 / 10}]] [lindex $moves end]]

# first judgement on global routes, before any repair
source $platform_dir/setRC.tcl
global_route -start_incremental
proc touched_nets {} {
  global block placed pins
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
      continue
    }
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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
  return $touched
}
dict for {name net} [touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out.place_congestion.rpt
estimate_parasitics -global_routing
worst_slacks placed
write_db $out.placed.odb
write_def $out.placed.def
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
  exit
}

# repair: the new select nets first, then setup where missed, then hold where missed
global_route -start_incremental
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement

set touched [touched_nets]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out.congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set locked [lock_unchanged]
detailed_placement
unlock $locked
detailed_route -output_drc $out.drc.rpt -droute_end_iter $route_end_iteration
check_antennas -report_file $out.antenna.rpt
filler_placement $fill_cells
global_connect
check_placement

# what the eco changed against the released layout
set added 0
set moved 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $placed $name]} {
    incr added
    continue
  }
  lassign [dict get $placed $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
dict for {name entry} $placed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set touched [touched_nets]
set counts [open $out.counts w]
puts $counts "cells added $added"
puts $counts "cells removed $removed"
puts $counts "cells moved $moved"
puts $counts "cells resized $resized"
puts $counts "nets rerouted [dict size $touched]"
close $counts
puts "cells added $added, removed $removed, moved $moved, resized $resized, nets rerouted [dict size $touched]"

foreach report [list $out.drc.rpt $out.antenna.rpt] {
  if {[file exists $report] && [file size $report] > 0} {
    error "the eco left faults in $report"
  }
}

# the routed layout is timed on its own extraction by the repair stage that reads it, since this session's timer
# still holds the global-route estimates of the placement judgement
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v
