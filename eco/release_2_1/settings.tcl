# release 2.1, the 4Kp30 grade: read after flow/settings.tcl. Release 2.0's settings (and through them the
# grade's methods) are taken whole, then what the two-cycle read changes.
source eco/release_2_0/settings.tcl

# clock tree
# Every macro read is captured two cycles later, so the macro clocks need no lead over their channel registers.
# Each macro clock pin stands behind its own clock gate and is balanced with the capture registers like any sink.
set macro_clock_lead 0.0
set macro_clock_trim 0
unset -nocomplain macro_tap_max_buffers
