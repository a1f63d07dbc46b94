source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)

# one corner a session, so that no view takes another corner's delays
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb

# sign-off's parasitics of this corner where given, else extracted here
if {$::env(FLOW_SPEF) ne ""} {
  file copy -force $::env(FLOW_SPEF) $out.spef
  puts "parasitics $corner: copy of $::env(FLOW_SPEF)"
} else {
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $out.spef
  puts "parasitics $corner: extracted here"
}
read_spef $out.spef
report_parasitic_annotation

# the constraints come without set_driving_cell, whose cell delay would go into every arc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) $out.lib
