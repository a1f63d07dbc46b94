Integration notes
=================

NEENAH-IDWT is delivered as a hard block for the receiver SoC: GDS, LEF,
Liberty for the slow, typical and fast corners, the routed netlist, SPEF and
the SDC of each mode. This note lists what the chip must provide and what it
can rely on.

Pins
----

Pins are on Metal3 (west and east edges) and Metal2 (north and south edges),
grouped by interface.

====== ==================================================================
edge   pins
====== ==================================================================
west   clk and rst_n at the south end, then coef_* northward
east   vid_*
north  pclk, presetn, apb_*, irq
south  scan_en, scan_in[7:0], scan_out[7:0], test_mode
====== ==================================================================

The chip's clock pad should be placed near the southwest corner, since the
block's clock trunk starts at its clk pin there. Every input is budgeted
with an sg13g2_buf_2 driver and every output with a 10 fF load, so the chip
must drive and load the pins no worse than that, or place a repeater within
a short distance of the pin.

Clocks and resets
-----------------

========= ========= ============================================================
clock     period    notes
========= ========= ============================================================
clk       8.695 ns  core, from the chip's clock pad; insertion delay at most 2.7 ns
pclk      20 ns     APB, asynchronous to clk
========= ========= ============================================================

In scan shift both clocks come from one tester source at 40 ns. rst_n and
presetn may be asserted asynchronously at any time and are released inside
the block through two-stage synchronizers in their own domains. test_mode
bypasses the synchronizers and must be 0 in functional operation, as must
scan_en.

Port budgets
------------

========= =========== ===================================================
ports     budget      meaning
========= =========== ===================================================
coef_*    3.5 ns      outside delay, inputs and outputs, against clk
vid_*     4.4 ns      outside delay, inputs and outputs, against clk
apb_*     9 ns        outside delay, inputs and outputs, against pclk
irq       9 ns        outside delay, against pclk
========= =========== ===================================================

Budgets are measured from the mean clock arrival at the block's port
registers.

Power
-----

The block's supply pins are TopMetal1 stripes VDD and VSS, running north to
south across the whole block. The chip connects them from TopMetal2, which
belongs to the chip; the block draws nothing on TopMetal2. The SRAM array
supply VDDARRAY! is joined to VDD inside the block. The static IR-drop limit
of 2.5% per rail is shared between the block and the chip's grid, so the
block's own drop, measured from its TopMetal1 pins, must leave the rest to
the chip.
