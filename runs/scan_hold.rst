Scan shift hold cells
=====================

The block has 9,360 scan flops in 8 chains of 1,170, 9,207 on clk and 153 on
pclk, with one lockup latch where chain 7 passes from clk to pclk. The stitch
runs after global placement, before the clock tree exists. Of the 9,207 clk
flops, 8,701 sit below 153 clock gates and 506 hang on the clk net itself,
and 118 of the pclk flops sit below 5 more gates. The tree builder later
splits each of these 160 clock groups into leaves of at most 8 sinks, 1,366
leaf nets in the layout of sign-off run 5.

The session in shift mode after the clock tree (``shift_hold.tcl``) added 411
of the 1,692 hold cells of the layout of sign-off run 5::

    [INFO RSZ-0046] Found 361 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 411 hold buffers.

Cause
-----

Each of the 411 cells was followed through its buffers to the pins it
drives, and back to the cell that launches it. Each chain hop was then
classed by the nets at the clock pins of its two flops in the clock tree
database. A throwaway script did the count on the DEFs of the clock tree
stage (``9_cts_tree`` and ``9_cts``) and was not kept.

================================================ =========== ===========
shift-mode hold cells, by what they pad          commit      commit
                                                 e7334c2     8136765
================================================ =========== ===========
chain hop between two clock-gate branches        300         4
chain hop between leaves of an ungated clock     6           2
chain hop between two leaves of one gate         0           0
chain hop within one leaf                        0           0
chain hop from clk to pclk (lockup latch)        0           0
scan_in or scan_out port                         0           0
functional data, pclk to clk                     90          94
functional data, clk to clk                      15          36
total                                            411         136
================================================ =========== ===========

Ten of the cells on hops between gates pad a net that also feeds a
functional D pin, and they are counted with the hops. The functional rows
are D pins, which shift mode times because the cells' Liberty holds D with
no condition on SCE. The pclk ones are the snapshot registers into the
configuration holder and the event handshake, whose pclk tree (0.86 ns)
launches about 1.4 ns ahead of clk. The clk ones are ``u_vlift`` tag stages
under different gates and, after the change, seven ``u_strip.u_read``
registers, which meet the functional margin of 0.03 ns but not the shift
margin of 0.1 ns. Neither class depends on chain order.

The stitch walked the whole domain in one serpentine along bands of 75.6 um,
so 6,544 of the 9,352 hops between flops went from one gate's branch to
another. The tree bounds skew at 0.25 ns, and two branches can sit at
opposite ends of it. About one such hop in twenty needed padding, while none
of the 2,629 hops within one gate's branch did.

Fix
---

The stitch now groups a domain's flops by the net at their clock pin, which
is a gate's output or the clk or pclk net. The groups are taken in the order
of their centres along the same bands, and each group is walked from the flop
nearest the end of the last one, always to the nearest flop left. The
sequence is then cut into chains as before, so the lengths, the lockup latch
and the rule against ending on a synchroniser's first stage are unchanged::

    scan stitch: 9360 flops of 160 clock groups in 8 chains

================================== =========== ===========
chain hops, classed on the tree    e7334c2     8136765
================================== =========== ===========
within one leaf                    1,835       6,797
two leaves of one gate             794         2,199
two leaves of an ungated clock     178         197
two gate branches                  6,544       158
clk to pclk, through the latch     1           1
from a scan_in port                8           8
flop-to-flop wire, Manhattan       257.6 mm    334.2 mm
================================== =========== ===========

Gate branches overlap in the core, so a group's walk is longer than the
serpentine's. The routed wire grew by 27 mm (0.8%).

Result
------

The first column is the build of commit e7334c2 that was in place, whose
cell count and cell area match sign-off run 5. The second is ``make final
FLOW_THREADS=4`` at commit 8136765, which reran synthesis to global placement
with the same results and everything from the stitch on. Slacks
come from ``11_final.summary`` (functional constraints, extracted wires),
clock figures from ``11_final.clock_tree``, and hold cells are the cells that
the repair steps named ``hold``.

=================================================== =========== ===========
final layout                                        e7334c2     8136765
=================================================== =========== ===========
hold cells, placement                               7           6
hold cells, clock tree stage                        1,058       1,101
hold cells, shift mode                              411         136
hold cells, global route                            216         354
hold cells, all                                     1,692       1,597
of these on chain hops                              350         13
of these on functional paths and ports              1,342       1,584
chain lengths                                       8 x 1,170   8 x 1,170
lockup latches                                      1           1
setup WNS, slow                                     +0.620      +0.908
hold WNS, slow                                      +0.185      +0.192
hold WNS, fast                                      +0.047      +0.035
clk insertion delay, slow                           2.199       2.377
clk skew, slow                                      0.392       0.491
routed wire (um)                                    3,264,900   3,291,878
router violations                                   0           0
cells                                               38,020      38,029
=================================================== =========== ===========

The stitch took 337 hold cells off chain hops, 300 in shift mode and the
rest at global route. Hold cells on functional paths and ports rose by 242,
so the layout has 95 fewer hold cells in all.

The same pair was built once more with ``scan_band_height`` at 71.82 um, a
setting that was not committed, to see how much of this is the tree rather
than the stitch:

=================================================== =========== ===========
band of 71.82 um                                    old stitch  new stitch
=================================================== =========== ===========
hold cells, shift mode                              339         193
hold cells, all                                     1,902       1,882
of these on chain hops                              472         24
of these on functional paths and ports              1,430       1,858
setup WNS, slow                                     +0.897      +0.579
=================================================== =========== ===========

The drop on chain hops holds in both pairs, but the functional count moves
by hundreds between builds that differ only in chain order. Most of that is
in the repair at global route, which added 216 to 582 cells in the four
builds, at SRAM inputs, input ports and clk-to-clk data. In both pairs the
grouped stitch gave more functional cells, and its tree reached the earliest
clk registers later (2.010 and 2.022 ns against 1.935 and 1.866 ns, slow, at
the clock tree stage). Why the tree builder gives a later tree for the same
global placement was not found, so the functional rise is recorded as seen
on two pairs, not as a known property of the stitch.

Checks on the layout of commit 8136765: ``make place-check``,
``make place-check-bad`` and ``make place-report`` pass. ``make
scan-shift`` passes at placement and on ``11_final.v`` with
``6_scan_stitch.chains``, 8 chains of 1,170 flops. ``make clock-check`` on
``10_route.odb`` passes with 2.364 ns insertion and 0.354 ns skew, slow.

Sign-off's slack check alone (``--only slack``) passed all 36 of its items
on the DEF of commit 8136765. Sign-off run 5 gives the figures of the layout
before:

======================== ==================== ====================
worst slack, ns          sign-off run 5       ``--only slack``
                         (commit 1f54884)     (commit 8136765)
======================== ==================== ====================
setup, functional        +0.583               +0.756
hold, functional         +0.034               +0.029
setup, shift             +2.724               +4.860
hold, shift              +0.083               +0.050
======================== ==================== ====================

Not run: the rest of the sign-off, the GDS merge, and the ECO and hand-off
stages.

Released layout
---------------

After this record the flow also read the corrected SRAM views in every stage
(``sram_views.rst``), repaired hold after global routing only below zero and
timed each corner at its own wire capacitance (``rc_corners.rst``). On the
layout of commit 14c092c the shift-mode session added 105 hold cells and the
layout holds 1,252 in all: 9 at placement, 1,065 at the clock tree stage,
105 in shift mode and 73 after global routing, 60 of these at macro inputs,
by ``make cell-classes`` and the stage logs.
