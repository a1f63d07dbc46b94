source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
read_sdc $func_sdc
source flow/wire_rc.tcl
corner_wire_rc [dict get $rc_scale slow]
estimate_parasitics -placement

# the worst path to each endpoint of the core clock, for flow/trial_paths.py to sort by class
report_checks -path_delay max -path_group clk -group_path_count $::env(TRIAL_PATHS) -endpoint_path_count 1 \
  -format full -digits 3 > $::env(FLOW_OUT).rpt
write_def $::env(FLOW_OUT).def
