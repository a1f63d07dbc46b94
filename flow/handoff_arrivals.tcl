source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
read_spef $::env(FLOW_SPEF)

# the constraints as sign-off reads them, driving cells included
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# arrival at the register that the port budgets count from, early and late
set arrivals [open $::env(FLOW_OUT).arrivals w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] 3]
  if {$pin eq ""} {
    error "clock $name has no reference register"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $arrivals "$name [get_full_name $pin] $early $late"
  puts "clock $name: [get_full_name $pin], early $early, late $late"
}
close $arrivals
