source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

# spare gates for later metal-only changes: groups spread over the rows, each group a row of
# gates next to one another with every input tied low by tie cells of its own; gates, ties and
# their nets are kept from repair and removal, and outputs stay open
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_w [expr {[$core xMax] - $core_x0}]
set core_h [expr {[$core yMax] - $core_y0}]

# macro columns with their pin channels, which hold the channel registers and buses, and a gap around them
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set key [$box xMin]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] x0 y0 x1 y1
      dict set columns $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set gap [um [expr {$macro_halo + $spare_macro_gap}]]
set keep_outs {}
foreach {key box} $columns {
  lassign $box x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
}

set group_width 0
foreach name $spare_cells {
  incr group_width [[$db findMaster $name] getWidth]
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_port [lindex $tie_low 1]

# group points spread evenly over the free rows: candidate points on a grid clear of the macros, then
# centres moved to the mean of their nearest candidates until they settle, each snapped to its nearest candidate
set step [um $spare_grid]
set candidates {}
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y0 + $core_h} {incr y $step} {
  for {set x [expr {$core_x0 + $step / 2}]} {$x + $group_width < $core_x0 + $core_w} {incr x $step} {
    set free 1
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$x + $group_width > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list $x $y]
    }
  }
}
set count $spare_groups
set centres {}
for {set index 0} {$index < $count} {incr index} {
  lappend centres [lindex $candidates [expr {($index * [llength $candidates] + [llength $candidates] / 2) / $count}]]
}
proc nearest {point points} {
  lassign $point x y
  set best 0
  set best_distance Inf
  set index 0
  foreach other $points {
    lassign $other ox oy
    set distance [expr {double($x - $ox) * ($x - $ox) + double($y - $oy) * ($y - $oy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
for {set round 0} {$round < $spare_rounds} {incr round} {
  set sums [lrepeat $count {0 0 0}]
  foreach point $candidates {
    set owner [nearest $point $centres]
    lassign [lindex $sums $owner] sx sy n
    lset sums $owner [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$n + 1}]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum sx sy n
    lappend moved [expr {$n ? [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]] : $centre}]
  }
  set centres $moved
}
set points {}
foreach centre $centres {
  lappend points [lindex $candidates [nearest $centre $candidates]]
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]

set list_file [open $::env(FLOW_OUT).spares w]
puts $list_file "# group x_um y_um cells"
set site [[lindex [$block getRows] 0] getSite]
set group 0
set cells 0
set ties 0
foreach point $points {
  incr group
  lassign $point x y
  set x [expr {$core_x0 + ($x - $core_x0) / [$site getWidth] * [$site getWidth]}]
  set y [expr {$core_y0 + ($y - $core_y0) / [$site getHeight] * [$site getHeight]}]
  set tag [format g%02d $group]
  set inputs {}
  set names {}
  set cell_x $x
  set index 0
  foreach name $spare_cells {
    incr index
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${tag}_$index]
    $inst setLocation $cell_x $y
    $inst setPlacementStatus PLACED
    incr cell_x [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
    lappend names [$inst getName]
    incr cells
  }
  # inputs tied low, at most tie_fanout on each tie cell
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    incr tie_index
    set tie [odb::dbInst_create $block $tie_master spare_${tag}_tie$tie_index]
    set net [odb::dbNet_create $block spare_${tag}_tie_net$tie_index]
    [$tie findITerm $tie_port] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setLocation $cell_x $y
    $tie setPlacementStatus PLACED
    incr cell_x [$tie_master getWidth]
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    incr ties
  }
  foreach name $names {
    [$block findInst $name] setDoNotTouch 1
  }
  puts $list_file [format "%s %.2f %.2f %s" $tag [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $names]
}
close $list_file
global_connect
puts "spare gates: $group groups, $cells gates, $ties tie cells"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
