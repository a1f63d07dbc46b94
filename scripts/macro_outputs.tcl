foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(MACRO_LAYOUT)
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# repeaters between each read data pin and the logic it feeds
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    return 0
  }
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

set pins 0
set buffered 0
set repeaters {}
set added_delays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set source [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set start [get_property $source arrival_max_rise]
    set nets [list [$iterm getNet]]
    set chain 0
    set ends {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[repeater $cell]} {
          incr chain
          dict set repeaters [$cell getName] [[$cell getMaster] getName]
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } else {
          lappend ends [get_pins [$cell getName]/[[$load getMTerm] getName]]
        }
      }
    }
    if {$chain} {
      incr buffered
    }
    foreach end $ends {
      set arrival [get_property $end arrival_max_rise]
      if {[string is double -strict $arrival] && [string is double -strict $start]} {
        lappend added_delays [expr {$arrival - $start}]
      }
    }
  }
}
if {!$pins} {
  puts "FAIL macro outputs: no A_DOUT pin of $::env(MACRO_MASTER) found"
  exit 1
}

set area 0.0
set masters {}
dict for {name master} $repeaters {
  set lib_master [[ord::get_db] findMaster $master]
  set area [expr {$area + double([$lib_master getWidth]) * [$lib_master getHeight] / $dbu / $dbu}]
  dict incr masters $master
}
set delays [lsort -real $added_delays]
set mean [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.0}]
puts "FIGURE read_data_pins $pins"
puts "FIGURE read_data_pins_buffered $buffered"
puts "FIGURE read_data_repeaters [dict size $repeaters]"
puts "FIGURE read_data_repeater_area_um2 [format %.1f $area]"
puts "FIGURE read_data_wire_delay_mean_ns [format %.3f $mean]"
puts "FIGURE read_data_wire_delay_max_ns [format %.3f [lindex $delays end]]"
puts "repeaters by master: $masters"

# worst read path and the ten worst endpoints
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *] -filter "direction == output"]
set worst_read [lindex [find_timing_paths -path_delay max -through $read_pins -sort_by_slack] 0]
puts "FIGURE read_path_slack_ns [format %.3f [get_property $worst_read slack]]"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "ten worst setup endpoints:"
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts [format "  %7.3f  %s -> %s" {*}$path]
}
report_checks -path_delay max -through $read_pins -digits 3 -fields {slew cap fanout}
