set corner $::env(CLOCK_CORNER)
set clock_name clk
if {[info exists ::env(CLOCK_NAME)]} {
  set clock_name $::env(CLOCK_NAME)
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# the database keeps the trunk's routing layers, which DEF has no field for, and a placement estimate from the DEF
# puts the trunk on low metal (0.7 ns later); extracted wires give the same arrivals from either
set layout $::env(CLOCK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $::env(CLOCK_SDC)

# wires from a routed extraction where there is one, else from placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "spef"
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set wires "placement estimate"
}
set_propagated_clock [all_clocks]

# sinks: register and latch clock pins, and every macro clock pin
set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins]
foreach macro [get_cells -filter "ref_name == $::env(CLOCK_MACRO)" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq $::env(CLOCK_MACRO_PIN)} {
      lappend sinks $pin
    }
  }
}
if {![llength $sinks]} {
  puts "FAIL clock $corner: no sink of $clock_name found"
  exit 1
}

# late arrival of the rising edge at each sink
set table [open $::env(CLOCK_OUT) w]
puts $table "sink\tcell\tarrival_ns"
set latest ""
set earliest ""
set unknown 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    incr unknown
    continue
  }
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $table "$name\t$cell\t$arrival"
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $name $arrival]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $name $arrival]
  }
}
close $table

puts "clock $corner: [llength $sinks] sinks of $clock_name in $layout, wires from $wires"
puts "clock $corner: latest [lindex $latest 0] at [format %.3f [lindex $latest 1]] ns"
puts "clock $corner: earliest [lindex $earliest 0] at [format %.3f [lindex $earliest 1]] ns"
puts "FIGURE clock_sinks_$corner [llength $sinks]"
puts "FIGURE clock_unknown_sinks_$corner $unknown"
puts "FIGURE clock_insertion_max_ns_$corner [format %.3f [lindex $latest 1]]"
puts "FIGURE clock_insertion_min_ns_$corner [format %.3f [lindex $earliest 1]]"
puts "FIGURE clock_skew_ns_$corner [format %.3f [expr {[lindex $latest 1] - [lindex $earliest 1]}]]"
