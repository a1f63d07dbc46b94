foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
if {$::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
}
read_sdc $::env(PORTS_SDC)

# worst setup and hold slack of each port against its own clock
set out [open $::env(PORTS_OUT) w]
foreach {direction patterns} [list input $::env(PORTS_INPUTS) output $::env(PORTS_OUTPUTS)] {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne $direction} continue
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $out "[get_full_name $port] $direction $check [expr {$worst eq "" ? "none" : $worst}]"
    }
  }
}
close $out
