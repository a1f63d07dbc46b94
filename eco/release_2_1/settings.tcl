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
