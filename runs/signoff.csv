name,figure,value
neenah_idwt,bench_cycles,18969
neenah_idwt,bench_frame_end_ns,162115
neenah_idwt,bench_frame_start_ns,26527
neenah_idwt,bench_lanes,4
neenah_idwt,bench_line_cycles,977
neenah_idwt,cell_area_um2,877184
neenah_idwt,core_area_um2,4.19279e+06
neenah_idwt,die_area_um2,4.32099e+06
neenah_idwt,excepted_endpoints,2798
neenah_idwt,exceptions,18
neenah_idwt,hold_slack_ns,0.034778
neenah_idwt,lane_line_cycles,3908
neenah_idwt,max_delays_ns,8
neenah_idwt,period_ns,8.695
neenah_idwt,power_mw,47.0626
neenah_idwt,setup_slack_ns,1.14502
neenah_idwt,synth_cells,26633
neenah_idwt,timed_endpoints,40890
neenah_idwt,wire_length_um,3.27877e+06
neenah_idwt_135,bench_cycles,18992
neenah_idwt_135,bench_frame_end_ns,138229
neenah_idwt_135,bench_frame_start_ns,22724
neenah_idwt_135,bench_lanes,4
neenah_idwt_135,bench_line_cycles,977
neenah_idwt_135,cell_area_um2,884304
neenah_idwt_135,core_area_um2,4.19279e+06
neenah_idwt_135,die_area_um2,4.32099e+06
neenah_idwt_135,excepted_endpoints,2811
neenah_idwt_135,exceptions,18
neenah_idwt_135,hold_slack_ns,0.058568
neenah_idwt_135,lane_line_cycles,3908
neenah_idwt_135,max_delays_ns,7
neenah_idwt_135,period_ns,7.407
neenah_idwt_135,power_mw,55.188
neenah_idwt_135,setup_slack_ns,0.227533
neenah_idwt_135,synth_cells,26670
neenah_idwt_135,timed_endpoints,40918
neenah_idwt_135,wire_length_um,3.32231e+06
neenah_idwt_135_compact,bench_cycles,18992
neenah_idwt_135_compact,bench_frame_end_ns,138229
neenah_idwt_135_compact,bench_frame_start_ns,22724
neenah_idwt_135_compact,bench_lanes,4
neenah_idwt_135_compact,bench_line_cycles,977
neenah_idwt_135_compact,cell_area_um2,880361
neenah_idwt_135_compact,core_area_um2,3.11572e+06
neenah_idwt_135_compact,die_area_um2,3.22637e+06
neenah_idwt_135_compact,excepted_endpoints,2811
neenah_idwt_135_compact,exceptions,18
neenah_idwt_135_compact,hold_slack_ns,0.061069
neenah_idwt_135_compact,lane_line_cycles,3908
neenah_idwt_135_compact,max_delays_ns,7
neenah_idwt_135_compact,period_ns,7.407
neenah_idwt_135_compact,power_mw,54.795
neenah_idwt_135_compact,setup_slack_ns,0.24272
neenah_idwt_135_compact,synth_cells,26651
neenah_idwt_135_compact,timed_endpoints,40918
neenah_idwt_135_compact,wire_length_um,3.52071e+06
neenah_idwt_135_eco,bench_cycles,18992
neenah_idwt_135_eco,bench_frame_end_ns,138229
neenah_idwt_135_eco,bench_frame_start_ns,22724
neenah_idwt_135_eco,bench_lanes,4
neenah_idwt_135_eco,bench_line_cycles,977
neenah_idwt_135_eco,cell_area_um2,884304
neenah_idwt_135_eco,core_area_um2,4.19279e+06
neenah_idwt_135_eco,die_area_um2,4.32099e+06
neenah_idwt_135_eco,excepted_endpoints,2811
neenah_idwt_135_eco,exceptions,18
neenah_idwt_135_eco,hold_slack_ns,0.058575
neenah_idwt_135_eco,lane_line_cycles,3908
neenah_idwt_135_eco,max_delays_ns,7
neenah_idwt_135_eco,period_ns,7.407
neenah_idwt_135_eco,power_mw,55.188
neenah_idwt_135_eco,setup_slack_ns,0.227533
neenah_idwt_135_eco,synth_cells,26651
neenah_idwt_135_eco,timed_endpoints,40918
neenah_idwt_135_eco,wire_length_um,3.32257e+06
neenah_idwt_135_lp,bench_cycles,18992
neenah_idwt_135_lp,bench_frame_end_ns,138229
neenah_idwt_135_lp,bench_frame_start_ns,22724
neenah_idwt_135_lp,bench_lanes,4
neenah_idwt_135_lp,bench_line_cycles,977
neenah_idwt_135_lp,cell_area_um2,913532
neenah_idwt_135_lp,core_area_um2,3.11572e+06
neenah_idwt_135_lp,die_area_um2,3.22637e+06
neenah_idwt_135_lp,excepted_endpoints,3252
neenah_idwt_135_lp,exceptions,18
neenah_idwt_135_lp,hold_slack_ns,0.061208
neenah_idwt_135_lp,lane_line_cycles,3908
neenah_idwt_135_lp,max_delays_ns,7
neenah_idwt_135_lp,period_ns,7.407
neenah_idwt_135_lp,power_mw,48.7573
neenah_idwt_135_lp,setup_slack_ns,0.153387
neenah_idwt_135_lp,synth_cells,30306
neenah_idwt_135_lp,timed_endpoints,40918
neenah_idwt_135_lp,wire_length_um,3.74932e+06
neenah_idwt_4k,bench_cycles,37210
neenah_idwt_4k,bench_frame_end_ns,320730
neenah_idwt_4k,bench_frame_start_ns,51571
neenah_idwt_4k,bench_lanes,4
neenah_idwt_4k,bench_line_cycles,1937
neenah_idwt_4k,bench_line_cycles_1920,977
neenah_idwt_4k,cell_area_um2,924239
neenah_idwt_4k,core_area_um2,6.25602e+06
neenah_idwt_4k,die_area_um2,6.41239e+06
neenah_idwt_4k,excepted_endpoints,3371
neenah_idwt_4k,exceptions,18
neenah_idwt_4k,hold_slack_ns,0.063898
neenah_idwt_4k,lane_line_cycles,7748
neenah_idwt_4k,lane_line_cycles_1920,3908
neenah_idwt_4k,max_delays_ns,8
neenah_idwt_4k,period_ns,8.695
neenah_idwt_4k,power_mw,42.7454
neenah_idwt_4k,setup_slack_ns,0.614425
neenah_idwt_4k,synth_cells,30828
neenah_idwt_4k,timed_endpoints,41525
neenah_idwt_4k,wire_length_um,3.59448e+06
neenah_idwt_4k_135,bench_cycles,37232
neenah_idwt_4k_135,bench_frame_end_ns,273366
neenah_idwt_4k_135,bench_frame_start_ns,44073
neenah_idwt_4k_135,bench_lanes,4
neenah_idwt_4k_135,bench_line_cycles,1937
neenah_idwt_4k_135,bench_line_cycles_1920,977
neenah_idwt_4k_135,cell_area_um2,957883
neenah_idwt_4k_135,core_area_um2,6.25602e+06
neenah_idwt_4k_135,die_area_um2,6.41239e+06
neenah_idwt_4k_135,excepted_endpoints,4654
neenah_idwt_4k_135,exceptions,36
neenah_idwt_4k_135,hold_slack_ns,0.047948
neenah_idwt_4k_135,lane_line_cycles,7748
neenah_idwt_4k_135,lane_line_cycles_1920,3908
neenah_idwt_4k_135,max_delays_ns,7
neenah_idwt_4k_135,multicycles,3
neenah_idwt_4k_135,period_ns,7.407
neenah_idwt_4k_135,power_mw,43.0317
neenah_idwt_4k_135,setup_slack_ns,0.530473
neenah_idwt_4k_135,synth_cells,32017
neenah_idwt_4k_135,timed_endpoints,42977
neenah_idwt_4k_135,wire_length_um,3.70863e+06
neenah_idwt_eco,bench_cycles,18969
neenah_idwt_eco,bench_frame_end_ns,162115
neenah_idwt_eco,bench_frame_start_ns,26527
neenah_idwt_eco,bench_lanes,4
neenah_idwt_eco,bench_line_cycles,977
neenah_idwt_eco,cell_area_um2,878015
neenah_idwt_eco,core_area_um2,4.19279e+06
neenah_idwt_eco,die_area_um2,4.32099e+06
neenah_idwt_eco,excepted_endpoints,2811
neenah_idwt_eco,exceptions,18
neenah_idwt_eco,hold_slack_ns,0.034782
neenah_idwt_eco,lane_line_cycles,3908
neenah_idwt_eco,max_delays_ns,8
neenah_idwt_eco,period_ns,8.695
neenah_idwt_eco,power_mw,47.088
neenah_idwt_eco,setup_slack_ns,1.14488
neenah_idwt_eco,synth_cells,26711
neenah_idwt_eco,timed_endpoints,40918
neenah_idwt_eco,wire_length_um,3.2972e+06
