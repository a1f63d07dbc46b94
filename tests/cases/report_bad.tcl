foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# a macro turned on its side and another pushed onto its neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]
set second [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 1]
$first setPlacementStatus PLACED
$first setOrient R90
$second setPlacementStatus PLACED
lassign [$first getLocation] x y
$second setLocation [expr {$x + 1000}] [expr {$y + 1000}]
$first setPlacementStatus FIRM
$second setPlacementStatus FIRM

# a cell without its supply
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FLOW_OUT).odb
