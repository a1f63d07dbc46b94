# release 2.1, the 4Kp30 grade: read after flow/settings.tcl. Release 2.0's settings (and through them the
# grade's methods) are taken whole, then what the two-cycle read changes.
source eco/release_2_0/settings.tcl

# floorplan
# The outline and pins are release 2.0's, and so are the macro columns. The 2.1 netlist gives hsynth and the
# registers a smaller share of the named cells (54.7% against 57.3%), which would move the line-memory column 42.7 um
# west, so the west band keeps release 2.0's width.
set west_band_width 777.60

# clock tree
# Every macro read is captured two cycles later, so the macro clocks need no lead over their channel registers.
# Each macro clock pin stands behind its own clock gate and is balanced with the capture registers like any sink.
set macro_clock_lead 0.0
set macro_clock_trim 0
unset -nocomplain macro_tap_max_buffers

# The sink centroid falls over the line-memory column, where the tree builder cannot place its first buffer; it
# put that buffer 750 um away in the gap between the columns and missed the insertion budget (2.608 ns). The root
# therefore stands at the centroid's height on the west edge of the gap, as in releases 1.0 to 1.5.
set clock_root_at_centroid 0
# The latest sinks sit behind clock gates whose 64 to 128 registers spread over up to 500 um, and leaves of eight
# registers at the builder's own 84 ps aim gave those branches three levels below the gate (2.53 ns estimated).
# Leaves of up to sixteen registers, aimed at 150 ps (the make include sets the builder's slew aim), take a level
# off them.
set clock_leaf_fanout 16

# repair
# vid_tready arrives 4.4 ns into the period and reaches the raster FIFO's entry gates, which the tree clocks about
# 0.85 ns ahead of the mean arrival, so repairs aim at 0.3 ns of setup slack rather than 0.05 ns.
set setup_margin 0.3
set eco_setup_margin 0.3
