source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

# spare gates for later metal-only changes: groups on a grid over the core, each group a row of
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

# macro boxes with their halo and a gap for the group's row
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set gap [um [expr {$macro_halo + $spare_macro_gap}]]
    lappend keep_outs [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
  }
}

set group_width 0
foreach name $spare_cells {
  incr group_width [[$db findMaster $name] getWidth]
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_port [lindex $tie_low 1]

set list_file [open $::env(FLOW_OUT).spares w]
puts $list_file "# group x_um y_um cells"
set group 0
set cells 0
set ties 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    incr group
    set x [expr {$core_x0 + round(($column + 0.5) * $core_w / $spare_columns) - $group_width / 2}]
    set y [expr {$core_y0 + round(($row + 0.5) * $core_h / $spare_rows)}]
    # a point on a macro moves out to the nearer side of it
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$x + $group_width > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        if {($x + $group_width / 2) - $bx0 < $bx1 - ($x + $group_width / 2)} {
          set x [expr {$bx0 - $group_width}]
        } else {
          set x $bx1
        }
      }
    }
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
}
close $list_file
global_connect
puts "spare gates: $group groups, $cells gates, $ties tie cells"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
