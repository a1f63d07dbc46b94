# 135 MHz grade: settings that replace release 1.1's, read after flow/settings.tcl

# spare gates (flow/spares.tcl): a group of ten two-input gates, inverters, a multiplexer and a buffer
# at each point of an 8 x 4 grid over the core, about one group for each 300 um square of logic
set spare_cells {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_mux2_2 sg13g2_buf_2}
set spare_columns 8
set spare_rows 4
set spare_macro_gap 5.0
