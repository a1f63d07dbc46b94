# trial of the 4Kp30 grade before its RTL: release 2.0's netlist at 135 MHz with the grade's constraints
source constraints/func_135.sdc

# two-cycle reads
# Release 2.0 captures A_DOUT one cycle after the read; here every macro read is taken as captured one cycle
# later, which the 2.1 RTL builds, so that only the logic paths that 135 MHz breaks remain over the period.
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist" *] -filter "name == A_CLK"]
set_multicycle_path -setup 2 -from $macro_clocks
set_multicycle_path -hold 1 -from $macro_clocks
