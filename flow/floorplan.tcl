source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# one tie cell for each tied pin, counted in the area below
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

# area after scan insertion
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_pairs [$master getName]]} {
    set twin [$db findMaster [dict get $scan_pairs [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]

# die of 3:2 whose core holds that area at the target utilization
# the die height h solves (ratio * h - 2m) * (h - 2m) = core area, with m the mean core margin
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_object $found
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_target [expr {$placed_area / $target_utilization}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set m [expr {($margin_x + $margin_y) / 2.0}]
set die_height [expr {(2.0 * $m * (1.0 + $aspect_ratio) + sqrt(pow(2.0 * $m * (1.0 + $aspect_ratio), 2) - 4.0 * $aspect_ratio * (4.0 * $m * $m - $core_target))) / (2.0 * $aspect_ratio)}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]

# a drop-in layout keeps the outline and pins of an earlier release, read from a file of lines
# "die WIDTH HEIGHT" and "pin NAME LAYER X0 Y0 X1 Y1" in microns
set kept_pins {}
if {[info exists ::env(FLOW_KEEP_FLOORPLAN)] && $::env(FLOW_KEEP_FLOORPLAN) ne ""} {
  set kept [open $::env(FLOW_KEEP_FLOORPLAN)]
  set kept_die {}
  while {[gets $kept line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    switch -- [lindex $line 0] {
      die { set kept_die [lrange $line 1 2] }
      pin { lappend kept_pins [lrange $line 1 end] }
      default { error "$::env(FLOW_KEEP_FLOORPLAN): unknown line: $line" }
    }
  }
  close $kept
  if {[llength $kept_die] != 2 || [llength $kept_pins] == 0} {
    error "$::env(FLOW_KEEP_FLOORPLAN) gives no die or no pins"
  }
  lassign $kept_die die_width die_height
  set core_height [expr {$die_height - 2.0 * $margin_y}]
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "the kept die height $die_height leaves no whole number of rows"
  }
  puts [format "outline kept: die %.2f x %.2f um, %d pins" $die_width $die_height [llength $kept_pins]]
}
set core_width [expr {$die_width - 2.0 * $margin_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# macro columns
proc bank_index {name} {
  regexp {bank[^0-9]*([0-9]+)} $name -> index
  return $index
}
proc macros_like {pattern} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $pattern [$inst getName]]} {
      lappend found [list [bank_index [$inst getName]] $inst]
    }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set linemem [macros_like $linemem_pattern]
set strip [macros_like $strip_pattern]
if {[llength $linemem] != 4 || [llength $strip] != 5} {
  error "expected 4 line-memory and 5 strip macros, found [llength $linemem] and [llength $strip]"
}
set macro [$db findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]

# offsets up a column from a list of orientations and the space below each macro
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc stack {spaces} {
  global macro_height row_height
  set y 0.0
  set offsets {}
  foreach space $spaces {
    set y [snap_up [expr {$y + $space}] $row_height]
    lappend offsets $y
    set y [expr {$y + $macro_height}]
  }
  list $offsets $y
}

# line memory: two facing pairs, pin channels open to the east
lassign [stack [list 0 $macro_channel $macro_edge_gap $macro_channel]] linemem_offsets linemem_height
set linemem_orient {MX R0 MX R0}

# strip: bank 0 faces a channel below it, the others pair up above it
lassign [stack [list $macro_channel $macro_edge_gap $macro_channel $macro_edge_gap $macro_channel]] strip_offsets strip_height
set strip_orient {R0 MX R0 MX R0}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set free_width [expr {$core_width - 2.0 * $macro_width}]
set linemem_x [expr {$core_x0 + [snap_up [expr {$west_band_share * $free_width}] $site_width]}]
set strip_x [expr {$linemem_x + [snap_up [expr {$macro_width + $middle_band_share * $free_width}] $site_width]}]

# a west band sized from its units' share of the named cells, with the line-memory column on the south edge and the
# rows north of it counted in; the east band keeps its share and the gap between the columns takes the rest
if {[info exists west_band_units]} {
  set named_area 0.0
  set west_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
      continue
    }
    set area [master_area $master]
    set named_area [expr {$named_area + $area}]
    if {$unit in $west_band_units} {
      set west_area [expr {$west_area + $area}]
    }
  }
  set west_share [expr {$west_area / $named_area}]
  set north_area [expr {$macro_width * ($core_height - $linemem_height)}]
  set west_width [expr {($west_share * ($free_width * $core_height + $north_area) - $north_area) / $core_height}]
  set east_width [expr {(1.0 - $west_band_share - $middle_band_share) * $free_width}]

  # a grade that keeps an earlier layout's macro columns gives its band width instead
  if {[info exists west_band_width]} {
    set west_width $west_band_width
  }
  set linemem_x [expr {$core_x0 + [snap_up $west_width $site_width]}]
  set strip_x [expr {$core_x0 + $core_width - [snap_up [expr {$east_width + $macro_width}] $site_width]}]
  puts [format "west band: %.1f%% of the named cells, %.1f um; gap %.1f um; east band %.1f um" [expr {100.0 * $west_share}] \
    [expr {$linemem_x - $core_x0}] [expr {$strip_x - $linemem_x - $macro_width}] [expr {$core_x0 + $core_width - $strip_x - $macro_width}]]
}
if {[info exists linemem_south_share]} {
  set linemem_y [expr {$core_y0 + [snap_up [expr {($core_height - $linemem_height) * $linemem_south_share}] $row_height]}]
} else {
  set linemem_y [expr {$core_y0 + [snap_up [expr {($core_height - $linemem_height) / 2.0}] $row_height]}]
}
set strip_y [expr {$core_y0 + [snap_up [expr {($core_height - $strip_height) / 2.0}] $row_height]}]

foreach inst $linemem offset $linemem_offsets orient $linemem_orient {
  place_macro -macro_name [$inst getName] -location [list $linemem_x [expr {$linemem_y + $offset}]] -orientation $orient -exact
}
foreach inst $strip offset $strip_offsets orient $strip_orient {
  place_macro -macro_name [$inst getName] -location [list $strip_x [expr {$strip_y + $offset}]] -orientation $orient -exact
}
foreach inst [concat $linemem $strip] {
  $inst setPlacementStatus FIRM
}

# rows stop short of the macros, so the gaps between edges without pins hold no cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# a strip column that nearly fills the core height keeps the rows at its ends free of cells, since the nets
# of the east band cross it only through its channels and on Metal5
if {[info exists strip_ends_blocked] && $strip_ends_blocked} {
  set west [expr {$strip_x - $macro_halo}]
  set east [expr {$strip_x + $macro_width + $macro_halo}]
  set core_y1 [expr {$core_y0 + $core_height}]
  create_blockage -region [list $west $core_y0 $east $strip_y]
  create_blockage -region [list $west [expr {$strip_y + $strip_height}] $east $core_y1]
  puts [format "strip column ends: %.1f um south, %.1f um north, kept free of cells" \
    [expr {$strip_y - $core_y0}] [expr {$core_y1 - $strip_y - $strip_height}]]
}

# soft blockages at both mouths of each pin channel keep repair buffers out of the way of the buses
proc channel_mouths {column_x offsets orients base_y} {
  global macro_height macro_channel mouth_depth macro_width macro_halo
  set boxes {}
  foreach offset $offsets orient $orients below [concat {{}} [lrange $orients 0 end-1]] below_offset [concat {{}} [lrange $offsets 0 end-1]] {
    if {$orient ne "R0"} {
      continue
    }
    set y1 [expr {$base_y + $offset}]
    if {$below eq "MX"} {
      set y0 [expr {$base_y + $below_offset + $macro_height}]
    } else {
      set y0 [expr {$y1 - $macro_channel}]
    }
    set west [expr {$column_x - $macro_halo}]
    set east [expr {$column_x + $macro_width + $macro_halo}]
    lappend boxes [list [expr {$west - $mouth_depth}] $y0 [expr {$west + $mouth_depth}] $y1]
    lappend boxes [list [expr {$east - $mouth_depth}] $y0 [expr {$east + $mouth_depth}] $y1]
  }
  return $boxes
}
foreach box [concat \
    [channel_mouths $linemem_x $linemem_offsets $linemem_orient $linemem_y] \
    [channel_mouths $strip_x $strip_offsets $strip_orient $strip_y]] {
  create_blockage -region $box -soft
}

# pins by edge
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set corner_top [expr {$core_y0 + $corner_pin_span}]
if {[llength $kept_pins]} {
  # every port at its kept position, and no port left out
  set signal_ports {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend signal_ports [$bterm getName]
    }
  }
  if {[llength $signal_ports] != [llength $kept_pins]} {
    error "the netlist has [llength $signal_ports] signal ports and the kept floorplan [llength $kept_pins] pins"
  }
  foreach pin $kept_pins {
    lassign $pin name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "kept pin $name is not a port of the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
} else {
  set_io_pin_constraint -pin_names [ports_like $corner_pins] -region left:$core_y0-$corner_top
  set_io_pin_constraint -pin_names [ports_like $west_pins] -region left:[expr {$corner_top + 20.0}]-[expr {$die_height - $core_y0}]
  set_io_pin_constraint -pin_names [ports_like $east_pins] -region right:*
  set_io_pin_constraint -pin_names [ports_like $north_pins] -region top:*
  set_io_pin_constraint -pin_names [ports_like $south_pins] -region bottom:*
  foreach patterns [list $west_pins $east_pins $north_pins $south_pins] {
    set_io_pin_constraint -pin_names [lsort -dictionary [ports_like $patterns]] -group -order
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin
}

# figures for the checks
set figures [open $::env(FLOW_OUT).floorplan w]
foreach name {cell_area scan_growth macro_area placed_area flop_count core_width core_height die_width die_height target_utilization} {
  puts $figures "$name [set $name]"
}
puts $figures "utilization [expr {$placed_area / $core_width / $core_height}]"
close $figures

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
