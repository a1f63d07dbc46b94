# hold at the given margin everywhere, then at the macro inputs alone with their own margin,
# returning the cell counts of both passes
proc repair_hold {margin} {
  global macro_hold_margin macro_master
  set block [ord::get_db_block]
  set start [llength [$block getInsts]]
  repair_timing -hold -hold_margin $margin
  set general [expr {[llength [$block getInsts]] - $start}]

  # the waiver stays in this session only, so every later report reads the constraints afresh
  set other_ends {}
  foreach pin [all_registers -data_pins] {
    if {[get_property [$pin instance] ref_name] ne $macro_master} {
      lappend other_ends $pin
    }
  }
  set_false_path -hold -to $other_ends
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $macro_hold_margin
  list $general [expr {[llength [$block getInsts]] - $start - $general}]
}
