# 135 MHz grade, scan shift at 25 MHz: release 1.1's shift constraints with every bound at 7.0 ns,
# so that no set_max_delay of the grade exceeds one core clock period
source /opt/signoff/sdc.tcl

# clocks, both from the tester on one edge
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: test_mode high hands both resets to the tester
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan ports, south edge
# shift has no port budget, so the scan input is bounded from the tester's edge
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# shift has no port budget, so the scan output is bounded from the last register's edge
set_max_delay 7.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# functional ports
# the tester holds the functional inputs during shift, so their wire delay is only bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {coef_valid coef_data[*] coef_band[*] coef_pos[*] coef_sof vid_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
# the tester reads no functional output during shift, so their wire delay is only bounded
set_max_delay 7.0 -ignore_clock_latency -to [get_ports {coef_ready vid_tvalid vid_tdata[*] vid_tuser vid_tlast apb_prdata[*] apb_pready apb_pslverr irq}]

# asynchronous resets
# test_mode passes the resets straight to the registers, so bound their wire delay
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
