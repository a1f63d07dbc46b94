source constraints/func.sdc

# faults the report must find
set_output_delay -clock clk -max 1.0 [get_ports vid_tstrb]
unset_output_delay -clock clk [get_ports vid_tlast]
