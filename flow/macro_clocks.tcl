# registers at a macro's pins: those that drive its inputs and those that capture its outputs
proc channel_registers {macro_clock} {
  set inst [get_name [$macro_clock instance]]
  set registers {}
  foreach start [get_fanin -to [get_pins $inst/A_DIN*] -startpoints_only -trace_arcs all] {
    if {[get_property $start direction] eq "output" && ![string match */A_DOUT* [get_full_name $start]]} {
      lappend registers [get_pins -of_objects [$start instance] -filter "name == CLK"]
    }
  }
  foreach end [get_fanout -from [get_pins $inst/A_DOUT*] -endpoints_only -trace_arcs all] {
    lappend registers [get_pins -of_objects [$end instance] -filter "name == CLK"]
  }
  lsort -unique [lmap register [concat {*}$registers] {get_full_name $register}]
}

# a macro clock's lead on the mean arrival of its channel registers
proc macro_lead {macro_clock corner} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set registers [channel_registers $macro_clock]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins $register] arrival_${side}_rise]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set arrival [get_property $macro_clock arrival_${side}_rise]
  list $arrival [llength $registers] $mean [expr {$mean - $arrival}]
}

# latency and skew over the register and macro clock pins, and each macro's lead
proc clock_report {file_name macro_clocks} {
  set report [open $file_name w]
  foreach clock {clk pclk} {
    foreach corner {slow fast} {
      set side [expr {$corner eq "slow" ? "max" : "min"}]
      set times {}
      foreach pin [sta::all_registers -clock_pins] {
        if {[get_name [get_property $pin clocks]] eq $clock} {
          lappend times [get_property $pin arrival_${side}_rise]
        }
      }
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      puts $report [format "%s %s sinks %d latency %.3f skew %.3f earliest %.3f" $clock $corner [llength $times] $latest [expr {$latest - $earliest}] $earliest]
    }
  }
  foreach pin $macro_clocks {
    foreach corner {slow fast} {
      puts $report [format "%s %s A_CLK %.3f channel registers %d mean %.3f lead %.3f" [get_name [$pin instance]] $corner {*}[macro_lead $pin $corner]]
    }
  }
  close $report
}

# a macro clock that leads by too much gets a buffer of its own, which stays only if it brings the lead
# nearer the one asked for, and the count of buffers kept is returned
proc trim_macro_clocks {macro_clocks estimate} {
  global macro_clock_lead macro_clock_lead_max clock_trim_buffer
  set trimmed 0
  foreach pin $macro_clocks {
    set lead [lindex [macro_lead $pin slow] 3]
    if {$lead <= $macro_clock_lead_max} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set buffer [insert_buffer -buffer_cell $clock_trim_buffer -load_pins [list $pin] -buffer_name clock_trim -net_name clock_trim_net]
    estimate_parasitics $estimate
    set trimmed_lead [lindex [macro_lead $pin slow] 3]
    if {abs($trimmed_lead - $macro_clock_lead) < abs($lead - $macro_clock_lead)} {
      incr trimmed
      continue
    }
    set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set trim_net [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $trim_net
    $iterm connect $net
    estimate_parasitics $estimate
  }
  return $trimmed
}
