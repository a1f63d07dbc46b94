Wire capacitance at the slow and fast corners
=============================================

Sign-off run 7, ``make signoff`` from a clean checkout of commit 8cc5af0
(the grouped scan stitch and the corrected SRAM views), failed on its record
alone, because its worst setup slack had moved by more than 2% of the period
from the recorded run::

    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.16924, recorded as 0.58323 (within 0.174)
    SIGNOFF FAIL neenah_idwt (not signed off): 28 passed; failed: record; ...

The slack check itself passed at +0.169 ns, but the flow's own final report
had read +0.549 ns on the same path, from the column-order register of hsynth
to a line-memory address register::

    u_hsynth.u_align.hv_comp[1]$_DFF_PP0_/Q -> u_vlift.u_linemem.bank[0].address[7]$_DFF_P_/D

Cause
-----

Timed in one session on the same database, with the flow's SPEF and then with
sign-off's, every stage of the path was slower with sign-off's, and the data
arrived 0.454 ns later. The wires are the same. Sign-off's slow SPEF carries
``*C_UNIT 1.12 PF`` and its fast one ``*C_UNIT 0.88 PF``, so it times the slow
corner with 12% more wire capacitance than the nominal extraction and the fast
corner with 12% less. The flow timed both corners on the nominal values, from
the placement estimate to the final extraction. The ECO stage's margins of
0.05 ns and 0.03 ns, which rested on a difference of about 40 ps between the
two, did not cover this path, whose weak drivers (a22oi_1 and nor2_1 into 85
to 110 fF) made it sensitive to capacitance.

Fix
---

``flow/wire_rc.tcl`` scales the platform's wire capacitance by the corner's
factor (``rc_scale`` in ``flow/settings.tcl``: 1.12 slow, 0.88 fast) wherever
a stage estimates wires, at the slow corner alone in the placement stages,
and writes a copy of each extracted SPEF with the corner's capacitance unit
in the final and ECO stages. The flow was rebuilt from the floorplan at
commit 14c092c.

Result
------

Slacks in ns; the flow's are from ``build/flow/11_final.summary``, sign-off's
from its report (run 7, and a run of the parasitics, slack, electrical and
clocks checks alone on the new layout).

=================================== ================= =================
figure                              nominal wires     corner wires
                                    (run 7, 8cc5af0)  (14c092c)
=================================== ================= =================
setup, func slow, flow              +0.549            +1.141
setup, func slow, sign-off          +0.169            +1.145
hold, func fast, flow               +0.039            +0.054
hold, worst, sign-off               +0.037            +0.035
hold cells                          1,366             1,252
placed cells                        37,791            37,426
=================================== ================= =================

The flow and sign-off now agree within 4 ps on setup and 19 ps on hold, and
the repairs at every stage see the capacitance that sign-off times, which
took the worst setup path to the SRAM read data at +1.145 ns. The ECO stage
found nothing to repair.
