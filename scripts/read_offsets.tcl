foreach lib $::env(OFFSETS_LIBS) {
  read_liberty $lib
}

set layout $::env(OFFSETS_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(OFFSETS_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $::env(OFFSETS_SDC)

# the rule holds on extracted wires only, so there is no estimate to fall back on
set spef $::env(OFFSETS_SPEF)
if {$spef eq "" || ![file exists $spef]} {
  puts "FAIL read offsets: no parasitics at '$spef'"
  exit 1
}
read_spef $spef
set_propagated_clock [all_clocks]

set macros [get_cells -filter "ref_name == $::env(OFFSETS_MACRO)" *]
if {![llength $macros]} {
  puts "FAIL read offsets: no instance of $::env(OFFSETS_MACRO) in $layout"
  exit 1
}

# capture flops: data pins of the edge-triggered registers of the clock
set clock_name clk
set capture_pins {}
foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -data_pins] {
  dict set capture_pins [get_full_name $pin] 1
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

proc repeater {cell} {
  set lib_cell [get_lib_cells -quiet */[get_property $cell ref_name]]
  expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}

set table [open $::env(OFFSETS_OUT) w]
puts $table [join {macro read_endpoints capture_pin macro_arrival_ns capture_arrival_ns credit_ns clock_to_d_ns setup_ns \
  uncertainty_ns period_ns slack_ns path_cells dout_buffer common_pin common_latency_ns common_early_ns} "\t"]

set by_name {}
foreach macro $macros {
  dict set by_name [get_full_name $macro] $macro
}
foreach name [lsort [dict keys $by_name]] {
  set macro [dict get $by_name $name]
  set clock_pin ""
  set read_pins {}
  foreach pin [get_pins -of_objects $macro] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq $::env(OFFSETS_CLOCK_PIN)} {
      set clock_pin $pin
    } elseif {[string match "$::env(OFFSETS_READ_PIN)*" $pin_name] && [get_property $pin direction] eq "output"} {
      lappend read_pins $pin
    }
  }
  if {$clock_pin eq ""} {
    puts "FAIL read offsets: $name has no pin $::env(OFFSETS_CLOCK_PIN)"
    exit 1
  }

  # worst setup path from the read pins into a capture flop
  set worst ""
  set endpoints 0
  if {[llength $read_pins]} {
    set paths [find_timing_paths -path_delay max -through $read_pins -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      if {![$path is_check] || [$path check_role] ne "setup"} {
        continue
      }
      set end [$path pin]
      if {![dict exists $capture_pins [get_full_name $end]]
          || [get_property [get_cells -of_objects $end] ref_name] eq $::env(OFFSETS_MACRO)} {
        continue
      }
      if {[get_name [$path endpoint_clock]] ne $clock_name} {
        continue
      }
      incr endpoints
      if {$worst eq ""} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    puts $table [join [list $name 0 - - - - - - - - - - - - - -] "\t"]
    puts "read offsets: $name has no read path into a capture flop of $clock_name"
    continue
  }

  # launch and capture clock paths and the data path, each listed from its end
  set capture_pin [get_full_name [$worst pin]]
  set data_path [[$worst path] pins]
  set data_pins [lmap pin $data_path {get_full_name $pin}]
  set capture_clock_pins [lmap pin [[$worst target_clk_path] pins] {get_full_name $pin}]
  set read_pin [[[$worst path] start_path] pin]
  set clock_index [lsearch -exact $data_pins [get_full_name $clock_pin]]
  set read_index [lsearch -exact $data_pins [get_full_name $read_pin]]
  if {$clock_index < 0 || $read_index < 0 || [get_full_name [get_cells -of_objects $read_pin]] ne $name
      || ![string match "$::env(OFFSETS_READ_PIN)*" [get_property $read_pin lib_pin_name]]} {
    puts "FAIL read offsets: the worst read path of $name does not pass its clock and read pins"
    exit 1
  }

  set macro_arrival [get_property $clock_pin arrival_max_rise]
  set capture_arrival [ns [$worst target_clk_delay]]
  set credit [ns [$worst crpr]]
  set setup [ns [$worst margin]]
  set period [ns [$worst target_clk_time]]
  set required [ns [$worst data_required_time]]
  set arrival [ns [$worst data_arrival_time]]
  set uncertainty [expr {[ns [$worst target_clk_arrival]] + $credit - $setup - $required}]
  set slack [ns [$worst slack]]

  # cells between the read pin and the capture flop
  set cells {}
  set buffered no
  foreach pin [lrange $data_path 1 [expr {$read_index - 1}]] {
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] [get_property $cell ref_name]
    if {[repeater $cell]} {
      set buffered yes
    }
  }
  set path_cells [expr {[dict size $cells] ? [join [dict values $cells] ,] : "-"}]

  # deepest clock pin that both clock paths pass
  set common ""
  foreach pin [lrange $data_path [expr {$clock_index + 1}] end] {
    if {[lsearch -exact $capture_clock_pins [get_full_name $pin]] >= 0} {
      set common $pin
      break
    }
  }
  if {$common eq ""} {
    puts "FAIL read offsets: the clock paths of $name and $capture_pin share no pin"
    exit 1
  }
  set common_pin $common
  set common [get_full_name $common_pin]
  set common_late [get_property $common_pin arrival_max_rise]
  set common_early [get_property $common_pin arrival_min_rise]

  puts $table [join [list $name $endpoints $capture_pin [format %.4f $macro_arrival] [format %.4f $capture_arrival] \
    [format %.4f $credit] [format %.4f [expr {$arrival - $macro_arrival}]] [format %.4f $setup] [format %.4f $uncertainty] \
    [format %.4f $period] [format %.4f $slack] $path_cells $buffered $common [format %.4f $common_late] [format %.4f $common_early]] "\t"]
  puts [format "read offsets: %s worst of %d read endpoints at %s, slack %.4f ns" $name $endpoints $capture_pin $slack]
}
close $table

puts "read offsets: [llength $macros] macros of $::env(OFFSETS_MACRO) in $layout, wires from $spef, constraints $::env(OFFSETS_SDC)"
puts "FIGURE read_offset_macros [llength $macros]"
