# 4Kp30 grade of the 4K derivative, functional mode: the 135 MHz grade's constraints with every SRAM read
# taken over two core clock periods
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: test_mode low selects the synchronized resets
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk: two-cycle SRAM reads
# A bank read at edge N is captured at N+2 by the wrapper's capture registers, which load at no other edge, and
# the wrapper's clock gate gives the macro no clock edge at N+1, so A_CLK to A_DOUT has two periods. Only these
# nine paths get the exception. Every wrapper asserts the rule in simulation, and the width sweep checks it at
# the macro pins. The capture registers are matched by a regular expression, since some databases keep the
# brackets of their names escaped.

# strip buffer banks
# strip bank 0 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_strip.bank\[0\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[0\\?\]\.u_sram\.captured.*}]
# strip bank 0 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_strip.bank\[0\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[0\\?\]\.u_sram\.captured.*}]
# strip bank 1 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_strip.bank\[1\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[1\\?\]\.u_sram\.captured.*}]
# strip bank 1 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_strip.bank\[1\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[1\\?\]\.u_sram\.captured.*}]
# strip bank 2 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_strip.bank\[2\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[2\\?\]\.u_sram\.captured.*}]
# strip bank 2 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_strip.bank\[2\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[2\\?\]\.u_sram\.captured.*}]
# strip bank 3 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_strip.bank\[3\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[3\\?\]\.u_sram\.captured.*}]
# strip bank 3 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_strip.bank\[3\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[3\\?\]\.u_sram\.captured.*}]
# strip bank 4 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_strip.bank\[4\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[4\\?\]\.u_sram\.captured.*}]
# strip bank 4 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_strip.bank\[4\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_strip\.bank\\?\[4\\?\]\.u_sram\.captured.*}]

# line memory banks
# line-memory bank 0 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_vlift.u_linemem.bank\[0\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[0\\?\]\.u_sram\.captured.*}]
# line-memory bank 0 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_vlift.u_linemem.bank\[0\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[0\\?\]\.u_sram\.captured.*}]
# line-memory bank 1 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_vlift.u_linemem.bank\[1\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[1\\?\]\.u_sram\.captured.*}]
# line-memory bank 1 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_vlift.u_linemem.bank\[1\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[1\\?\]\.u_sram\.captured.*}]
# line-memory bank 2 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_vlift.u_linemem.bank\[2\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[2\\?\]\.u_sram\.captured.*}]
# line-memory bank 2 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_vlift.u_linemem.bank\[2\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[2\\?\]\.u_sram\.captured.*}]
# line-memory bank 3 read at edge N, captured at N+2
set_multicycle_path -setup 2 -from [get_pins {u_vlift.u_linemem.bank\[3\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[3\\?\]\.u_sram\.captured.*}]
# line-memory bank 3 hold checked against the read edge
set_multicycle_path -hold 1 -from [get_pins {u_vlift.u_linemem.bank\[3\].u_sram.u_macro/A_CLK}] -to [get_cells -regexp {u_vlift\.u_linemem\.bank\\?\[3\\?\]\.u_sram\.captured.*}]

# clk: coefficient stream, west edge
set clk_at [at_mean_arrival clk]
set coef_inputs [get_ports {coef_valid coef_data[*] coef_band[*] coef_pos[*] coef_sof}]
set_input_delay {*}$clk_at -max 3.5 $coef_inputs
set_input_delay {*}$clk_at -min 0.0 $coef_inputs
set_output_delay {*}$clk_at -max 3.5 [get_ports coef_ready]
set_output_delay {*}$clk_at -min 0.0 [get_ports coef_ready]

# clk: raster output, east edge
set vid_outputs [get_ports {vid_tvalid vid_tdata[*] vid_tuser vid_tlast}]
set_input_delay {*}$clk_at -max 4.4 [get_ports vid_tready]
set_input_delay {*}$clk_at -min 0.0 [get_ports vid_tready]
set_output_delay {*}$clk_at -max 4.4 $vid_outputs
set_output_delay {*}$clk_at -min 0.0 $vid_outputs

# scan ports, south edge
# scan_in only reaches scan data pins, which scan_en low turns off, so a bound covers it
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_out carries a register bit that no function reads, so bound its wire delay only
set_max_delay 7.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# pclk: apb and interrupt, north edge
set pclk_at [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_at -max 9.0 $apb_inputs
set_input_delay {*}$pclk_at -min 0.0 $apb_inputs
set_output_delay {*}$pclk_at -max 9.0 $apb_outputs
set_output_delay {*}$pclk_at -min 0.0 $apb_outputs

# clk and pclk crossings
# every crossing goes through a synchronizer or a handshake, so bound its wire delay only
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the synchronizer takes any arrival, so no hold check applies from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# every crossing goes through a synchronizer or a handshake, so bound its wire delay only
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the synchronizer takes any arrival, so no hold check applies from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# resets assert asynchronously and are released through their own synchronizers
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
