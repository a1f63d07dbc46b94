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

``make handoff`` runs after ``make signoff`` and writes the views of the
signed-off layout into ``build/handoff``. The layout is ``build/flow/11_final``
and its GDS ``build/flow/12_final.gds``, which ``HANDOFF_LAYOUT`` and
``HANDOFF_GDS`` in ``flow/handoff.mk`` can change, for example to the output
of an engineering change. Every view comes from the sign-off run that ``make
signoff`` writes into ``build/signoff/neenah_idwt``, either from the layout and
GDS that it signed off or from its parasitics.

============================== ===================================== ================================ ======================================
file                           content                               written by                       from
============================== ===================================== ================================ ======================================
``neenah_idwt.gds``            merged layout                         copy                             ``HANDOFF_GDS``
``neenah_idwt.lef``            abstract: outline, signal pins,       ``flow/handoff_abstract.tcl``    ``HANDOFF_LAYOUT.odb``
                               TopMetal1 supply pins, antenna data,
                               Metal1 to TopMetal1 blocked
``neenah_idwt.v``              routed netlist without filler cells   copy                             ``HANDOFF_LAYOUT.v``
``neenah_idwt.pg.v``           the same with VDD and VSS ports, for  ``flow/handoff_abstract.tcl``    ``HANDOFF_LAYOUT.odb``
                               the chip's LVS
``neenah_idwt_slow.lib``       timing model of the functional mode   ``flow/handoff_timing.tcl``      ``HANDOFF_LAYOUT.odb``, the corner's
(and typ, fast)                                                                                       SPEF, ``constraints/func.sdc``
``neenah_idwt_slow.spef``      parasitics of every routed net        copy                             the sign-off run's ``parasitics``
(and typ, fast)
``neenah_idwt_func_slow.sdc``  functional constraints with the        ``flow/handoff_arrivals.tcl``,   ``constraints/func.sdc``,
(and typ, fast)                corner's clock arrivals               ``flow/handoff_sdc.py``          ``HANDOFF_LAYOUT.odb``, the corner's SPEF
``neenah_idwt_shift.sdc``      scan shift constraints                ``flow/handoff_sdc.py``          ``constraints/shift.sdc``
``neenah_idwt_sky130.v``       sky130 reference netlist              ``make synth-sky130``            the RTL
``registers/registers.tsv``,   register comparison of the IHP and    ``make register-compare``        ``build/flow/1_synth.v`` and the sky130
``registers/differences.txt``  sky130 netlists                                                        netlist
============================== ===================================== ================================ ======================================

========= ================================ ======================================= ==============================
corner    standard cells                   SRAM                                    parasitics
========= ================================ ======================================= ==============================
slow      sg13g2_stdcell_slow_1p08V_125C   RM_IHPSG13_1P_512x64 slow_1p08V_125C    ``slow_1p08V_125C.spef``
typ       sg13g2_stdcell_typ_1p20V_25C     RM_IHPSG13_1P_512x64 typ_1p20V_25C      ``typ_1p20V_25C.spef``
fast      sg13g2_stdcell_fast_1p32V_m40C   RM_IHPSG13_1P_512x64 fast_1p32V_m55C    ``fast_1p32V_m40C.spef``
========= ================================ ======================================= ==============================

Parasitics
~~~~~~~~~~

The SPEF files are copies of those of the newest complete sign-off run (one
with a ``report.json``) whose ``layout/final.def`` equals
``HANDOFF_LAYOUT.def``, so the views are timed on exactly what sign-off timed.
Without such a run ``make handoff`` stops with "no sign-off run in
build/signoff has the layout", and nothing is extracted in its place. The
sign-off extraction scales capacitance per corner in its ``*C_UNIT`` line,
which every SPEF reader must honour.

Timing models
~~~~~~~~~~~~~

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

The setup and hold arcs already hold the block's 5% derates, and the
clock-to-output arcs are written without them. The chip's cell-delay derates
therefore apply to the block's instance as to any cell, as they do in the
model check below.

Constraints
~~~~~~~~~~~

The hand-off SDC files need nothing from the machine. The sign-off command's
procedures, which ``constraints/func.sdc`` sources, are left out, and each
port budget is written as a plain input or output delay against the clock's
ideal edge. The budgets count from the clock arrival at the register nearest
the mean, which differs by corner, so the functional mode has one SDC for each
corner. Input delays add the late arrival to the maximum budget and the early
arrival to the minimum, and output delays subtract them, which is how the
timer applies a reference pin.

