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
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -digits 3 > $::out.$stage.$scene.timing
  }
}
worst_slacks before

# the released layout, to find what the eco moved or rewired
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

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the released layout"
  }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a net that the patch names, in the database
set made_nets {}
set tie_cells {}
proc patch_net {reference} {
  global block made_nets tie_cells tie_high tie_low db
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set name [lindex $reference 1]
      if {![dict exists $made_nets $name]} {
        dict set made_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $made_nets $name]
    }
    pin - new {
      set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
      if {[$iterm getNet] eq "NULL"} {
        error "pin [lindex $reference 1]/[lindex $reference 2] has no net"
      }
      return [$iterm getNet]
    }
    port {
      # an input port's buffer, where the layout has one, so that the port's load stays as released
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $reference 1]"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
          return [[output_iterm $load] getNet]
        }
      }
      return $net
    }
    const {
      set value [lindex $reference 1]
      if {![dict exists $tie_cells $value]} {
        lassign [expr {$value ? $tie_high : $tie_low}] master pin
        set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$value]
        set net [odb::dbNet_create $block eco_tie_net_$value]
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

# new registers first, so that cone gates find their outputs
set new_insts {}
set new_flops {}
# a register keeps its synthesis name, with the brackets escaped as the database holds every other register's,
# or the parasitics' writer and reader take the brackets for a bus index
foreach entry $eco_flops {
  lassign $entry name master wiring
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  [$inst findITerm Q] connect [odb::dbNet_create $block "eco_q_[llength $new_flops]"]
  lappend new_insts $inst
  lappend new_flops [list $inst $wiring]
}

# cone gates of the patched synthesis under new names
foreach entry $eco_cells {
  lassign $entry name master wiring
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
  if {$inst eq "NULL"} {
    error "could not create eco_$name as $master"
  }
  dict for {pin reference} $wiring {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend new_insts $inst
}

# data and reset of the new registers; clock and scan enable come after placement
foreach entry $new_flops {
  lassign $entry inst wiring
  dict for {pin reference} $wiring {
    if {[lindex $reference 0] eq "clock"} {
      continue
    }
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}

# changed points onto their new cones
set old_nets {}
foreach entry $eco_points {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets [list [$old getName] "$name/$pin"]
  }
}
foreach {value net} $tie_cells {
  lappend new_insts [[lindex [$net getITerms] 0] getInst]
}

# gates that drive nothing any more, back through their inputs
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
  lassign [lindex $queue 0] net_name point
  set net [$block findNet $net_name]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "" || ![removable $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [[$iterm getNet] getName] $point]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName] $point]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set record [open $out.removed w]
foreach entry [lsort -index 0 $removed] {
  puts $record [join $entry " "]
}
close $record
puts "cells added: [llength $new_insts] ([llength $new_flops] registers), dead cells removed: [llength $removed]"

# each new cell near the placed cells it connects to, new neighbours settled by a few rounds of averaging
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set position {}
foreach inst $new_insts {
  dict set position $inst {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $position $other]} {
        set point [dict get $position $other]
        if {$point eq ""} {
          continue
        }
      } else {
        set point [$other getLocation]
      }
      incr x_sum [lindex $point 0]
      incr y_sum [lindex $point 1]
      incr count
    }
    if {$count} {
      dict set position $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}
