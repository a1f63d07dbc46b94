# the platform's wire rc at a corner's rc scale: capacitance times the scale, resistance as given
proc corner_wire_rc {scale {corner ""}} {
  global platform_dir
  set rc_file [open $platform_dir/setRC.tcl]
  set commands 0
  while {[gets $rc_file line] >= 0} {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options]} {
      continue
    }
    set index [lsearch -exact $options -capacitance]
    if {$index >= 0} {
      lset options [expr {$index + 1}] [expr {[lindex $options [expr {$index + 1}]] * $scale}]
    }
    if {$corner ne ""} {
      lappend options -corner $corner
    }
    $command {*}$options
    incr commands
  }
  close $rc_file
  if {!$commands} {
    error "$platform_dir/setRC.tcl sets no wire rc"
  }
}

# a copy of an extracted SPEF whose capacitance unit carries the corner's rc scale
proc corner_spef {nominal scale out} {
  set spef_file [open $nominal]
  set text [read $spef_file]
  close $spef_file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "$nominal has no capacitance unit of 1 PF to scale"
  }
  set spef_file [open $out w]
  puts -nonewline $spef_file $text
  close $spef_file
}
