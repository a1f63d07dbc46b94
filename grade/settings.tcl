# 135 MHz grade: settings that replace release 1.1's, read after flow/settings.tcl

# spare gates: 32 groups of ten two-input gates, inverters, a multiplexer and a buffer, about one group
# for each 300 um square of the 2.7 mm2 of rows, placed from candidate points on a 30 um grid
set spare_cells {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_mux2_2 sg13g2_buf_2}
set spare_groups 32
set spare_grid 30.0
set spare_rounds 40
set spare_macro_gap 5.0

# macro clocks: each SRAM leads its channel registers by about 0.3 ns, which the read rule needs with the
# derates (see the specification), and a trim buffer stays only where the read margin stays above 0.1 ns
set macro_clock_lead 0.3
set macro_clock_lead_max 0.36
set macro_read_margin 0.1
set macro_tap_max_buffers 6
