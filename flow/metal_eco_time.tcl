# timing of the metal-only eco: parasitics extracted and scaled to each corner, func and shift at slow and fast
source flow/wire_rc.tcl

proc metal_eco_scenes {prefix} {
  global platform_dir extraction_rules rc_scale func_sdc shift_sdc slow_libs fast_libs
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $prefix.spef
  foreach corner {slow fast} {
    corner_spef $prefix.spef [dict get $rc_scale $corner] $prefix.$corner.spef
    read_spef -name $corner $prefix.$corner.spef
  }
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode [set ${mode}_sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
    }
  }
}

# worst slack of each scene, of the register's data pin and of every path through the tapped net
proc metal_eco_report {stage prefix register tap {term ""}} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} check {setup hold} {
      set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      if {$worst eq ""} {
        error "scene $scene has no $check paths"
      }
      puts [format "%s %-10s %-5s worst %.3f ns" $stage $scene $check [get_property $worst slack]]
    }
  }
  file delete $prefix.paths
  foreach scene {func_slow func_fast} {
    foreach side {max min} check {setup hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to [get_pins "$register/D"]] 0]
      if {$path eq ""} {
        error "no $check path into $register/D in $scene"
      }
      puts [format "%s %-10s %-5s into %s/D %.3f ns" $stage $scene $check $register [get_property $path slack]]
      set through [lindex [find_timing_paths -path_delay $side -scenes $scene -through [get_nets $tap]] 0]
      if {$through eq ""} {
        error "no $check path through $tap in $scene"
      }
      puts [format "%s %-10s %-5s through %s %.3f ns to %s" $stage $scene $check $tap [get_property $through slack] \
        [get_full_name [get_property $through endpoint]]]
      if {$term ne ""} {
        set new_path [lindex [find_timing_paths -path_delay $side -scenes $scene -through [get_pins $term] -to [get_pins "$register/D"]] 0]
        if {$new_path eq ""} {
          error "no $check path through $term in $scene"
        }
        puts [format "%s %-10s %-5s through %s %.3f ns" $stage $scene $check $term [get_property $new_path slack]]
        report_checks -path_delay $side -scenes $scene -through [get_pins $term] -to [get_pins "$register/D"] -fields {slew cap fanout} -digits 3 >> $prefix.paths
      }
      report_checks -path_delay $side -scenes $scene -to [get_pins "$register/D"] -fields {slew cap fanout} -digits 3 >> $prefix.paths
      report_checks -path_delay $side -scenes $scene -through [get_nets $tap] -fields {slew cap fanout} -digits 3 >> $prefix.paths
    }
  }
}
