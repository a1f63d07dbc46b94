source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
write_abstract_lef -bloat_occupied_layers $out.lef

# netlist with supply ports for the chip's LVS, without cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v
puts "supply netlist: [llength $physical] cell types without signal pins left out"