foreach inst $new_insts {
  set point [dict get $position $inst]
  if {$point eq ""} {
    error "[$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# clocks: the leaf net of the register's own clock, ungated like it and with room under the leaf fanout, nearest
# its fan-in; the register then sits beside that leaf's driver, so that the new data wire is long and not the clock
proc clock_source {net} {
  global block
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return "gate [$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "cell [[$driver getMaster] getName]"
    }
    set net [$input getNet]
  }
  return "deep"
}
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $leaves [$net getName]]} {
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    dict set leaves [$net getName] [list $net [clock_source $net] $sinks]
  }
}
set clocked {}
foreach entry $new_flops {
  lassign $entry inst wiring
  set root [lrange [dict get $wiring CLK] 1 end]
  set root [lindex $root 0]
  lassign [dict get $position $inst] x y
  set best ""
  set best_distance -1
  dict for {name leaf} $leaves {
    lassign $leaf net source sinks
    if {$source ne $root || $sinks >= $clock_leaf_fanout} {
      continue
    }
    set driver [[output_iterm_of_net $net] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root with room for [$inst getName]"
  }
  lassign [dict get $leaves $best] net source sinks
  [$inst findITerm CLK] connect $net
  set driver [[output_iterm_of_net $net] getInst]
  $inst setLocation {*}[$driver getLocation]
  dict set leaves $best [list $net $source [expr {$sinks + 1}]]
  puts [format "clock of %s: leaf %s of %s, %d sinks, driver %.1f um from the fan-in centre" [$inst getName] $best $root [expr {$sinks + 1}] [expr {double($best_distance) / $dbu}]]
}

# scan enable: the nearest net of the scan enable tree with room under its fanout
set enable_nets {}
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin eq "NULL" || [$enable_pin getNet] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [$enable_pin getNet]
  if {![dict exists $enable_nets [$net getName]]} {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    dict set enable_nets [$net getName] [list $net $loads]
  }
}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance -1
  dict for {name enable} $enable_nets {
    lassign $enable net loads
    if {$loads >= $scan_enable_fanout} {
      continue
    }
    lassign [[[output_iterm_of_net $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net with room for [$inst getName]"
  }
  lassign [dict get $enable_nets $best] net loads
  [$inst findITerm SCE] connect $net
  dict set enable_nets $best [list $net [expr {$loads + 1}]]
  puts [format "scan enable of %s: %s, %d loads, driver %.1f um away" [$inst getName] $best [expr {$loads + 1}] [expr {double($best_distance) / $dbu}]]
}

# legalise with every released cell locked; fill is taken out here and drawn again after routing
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


# scan chains, traced from each scan input through buffers, delay cells and lockup latches
proc scan_next {net {depth 0}} {
  global scan_out_port
  foreach bterm [$net getBTerms] {
    if {[string match ${scan_out_port}* [$bterm getName]]} {
      return [list out "" ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst $iterm]
    }
    if {$pin eq "D" && [string match scan_cell_* [$inst getName]]} {
      return [list latch $inst $iterm]
    }
  }
  if {$depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL" || [llength [$inst getITerms]] > 4} {
      continue
    }
    set found [scan_next [$output getNet] [expr {$depth + 1}]]
    if {$found ne ""} {
      if {[lindex $found 0] eq "out" && [lindex $found 1] eq ""} {
        return [list out $inst $iterm]
      }
      return $found
    }
  }
  return ""
}
proc trace_chain {index} {
  global block scan_in_port
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set elements {}
  while {1} {
    set next [scan_next $net]
    if {$next eq ""} {
      error "scan chain $index ends without a scan output at net [$net getName]"
    }
    lappend elements $next
    lassign $next kind inst iterm
    if {$kind eq "out"} {
      return $elements
    }
    set net [[output_iterm $inst] getNet]
  }
}
proc chain_flops {elements} {
  lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}
}
proc root_of {flop} {
  clock_source [[$flop findITerm CLK] getNet]
}
proc domain_of {flop} {
  global block
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [[output_iterm_of_net $net] getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  error "no clock port behind [$flop getName]"
}

# put a flop into a chain right ahead of the element that now takes the scan data at that hop
proc insert_before {element flop} {
  lassign $element kind inst iterm
  set net [$iterm getNet]
  $iterm disconnect
  set scan_data [$flop findITerm SCD]
  if {[$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
  }
  $scan_data connect $net
  $iterm connect [[$flop findITerm Q] getNet]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lappend chains [trace_chain $index]
}
set lengths [lmap chain $chains {llength [chain_flops $chain]}]
puts "chains before: $lengths"

# the chain that holds the APB domain, and the last core flop ahead of its lockup latch
set apb_chain -1
for {set index 0} {$index < $scan_chain_count} {incr index} {
  foreach flop [chain_flops [lindex $chains $index]] {
    if {[domain_of $flop] eq "pclk"} {
      set apb_chain $index
      break
    }
  }
}
if {$apb_chain < 0} {
  error "no chain holds the APB domain"
}
set elements [lindex $chains $apb_chain]
set latch_index [lsearch -index 0 $elements latch]
if {$latch_index < 1 || [lindex $elements [expr {$latch_index - 1}] 0] ne "flop"} {
  error "chain $apb_chain has no core flop right ahead of its lockup latch"
}
set moved [lindex $elements [expr {$latch_index - 1}] 1]

# the moved flop leaves its chain: its scan data goes on to the latch, and it ends the neighbouring chain
set neighbour [expr {$apb_chain == 0 ? 1 : $apb_chain - 1}]
set before_moved [[[$moved findITerm SCD] getNet] getName]
set moved_in [$moved findITerm SCD]
set moved_in_net [$moved_in getNet]
set latch_in [lindex $elements $latch_index 2]
$latch_in disconnect
$moved_in disconnect
$latch_in connect $moved_in_net
set out_element [lindex [lindex $chains $neighbour] end]
insert_before $out_element $moved
puts "moved [$moved getName] from chain $apb_chain to the end of chain $neighbour"

# new flops: APB ones into the APB chain after their nearest flop on the same leaf, core ones into three other chains
set used [list $apb_chain $neighbour]
foreach entry $new_flops {
  set flop [lindex $entry 0]
  set domain [domain_of $flop]
  set leaf [[$flop findITerm CLK] getNet]
  set best ""
  set best_key {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {$domain eq "pclk" ? $index != $apb_chain : $index in $used} {
      continue
    }
    set elements [trace_chain $index]
    for {set position 0} {$position < [llength $elements] - 1} {incr position} {
      set element [lindex $elements $position]
      if {[lindex $element 0] ne "flop" || [domain_of [lindex $element 1]] ne $domain} {
        continue
      }
      set following [lindex $elements [expr {$position + 1}]]
      if {[lindex $following 0] eq "latch"} {
        continue
      }
      set same_leaf [expr {[[[lindex $element 1] findITerm CLK] getNet] eq $leaf ? 0 : 1}]
      set key [list $same_leaf [distance [lindex $element 1] $flop]]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best [list $index $following]
        set best_key $key
      }
    }
  }
  if {$best eq ""} {
    error "no chain place for [$flop getName]"
  }
  lassign $best index following
  insert_before $following $flop
  if {$domain ne "pclk"} {
    lappend used $index
  }
  puts [format "scan: %s into chain %d, %s leaf, %.1f um from the flop ahead" [$flop getName] $index \
    [expr {[lindex $best_key 0] ? "another" : "the same"}] [expr {double([lindex $best_key 1]) / $dbu}]]
}
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lappend chains [trace_chain $index]
}
set lengths [lmap chain $chains {llength [chain_flops $chain]}]
puts "chains after: $lengths"
set record [open $out.chains w]
set index 0
foreach chain $chains {
  set flops [chain_flops $chain]
  set crossings [llength [lsearch -all -index 0 $chain latch]]
  puts $record "chain $index length [llength $flops] crossings $crossings first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  incr index
}
close $record

source $platform_dir/setRC.tcl
global_route -start_incremental
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
# global routes read more clock skew than the extracted layout, so hold is repaired here only where it is missed,
# as in the routing stage, and the extracted layout is judged after detailed routing
repair_timing -hold -hold_margin $route_hold_margin
set locked [lock_unchanged]
detailed_placement
unlock $locked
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
puts "cells changed or added: $changed, nets rerouted: [dict size $touched]"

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

foreach report [list $out.drc.rpt $out.antenna.rpt] {
  if {[file size $report] > 0} {
    error "the eco left faults in $report"
  }
}

write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v

# timing of the patched layout on its own extraction
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.spef
foreach corner {slow fast} {
  corner_spef $out.spef [dict get $rc_scale $corner] $out.$corner.spef
  read_spef -name $corner $out.$corner.spef
}
worst_slacks after