====== ======================== ========================
corner clk, early and late (ns) pclk, early and late (ns)
====== ======================== ========================
slow   1.929 and 2.132          0.778 and 0.860
typ    1.243 and 1.374          0.495 and 0.547
fast   0.847 and 0.936          0.330 and 0.365
====== ======================== ========================

The figures are those of ``build/flow/11_final`` with the parasitics of
sign-off run 4, whose DEF equals run 5's, measured by ``make handoff`` at
commit 080f24f. Each SDC names its reference register in a comment. In a
separate comparison at the slow corner, port slacks with the hand-off SDC were
within 0.6 ps of those with ``constraints/func.sdc`` and its reference pins at
every one of the 214 ports of the model check below. The port lists are
written out in full, every comment of the constraints is kept, so each
exception keeps its written reason, and ``set_propagated_clock
[all_clocks]`` follows the clocks. The shift SDC has no budgets against a
clock and serves every corner.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``flow/check_handoff.py`` compares the views with the DEF of the layout.

=========== ===================================================================
view        must have
=========== ===================================================================
GDS         the top cell ``neenah_idwt`` only, the DEF's outline, as many
            placed cells as the DEF has components, and no shape on
            TopMetal2 or TopVia2
LEF         the DEF's outline, every signal pin with its direction, layer
            and rectangle, the supply pins on the DEF's layers,
            obstructions on Metal1 to TopMetal1, and nothing on TopMetal2 or
            TopVia2
netlists    a port for every signal pin with its direction, and VDD and VSS
            in the supply netlist
Liberty     readable by ``sta``, with a port for every signal pin
SPEF        every net with two or more connections
SDC         no ``source``, sign-off procedure, reference pin or variable, and a
            comment right above every exception
=========== ===================================================================

``make handoff-bad`` removes a pin, a port, a net, a supply port and two
comments from copies of the views, adds a TopMetal2 obstruction to the LEF and
a ``source`` line to the shift SDC, and expects the check to report each.

Model check
~~~~~~~~~~~

``flow/check_models.py`` times the slow and fast models against flat timing
of the routed layout, the routed netlist with the corner's SPEF and cell
libraries (the SRAM's from ``build/flow/lib``). Each model is timed as the
only instance of a wrapper with the block's ports. Both sides read the
corner's hand-off SDC, driver and derates included, so they see the same
port conditions. At every clocked input (coef_*, vid_tready, apb_*) and
output (coef_ready, vid_*, apb_*, irq), the worst setup and hold slack
against the port's own clock is taken on each side. The model must agree with
flat timing within 25 ps at every port, and a port that has a path on one
side only fails.

The tolerance is half the 50 ps hold uncertainty that every port check
carries, so a model error within it leaves the other half of the uncertainty
for the chip. The setup uncertainty is 260 ps. The differences come from the
model's tables, which hold each pin's load as one capacitance and are
interpolated between characterized slews.

======= ============ =================== ==================== ===================
corner  ports        setup, worst (ps)   hold, worst (ps)     ports compared
======= ============ =================== ==================== ===================
slow    inputs       +3.5 apb_pwdata[21] -17.1 apb_pwrite     120
slow    outputs      -5.2 apb_prdata[0]  +3.7 apb_prdata[19]  94
fast    inputs       +2.8 apb_pwdata[22] -8.4 apb_pwrite      120
fast    outputs      -3.5 apb_prdata[24] +2.7 apb_prdata[8]   94
======= ============ =================== ==================== ===================

A difference is the model's slack minus the flat slack, so a negative one is
pessimistic. The figures are from ``make handoff`` at commit 080f24f on
``build/flow/11_final`` with the parasitics of sign-off run 4. The largest,
at apb_pwrite, comes from the model's hold arc, which reads -0.142 ns at the
pclk slew of 0.120 ns where flat timing gives -0.161 ns. Eighteen ports have
no clocked path on either side and are listed in the log: apb_prdata[15:11],
apb_pwdata[15:11] and apb_pwdata[31:28], and vid_tdata[31:30] and
vid_tdata[63:62]. The typical model is not checked.
``make handoff-models-bad`` raises the coef_sof setup arc of the slow model by
0.1 ns and expects the check to fail at coef_sof, where it reads -98 ps.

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
