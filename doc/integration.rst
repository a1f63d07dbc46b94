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
the chip. The specification gives the block 1.0% of the 2.5% and leaves 1.5%
to the chip; sign-off run 5 measured 0.09% on the workload.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off layout
(``build/flow/11_final``) into ``build/handoff`` and then checks them against
its DEF. The layout can be changed with ``HANDOFF_LAYOUT`` and
``HANDOFF_GDS``, for example after an engineering change.

======================================= ==================================================================
file                                    content
======================================= ==================================================================
``neenah_idwt.gds``                     merged layout, a copy of ``build/flow/12_final.gds``
``neenah_idwt.lef``                     abstract: outline, signal and supply pins, antenna data, and
                                        Metal1 to TopMetal1 blocked over the whole block
``neenah_idwt.v``                       routed netlist without filler cells
``neenah_idwt_slow.lib`` (and typ,      timing model of the functional mode at each corner
fast)
``neenah_idwt_slow.spef`` (and typ,     parasitics of every routed net at each corner
fast)
``neenah_idwt_func.sdc``,               constraints of each mode as the sign-off timer holds them, with
``neenah_idwt_shift.sdc``               propagated clocks and the port delays resolved to the routed netlist
======================================= ==================================================================

========= ================================ ======================================= ==============================
corner    standard cells                   SRAM                                    parasitics
========= ================================ ======================================= ==============================
slow      sg13g2_stdcell_slow_1p08V_125C   RM_IHPSG13_1P_512x64 slow_1p08V_125C    ``slow_1p08V_125C.spef``
typ       sg13g2_stdcell_typ_1p20V_25C     RM_IHPSG13_1P_512x64 typ_1p20V_25C      ``typ_1p20V_25C.spef``
fast      sg13g2_stdcell_fast_1p32V_m40C   RM_IHPSG13_1P_512x64 fast_1p32V_m55C    ``fast_1p32V_m40C.spef``
========= ================================ ======================================= ==============================

The SPEF files are copies of those of the newest complete sign-off run whose
input DEF equals the layout's, so the models are timed on exactly what sign-off
timed. The sign-off extraction scales capacitance per corner in its
``*C_UNIT`` line, which every SPEF reader must honour. Without such a run, each
corner is extracted with the platform's RC rules. That gives the same SPEF at
all three corners, on which setup slack at the slow corner read 36 ps better
than sign-off's.

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with several corners loaded the fast model takes
clock-to-output delays from the slow corner and hides hold misses at the chip
level. The models are written from a copy of ``constraints/func.sdc`` without
its ``set_driving_cell`` line, since the driver's delay would otherwise be
counted into every arc. The model writer leaves out exceptions with
``-through`` or ``-to``, so the bounds on ``scan_out`` and on the clock
crossings are not in the models. Shift mode has no model. The SRAM views are
run-time copies of the kit's, in ``build/flow/lib``, whose ``A_DOUT`` limit
is written as a number (0.064 pF) because the kit quotes it and the timer
then reads a limit of zero.

``flow/check_handoff.py`` compares the views with the DEF. The LEF must have
the DEF's outline and the same signal pins with the same directions, each
Liberty model must be readable by ``sta`` and have a port for every signal pin,
and each SPEF must hold every net with two or more connections. ``make
handoff-bad`` removes a pin, a port and a net from copies of the views and
expects the check to report all three.

Engineering changes
-------------------

``make eco`` reads the final database and the parasitics of the sign-off run
of the same layout, or extracts them if there is none, and times both modes at
the slow and fast corners in one session. It counts setup, hold, slew and
capacitance violations in each of the four scenes and writes the paths and
limits into ``build/flow/11_eco.before.*``. When nothing fails, the stage
writes ``build/flow/11_eco.odb``, ``.def`` and ``.v`` as exact copies of
``11_final`` and logs "nothing to repair".

When something fails, the fillers are removed, and ``repair_design``, setup
repair and hold repair run on incremental global routes. Unchanged cells are
locked during legalization, so only new, resized and repaired cells move. The
wires of every net whose pins changed or moved are removed and routed again,
antennas are repaired, and the fillers and supply connections are restored.
The stage stops without writing a layout if the router or the antenna check
leaves faults. Otherwise it writes the layout, extracts it and reports the
violations again.
``make eco-bad`` widens the hold uncertainty to 0.1 ns and expects the stage
to find hold misses and leave none.

A changed layout is signed off only after the sign-off configuration names
``11_eco.def`` and a GDS has been merged from it. There is no make rule for
that GDS yet.
