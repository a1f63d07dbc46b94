source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set made 0

proc new_net {} {
  global block made
  incr made
  odb::dbNet_create $block scan_net_$made
}

proc new_cell {master_name near} {
  global db block made
  incr made
  set inst [odb::dbInst_create $block [$db findMaster $master_name] scan_cell_$made]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [new_net]
  }
  $q getNet
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  global root_of
  set first [$net getName]
  if {[info exists root_of($first)]} {
    return $root_of($first)
  }
  set root ""
  while {$root eq ""} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      error "no clock port found behind net $first"
    }
    set net $next
  }
  set root_of($first) $root
  return $root
}

# order points {x y item} along bands of the core, alternating direction
proc serpentine {points} {
  global scan_band_height dbu
  set band [expr {round($scan_band_height * $dbu)}]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# flops from the one nearest x y, each next one the nearest left
proc nearest_path {insts x y} {
  set left {}
  foreach inst $insts {
    lappend left [list {*}[$inst getLocation] $inst]
  }
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $left {
      lassign $point point_x point_y
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

# scan flops by clock domain
foreach clock $scan_clocks {
  set domain($clock) {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni $scan_clocks} {
    error "[$inst getName] is clocked by $clock"
  }
  lappend domain($clock) $inst
}

# one sequence, domain after domain and clock group after clock group, cut into chains that differ by one flop at most
# flops on one clock net (a clock gate's output or the port's own net) follow each other, because the leaves of one
# branch of the tree arrive close together while two branches may differ by the whole skew bound, which a shift hop
# meets as hold
set sequence {}
set group_count 0
foreach clock $scan_clocks {
  set groups [dict create]
  foreach inst $domain($clock) {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net insts} $groups {
    set x_sum 0
    set y_sum 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    lappend centres [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}] $net]
  }
  set x 0
  set y 0
  foreach net [serpentine $centres] {
    set path [nearest_path [dict get $groups $net] $x $y]
    lappend sequence {*}$path
    lassign [[lindex $path end] getLocation] x y
  }
  incr group_count [dict size $groups]
}
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# a chain never ends on the first stage of a synchronizer, whose output would then reach a port: such a flop
# takes its data from the other clock or from a tie cell, or carries the synchronizer's name
proc clock_of {inst} {
  clock_root [[$inst findITerm CLK] getNet]
}
proc first_stage {inst} {
  global synchronizer_first_stage tie_high tie_low
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    return 1
  }
  set data [[$inst findITerm D] getNet]
  while {$data ne "NULL"} {
    set source ""
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {$master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      return 1
    }
    if {[$source findITerm SCD] ne "NULL"} {
      return [expr {[clock_of $source] ne [clock_of $inst]}]
    }
    # look through the buffer or inverter that synthesis may put ahead of the first stage
    set input [$source findITerm A]
    if {$input eq "NULL" || [llength [$source getITerms]] > 4} {
      return 0
    }
    set data [$input getNet]
  }
  return 0
}
set ordered {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  set earlier $last
  while {[first_stage [lindex $flops $earlier]] || [clock_of [lindex $flops $earlier]] ne [clock_of [lindex $flops $last]]} {
    incr earlier -1
  }
  if {$earlier != $last} {
    set moved [lindex $flops $earlier]
    set flops [lreplace $flops $earlier $earlier]
    lappend flops $moved
  }
  lappend ordered $flops
}
set chains $ordered

# stitch
set record [open $::env(FLOW_OUT).chains w]
set index 0
foreach flops $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [new_net]
  }
  set previous [$scan_in getNet]
  set previous_flop ""
  set crossings 0
  foreach flop $flops {
    if {$previous_flop ne "" && [clock_of $previous_flop] ne [clock_of $flop]} {
      # the latch holds the launching flop's bit through the high phase of its clock, so the other tree may arrive late
      set latch [new_cell $lockup_master $previous_flop]
      set tie [new_cell [lindex $tie_high 0] $previous_flop]
      set tie_net [new_net]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [new_net]
      [$latch findITerm Q] connect $previous
      incr crossings
    }
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $flop]
    set previous_flop $flop
  }

  # the scan output loses its tie cell and gets a buffer from the last flop
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [new_cell $scan_out_buffer $previous_flop]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  puts $record "chain $index length [llength $flops] crossings $crossings first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  incr index
}
close $record
puts "scan stitch: $total flops of $group_count clock groups in $scan_chain_count chains"

global_connect

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
