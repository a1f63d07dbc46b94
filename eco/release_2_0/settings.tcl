# release 2.0, the 4K derivative: read after flow/settings.tcl. The grade's methods for spares and macro clocks
# are taken first, then what the larger macro and the outline change.
source grade/settings.tcl

# platform
set macro_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_lef $platform_dir/lef/$macro_master.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $macro_lib_dir/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $macro_lib_dir/${macro_master}_fast_1p32V_m55C.lib]

# floorplan
set target_utilization 0.52
set linemem_south_share 0.0

# The west band is sized from the share of hsynth and the registers in the named cells, and the gap between the
# columns takes what the east band leaves. The strip column fills the core height but for about 30 um at each end,
# and those rows are kept free of cells.
set west_band_units {u_hsynth u_regs}
set strip_ends_blocked 1

# spare gates: about one group for each 300 um square of rows
set spare_groups 40

# placement
set place_repair_legalized 1

# clock tree
# The root stands at the sink centroid, which falls over the line-memory column, so the trunk runs north along the
# west edge and then east to it. The arrival at the root is reported for the tree's budget.
set clock_root_at_centroid 1
set clock_trunk_north_first 1
set clock_port_net_kept 1
set clock_root_report 1
