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

# the read rule: the worst read path from a macro, at the slow corner with the derates and the reconvergence credit,
# less the 0.05 ns to spare that the rule asks for
proc read_margin {macro_clock} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -from [$macro_clock instance]] 0]
  expr {[get_property $path slack] - 0.05}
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
    if {[info exists ::macro_read_margin]} {
      puts $report [format "%s read margin %.3f" [get_name [$pin instance]] [read_margin $pin]]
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
    set read_kept [expr {![info exists ::macro_read_margin] || [read_margin $pin] >= $::macro_read_margin}]
    if {$read_kept && abs($trimmed_lead - $macro_clock_lead) < abs($lead - $macro_clock_lead)} {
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

# clock nets from a clock pin up to the root, with the nets behind the topmost clock gate left out
proc ungated_ancestors {iterm} {
  global clock_gate
  set nets {}
  while {[set net [$iterm getNet]] ne "NULL"} {
    lappend nets $net
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate} {
      set nets {}
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        break
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a clock branch left without loads goes, buffer by buffer, up to a net that still has loads
proc remove_dead_branch {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} {
      break
    }
    set input [$inst findITerm A]
    set above [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# each macro clock is taken from the deepest ungated clock net that all its capture registers share, and
# delayed by buffers towards the lead asked of it, so that the read path and its capture registers keep a
# common clock branch to the tap and the reconvergence credit with it
proc tap_macro_clocks {macro_clocks estimate} {
  global macro_clock_lead clock_trim_buffer clock_leaf_fanout macro_tap_max_buffers
  set block [ord::get_db_block]
  set report {}
  foreach pin $macro_clocks {
    set macro [get_name [$pin instance]]
    lassign [macro_lead $pin slow] arrival registers mean lead
    set target [expr {$mean - $macro_clock_lead}]

    # the deepest ungated net common to every capture register, with room for one more load
    set shared {}
    foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -trace_arcs all] {
      set clock_pin [get_pins -of_objects [$end instance] -filter "is_clock == 1"]
      set nets [ungated_ancestors [$block findITerm [get_full_name $clock_pin]]]
      if {![llength $shared]} {
        set shared $nets
      } else {
        set shared [lmap net $shared {expr {$net in $nets ? $net : [continue]}}]
      }
    }
    set tap ""
    foreach net $shared {
      if {[llength [$net getITerms]] <= $clock_leaf_fanout && ![$net isDoNotTouch]} {
        set tap $net
        break
      }
    }
    if {$tap eq ""} {
      error "no clock net that the capture registers of $macro share can take its clock"
    }

    # the macro clock moves to the tap, and its old branch goes if nothing else hangs on it
    set iterm [$block findITerm [get_full_name $pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $tap
    remove_dead_branch $old
    estimate_parasitics $estimate
    set tap_arrival [get_property [get_pins [get_full_name $pin]] arrival_max_rise]

    # buffers one by one while each brings the arrival nearer the target
    set buffers 0
    set now $tap_arrival
    while {$buffers < $macro_tap_max_buffers} {
      set net [$iterm getNet]
      insert_buffer -buffer_cell $clock_trim_buffer -load_pins [list $pin] -buffer_name macro_tap -net_name macro_tap_net
      estimate_parasitics $estimate
      set next [get_property [get_pins [get_full_name $pin]] arrival_max_rise]
      if {abs($next - $target) < abs($now - $target)} {
        incr buffers
        set now $next
        continue
      }
      set buffer_net [$iterm getNet]
      set buffer [[net_driver $buffer_net] getInst]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      $iterm connect $net
      estimate_parasitics $estimate
      break
    }
    set driver [get_pins [get_full_name [net_driver $tap]]]
    lappend report [format "%s tap %s at %.3f ns, %d buffers, A_CLK %.3f ns for %.3f ns, read margin %.3f ns" $macro \
      [$tap getName] [get_property $driver arrival_max_rise] $buffers $now $target [read_margin $pin]]
  }
  return $report
}
