Sign-off runs
=============

All three runs are whole runs of ``signoff run signoff/neenah_idwt.toml`` on
the routed layout, with the kit's extra DRC rules left out (``[decks]
extra_rules = false``), as a design of over 10,000 cells allows. Each took
16 to 18 minutes.

First run
---------

The layout passed placement, grid, antenna, routing, DRC, LVS, equiv, power,
IR, clocks and the constraint checks. It failed slack in shift mode and the
port buffers::

    FAIL  electrical   18 of 19 items passed, 185 s
            fail port_buffers: 70 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 65 more
    FAIL  slack        33 of 36 items passed, 190 s
            fail hold/shift/slow_1p08V_125C: -0.8847 ns (at least 0), u_regs.u_snapshot.snapshot_width[1]$_DFF_P_/Q to u_regs.u_holder.cfg_width[1]$_DFF_PP0_/D; 30 of 18657 endpoints miss, by 25.89 ns in all

The cause and the fixes are in ``route_hold.rst``: hold repair in shift mode
after the tree, ``buffer_ports`` before the repairs of the placement step, and
``repair_design`` after the tree and on the global routes. ``rtl`` also
failed, on one register of the event sender (u_regs.u_events.flags_seq),
because the RTL had changed after this layout was synthesized. The flow was
rerun from synthesis for the second run.

Second run
----------

All layout, timing and logic checks passed::

    PASS  electrical   19 of 19 items passed, 213 s
    PASS  slack        36 of 36 items passed, 229 s
    PASS  routing      6 of 6 items passed, 701 s
    PASS  rtl          7 of 7 items passed, 832 s
    PASS  lvs          10 of 10 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1074 s
    SIGNOFF FAIL neenah_idwt (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The four failures come from two bench tests that fail on the RTL itself
(``core_reset`` and ``apb_reset``) and from the workload test, which fails on
the RTL as Yosys reads it. They are listed in ``signoff/pending``.

Third run
---------

The routing stage now measures the macro clock leads on the global routes
and trims them again (``clock_tree.rst``), which added one buffer. The run
checked that layout with the pending list in place and recorded its figures
in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 184 s
    PASS  drc          3 of 3 items passed, 940 s
    SIGNOFF OPEN neenah_idwt (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

======================================= ============ ============ ============
figure                                  first run    second run   third run
======================================= ============ ============ ============
setup slack, worst (func, slow), ns     +1.025       +0.595       +0.583
hold slack, worst, ns                   -0.885       +0.031       +0.034
clock latency (clk, slow), ns           2.14         2.04         2.03
clock skew, ns                          0.247        0.277        0.286
router and deck markers                 0            0            0
IR drop, %                              0.16         0.09         0.09
power, mW                               45.8         46.5         46.5
placed cells                            37,261       38,013       38,020
cell area, um2                          867,731      875,669      875,664
utilization, %                          52.9         53.1         53.1
======================================= ============ ============ ============

Slack of the third run by mode and corner, in ns:

====== ========== ======= =======
mode   corner     setup   hold
====== ========== ======= =======
func   slow       +0.583  +0.200
func   typical    +2.281  +0.101
func   fast       +2.902  +0.034
shift  slow       +2.724  +0.281
shift  typical    +4.751  +0.173
shift  fast       +5.910  +0.083
====== ========== ======= =======

Every slack is positive, so the total negative slack is 0 in each mode and
corner. Power is 46.5 mW on the workload, of which 8.6 mW is the clock and
7.9 mW the macros. The static drop is 1.09 mV (0.09%) with ideal supplies at
the TopMetal1 pins, against the block's share of 1.0%.

Not checked: the kit's extra DRC rules, metal density (no fill is drawn), and
the inside of the SRAM macros, which drc and lvs take as black boxes.

Fourth run
----------

The fourth run checked the same layout after the RTL and testbench fixes of
the strip read rows, the snapshot sequence bit and the two reset runs. The
strip read change gave a netlist equal to the previous one, so the layout
was unchanged. Every check passed but two::

    FAIL  gatesim      22 of 24 items passed, 393 s
            fail pending/*/test=core_reset: nothing fails under the pending row neenah_idwt:gatesim:*/test=core_reset: remove the row
    FAIL  mutants      ...
            fail all: 83.333 % (at least 85), 25 of 30 caught

The gate-simulation rows were stale and were removed. Four directed checks
were added to the testbench for the survivors (STATUS.busy while only the
input side holds a frame, STATUS.pending across a commit while the event
channel is busy, a start-of-frame event lost to a short core reset, and an
event inside the drop window after presetn).

Fifth run, from a clean checkout
--------------------------------

``make signoff`` in a fresh clone of commit 1f54884, with an empty HOME,
rebuilt the flow from synthesis to GDS (same DEF as run 3), ran the whole
sign-off and then the project's own checks. It took 25 minutes on six
threads::

    PASS  mutants      2 of 2 items passed, 388 s
    PASS  drc          3 of 3 items passed, 1235 s
    SIGNOFF PASS neenah_idwt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone with no locked copy beside it; in the
working tree it passes. The own checks on the routed layout all passed:

==================================== ====================================
check                                result
==================================== ====================================
scan shift, routed netlist           8 chains of 1,170 flops, spread 0
four-state, RTL and netlist          no control output unknown after reset
clock insertion, slow and fast       2.248 and 1.132 ns (limit 2.7)
clock skew, slow and fast            0.312 and 0.215 ns (limit 0.6)
utilization after scan insertion     52.06%
register comparison                  9,360 flops in each, 4 kinds of difference, all explained
sky130 netlist under the testbench   10 of 10 runs pass
==================================== ====================================

Mutants caught: 26 of 30 over all modules and 18 of 20 in control logic.
Coverage: 99.6% of lines and 99.7% of branches. What the sign-off left out
is printed in its notes: the kit's extra DRC rules (``extra_rules = false``),
metal density, the inside of the SRAMs, glitch power, and six compare points
of the RTL check that rest on random cycles.

Sixth run, in the working tree
------------------------------

The locked limits now hold the frozen outline as a goal on ``die_area_um2``
(4,320,000 to 4,322,000 um2) and a cell ceiling of 54,000. The sixth run is
``make signoff`` in the working tree at commit 9529cd5, where ``lock`` is
judged, on the layout that reads the corrected SRAM views in every stage
(``sram_views.rst``) and takes the ECO stage's layout. It took 27 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS neenah_idwt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the outline (4,320,986 um2) and the two rate figures of the
workload run. The own checks passed as well, and the clock check now reads
the signed DEF with this run's parasitics: 2.345 ns insertion and 0.419 ns
skew at the slow corner, 1.064 ns and 0.239 ns at the fast one. The figures
of runs 1 to 5 in the table above come from sign-off's report, but the
clock check's 2.248 ns and 0.312 ns quoted for run 5 came from estimated
wires on the routing-stage database (``clock_tree.rst``).

====== ========== ======= =======
mode   corner     setup   hold
====== ========== ======= =======
func   slow       +0.697  +0.215
func   typical    +2.190  +0.130
func   fast       +2.835  +0.047
shift  slow       +2.491  +0.285
shift  typical    +4.653  +0.142
shift  fast       +5.866  +0.047
====== ========== ======= =======

Power is 46.2 mW on the workload, 8.4 mW of it the clock and 8.0 mW the
macros, and the static drop is 1.56 mV (0.13%). The layout has 37,685 cells
in 873,793 um2 (53.1%), and 1,961 of the cells are hold cells.

Seventh run, from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit 8cc5af0, which adds the grouped
scan stitch (``scan_hold.rst``), rebuilt a DEF identical to the working
tree's and failed on its record alone::

    PASS  slack        36 of 36 items passed
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.16924, recorded as 0.58323 (within 0.174)
    SIGNOFF FAIL neenah_idwt (not signed off): 28 passed; failed: record; ...

The slack was positive, but the flow had read +0.549 ns on the same path.
The cause was the wire capacitance of the corners, which sign-off scales and
the flow did not (``rc_corners.rst``).

Eighth run, in the working tree
-------------------------------

The flow now times each corner at its own wire capacitance. The eighth run
is ``signoff run signoff/neenah_idwt.toml --record`` in the working tree at
commit 14c092c, followed by the project's own checks as ``make signoff`` runs
them. It wrote its figures into ``runs/signoff.csv`` and took 30 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS neenah_idwt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record.

====== ========== ======= =======
mode   corner     setup   hold
====== ========== ======= =======
func   slow       +1.145  +0.110
func   typical    +2.428  +0.063
func   fast       +2.989  +0.035
shift  slow       +1.833  +0.280
shift  typical    +4.147  +0.158
shift  fast       +5.445  +0.085
====== ========== ======= =======

==================================== ==========================================
own check                            result
==================================== ==========================================
scan shift, routed netlist           8 chains of 1,170 flops, spread 0
four-state, RTL and netlist          no control output unknown after reset
line latency                         7 cycles at most over 24 lines (limit 8)
clock insertion, slow and fast       2.458 and 1.065 ns (limit 2.7), extracted
clock skew, slow and fast            0.362 and 0.171 ns (limit 0.6), extracted
utilization after scan insertion     52.06%
register comparison                  9,360 flops in each, 4 kinds of difference, all explained
next states of six registers         proved in 38 s (``equivalence.rst``)
sky130 netlist under the testbench   10 of 10 runs pass
==================================== ==========================================

Power is 47.1 mW on the workload at the typical corner, 9.1 mW of it the
clock and 8.0 mW the macros, and the static drop is 1.70 mV (0.142%) on VDD
and 1.12 mV (0.094%) on VSS. The layout has 37,426 cells in 877,184 um2
(53.1%), 1,252 of them hold cells, and 3,278,767 um of wire. The ECO stage
found nothing to repair. Mutants caught: 26 of 30 and 18 of 20; coverage
99.6% of lines and 99.7% of branches. The notes still count six compare
points of the RTL check as resting on random cycles; the project's own proof
of their next states is in ``equivalence.rst``. Not run in this run: the
kit's extra DRC rules and metal density (``drc_extra.rst``).

Release run and a clean checkout of the release
-----------------------------------------------

At commit 8477c8b, the release candidate, two runs went side by side on the
layout of commit 14c092c. ``signoff run signoff/neenah_idwt.toml --release``
in the working tree applied the release bars with ``signoff/pending`` empty
and took 21 minutes::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS neenah_idwt: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` in a fresh clone of the same commit rebuilt a DEF identical
to the working tree's, gave ``SIGNOFF PASS neenah_idwt: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults`` with the same figures
(setup +1.145 ns, hold +0.035 ns, 47.06 mW, 0.142%), and passed every own
check, the next-state proof of the six registers and the ten sky130 netlist
runs among them. ``make handoff handoff-bad handoff-models-bad`` then built
every view in the clone, checked them against the DEF (254 pins, 38,116
nets) and the models against flat timing, and refused the faulty views and
both changed arcs. The whole took about 28 minutes. CI (``.ci/run`` with an
empty HOME) passed on the same commit in 6 minutes. The commit is tagged
``v1.0``.

Release 1.1, sign-off run 1
---------------------------

Release 1.1 is signed off with ``signoff/neenah_idwt_eco.toml``, which
includes the same locked limits, reads the patched copy (``eco/design.json``)
and its synthesis, and holds the ECO layout to the released one with a
``[frozen]`` table (``eco_release_1_1.rst``). Run 1 took the layout of commit
74d414e in the working tree with ``--record`` and wrote the 19 figures of
release 1.1 to ``runs/signoff.csv`` under ``neenah_idwt_eco``::

    PASS  frozen       7 of 7 items passed, 360 s
            note: placement: frozen.except allows 24 changes
            note: clock_tree: frozen.except allows 5 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS neenah_idwt_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================== ==========================================
item                                 release 1.1, run 1
==================================== ==========================================
setup, func, slow                    +1.145 ns
hold, func, fast                     +0.035 ns
setup and hold, shift                +1.823 and +0.085 ns
equivalence with the patched         passed, 6 of 6 items
synthesis
ECO figures                          85 cells added, 24 removed, 8 resized,
                                     0 moved, 286 nets rerouted
size check                           25,229 cells of 54,000, buffers and ties
                                     aside (26,711 synthesized)
power, typical, workload             47.1 mW
IR drop                              0.142%
mutants, coverage                    26 of 30 and 18 of 20; 99.6% and 99.7%
==================================== ==========================================

The project's own checks of release 1.1 (``make checks-eco``) passed on the
same layout in 2 minutes: scan shift through all 8 chains with lengths of
five of 1,171 and three of 1,170 and one lockup latch, the floorplan check of
the ECO layout, four-state after reset on the patched RTL and its synthesis,
line latency of 7 cycles against 8, clock insertion 2.458 and 1.065 ns and
skew 0.362 and 0.171 ns on extracted wires (9,229 clk sinks), utilization
53.16%, the register comparison with a sky130 netlist of the patched copy
(9,365 flops, 4 kinds of difference, exactly the 5 new registers added), and
that netlist under the patched testbench, 12 of 12 runs. ``make handoff-eco
handoff-eco-bad handoff-eco-models-bad`` then built and checked every view of
release 1.1.

With the limits of this release (``size_ratio = 1.0``) the size check of
release 1.0 reads ``25331 cells (at most 54000), buffers and ties aside``,
where its 26,633 synthesized cells count buffers and ties too.

Release 1.1: release run and a clean checkout
---------------------------------------------

At commit b3eaba9, the release candidate of 1.1, three runs went side by
side. ``signoff run signoff/neenah_idwt_eco.toml --release`` in the working
tree, on the ECO layout of sign-off run 1, applied the release bars with
``signoff/pending`` empty and took 22 minutes::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS neenah_idwt_eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` in a fresh clone of the same commit rebuilt release 1.0 to a
DEF identical to the working tree's and gave ``SIGNOFF PASS neenah_idwt: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults``, with every
own check of 1.0 passing. It then applied the ECO, which wrote a DEF
identical to the working tree's, and gave ``SIGNOFF PASS neenah_idwt_eco: 30
passed; not applicable: lock, rebuilt, levels, faults`` with the figures of
run 1 (setup +1.145 ns, hold +0.035 ns, 85 cells added, 24 removed, 286 nets
rerouted, 47.1 mW, 0.142%), and every own check of 1.1 passed: the chain
lengths, the floorplan check of the ECO layout, four-state, line latency,
clock (2.458 and 1.065 ns, skew 0.362 and 0.171 ns), utilization 53.16%, the
register comparison with exactly the five new registers, and 12 of 12 runs of
the patched testbench on the sky130 netlist of the patched copy. The whole
took 48 minutes. ``make handoff handoff-bad handoff-models-bad handoff-eco-bad
handoff-eco-models-bad`` then built the views of both releases in the clone
in 5 minutes, matched them to their DEFs (254 pins, and 38,116 nets in 1.0
and 38,177 in 1.1), passed the model check on both, and refused every faulty
view and both changed arcs for each release. CI (``.ci/run`` with an empty HOME) passed on a third clone
of the commit in 13 minutes, with the machine loaded by the other two runs.

The proof of the six next states on the patched synthesis
(``make equiv-points-eco``, 33 s) joined ``make checks-eco`` in the next
commit and passed in the working tree.

Release 1.2: release run and a clean checkout
---------------------------------------------

At commit 5f80004, the release candidate of 1.2, ``signoff run
signoff/neenah_idwt_135.toml --release`` in the working tree, on the layout of
the grade's sign-off run 3, applied the release bars with ``signoff/pending``
empty and gave ``SIGNOFF PASS neenah_idwt_135: 31 passed`` in 14 minutes,
with the figures of run 3. The same command at the same commit on a second
machine, after the ``make signoff`` in the working tree described below,
gave the same line, ``SIGNOFF PASS neenah_idwt_135: 31 passed; not
applicable: rebuilt, levels, faults``, with the same figures, in 22 minutes.

On that second machine, ``make signoff`` in a fresh clone of the same commit
(four layout threads, empty HOME) rebuilt and signed off all three releases
in 81 minutes::

    SIGNOFF PASS neenah_idwt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135: 30 passed; not applicable: lock, rebuilt, levels, faults

The grade's figures equal those of sign-off run 3 to the last digit that
``runs/signoff.csv`` holds (setup +0.2275 ns, hold +0.0586 ns, 55.188 mW,
26,670 synthesized cells, 25,479 counted by the size check). Every own
check of the three releases passed; for the grade (``make checks-135``):
chains of 5 x 1,171 and 3 x 1,170 flops with the lockup latch, 2,359
floorplan checks with the 32 spare groups, four-state, line latency 7 of 8
cycles, clock insertion 2.387 and 1.075 ns and skew 0.409 and 0.220 ns on
extracted wires, utilization 52.06% and 53.31%, 9,365 registers against the
release 1.1 sky130 netlist with none added, the next-state proof (45 s) and
read margins of 0.177 ns or more at every macro. ``make handoff handoff-bad
handoff-models-bad handoff-eco-bad handoff-eco-models-bad handoff-135-bad
handoff-135-models-bad`` then built the views of the three releases in the
clone in 13 minutes, matched them to their DEFs (254 pins each; 38,116,
38,177 and 38,874 nets), passed the model checks, listed the grade's 32
spare groups (416 cells), and refused every faulty view, spare list and
changed arc.

Layouts compared on that machine: the DEF of release 1.0
(``build/flow/11_eco.def``) built from clones of 8477c8b (the 1.0 release
commit), b3eaba9 (the 1.1 release commit) and 5f80004 is the same file byte
for byte, and the DEF of release 1.1 (``build/eco/13_eco.def``) built from
b3eaba9 and from 5f80004 too. Their GDS files differ only in the time stamps
of their records and compare equal in ``strmcmp``, which reports the first
difference otherwise (1.0 against 1.1 fails it). A ``make signoff`` in the
working tree at 5f80004 on the same machine built a grade DEF
(``build/g135/11_eco.def``) and synthesis identical to the clone's, and gave
the three SIGNOFF PASS lines with lock judged (30, 31 and 31 passed).
CI (``.ci/run`` with an empty HOME) passed on a third clone of 5f80004 on
that machine in 13 minutes, side by side with the release run.

Release 1.3
-----------

Sign-off run 1 of release 1.3 (``signoff/neenah_idwt_135_eco.toml``,
``--record``) ran in the working tree at commit 995065f on the layout that
``make r13-eco`` builds, in 13 minutes::

    SIGNOFF PASS neenah_idwt_135_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes on base layers, ports, pins, pin order,
outline, clock tree and each of Via3, Metal4, Via4, Metal5, TopVia1 and
TopMetal1. The goals read 0 cells added, removed, moved and resized, and 5
nets rerouted against the bound of 5. Setup (+0.2275 ns), hold
(+0.0586 ns), power (55.188 mW) and IR drop (0.104%) equal those of release
1.2's sign-off run 3. The 1.3 testbench passed every run with 99.6% of lines
and 99.7% of branches, and caught 26 of 30 and 18 of 20 mutants, and gatesim
passed on the 1.3 synthesis and layout. ``make checks-r13`` then passed on
the same layout: chains of 5 x 1,171 and 3 x 1,170 flops traced through the
hold delay cells of the routed layout and shifted, 2,367 floorplan checks
with the two used spares and their load, four-state, line latency 7 of 8
cycles, clock insertion 2.387 and 1.075 ns and skew 0.409 ns (slow) on
extracted wires, utilization 53.31%, 9,365 registers equal to release 1.2's
and to the 1.3 sky130 netlist, the next-state proof of 7 points with
apb_prdata[8] (18 s), the sky130 netlist under the 1.3 testbench in all 12
runs, and read margins of 0.177 ns or more.

The 1.3 testbench on release 1.2's netlists (``make bench-r13-on-1-2``,
sign-off's gatesim on the 1.2 synthesis and layout) failed all 24 runs at
bring-up with ``ID reads 49440204, expected block code 0x4944 and version
0x03``.

The release run (``signoff run signoff/neenah_idwt_135_eco.toml --release``)
in the working tree at d51c470, the release 1.3 commit, gave
``SIGNOFF PASS neenah_idwt_135_eco: 31 passed; not applicable: rebuilt,
levels, faults`` with nothing pending and the figures of run 1. ``make
signoff`` in a fresh clone of d51c470 (four layout threads, empty HOME)
rebuilt and signed off all four releases in 47 minutes::

    SIGNOFF PASS neenah_idwt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

and every own check of the four passed. Its DEFs of releases 1.0, 1.1 and
1.2 are byte for byte those that a clean clone of 5f80004 (v1.2) builds on
the same machine, which earlier runs showed equal to those of 8477c8b (v1.0)
and b3eaba9 (v1.1), and its 1.3 DEF equals the working tree's. ``make
handoff`` was not run in that clone; the 1.3 views and their faulty-view
checks passed in the working tree. CI (``.ci/run`` with an empty HOME)
passed on a clone of d51c470 in 12 minutes.

Release 1.4
-----------

Three sign-off runs of release 1.4 were made with ``signoff run
signoff/neenah_idwt_135_compact.toml --record`` in the working tree, each in
about 22 minutes (``compact_1_4.rst`` gives the layouts). Run 1, on the
centred floorplan, passed every check but the power goal (55.738 mW against
55.2 mW), which was held open in a pending row. Run 2, on the floorplan with
the line memory on the south edge, met the goal at 54.736 mW and failed the
port buffer item on presetn, whose buffer the placement's setup repair had
taken out. Run 3, after the ECO stage put the buffer back (working tree on
commit 20040df, nothing pending), signed off::

    PASS  electrical   19 of 19 items passed, 159 s
    PASS  frozen       2 of 2 items passed, 414 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS neenah_idwt_135_compact: 30 passed; not applicable: rebuilt, levels, faults, record

with power 54.795 mW, static IR drop 0.109%, die area 3,226,373 um2, setup
+0.243 ns and hold +0.061 ns, shift setup +3.636 ns, hold +0.089 ns and
recovery +1.535 ns, func recovery +2.081 ns and removal +0.310 ns, and DRC,
LVS and antennas clean. ``make checks-compact`` passed on the same layout and
parasitics: scan shift through all 8 chains (5 of 1,171 and 3 of 1,170
flops, one lockup latch), the floorplan check with the compact settings and
spare table (1,632 checks, placed and routed), four-state, line latency 7 of
8 cycles, clock insertion 2.312 and 1.042 ns and skew 0.470 and 0.240 ns
(slow and fast) with the SRAM clock pins, utilization 70.07% at the
floorplan against 70% and 71.61% routed, 9,365 registers and one lockup latch
equal to release 1.3's routed netlist in reset, scan, enable and edge, and
read margins of 0.192 ns or more. ``make checks-compact-bad`` refused every
fault, among them the compact floorplan held to the grade's 52% and spare
table.

The release run (``signoff run signoff/neenah_idwt_135_compact.toml
--release``) in the working tree at aabbf78, on the same layout, gave
``SIGNOFF PASS neenah_idwt_135_compact: 31 passed; not applicable: rebuilt,
levels, faults`` with nothing pending. CI (``.ci/run`` with an empty HOME)
passed on a clone of aabbf78 in 23 minutes, with two sign-off runs and a
clean-checkout rebuild beside it on the machine. The ECO stage's port rule
was then corrected (1ad7e1e, see ``compact_1_4.rst``), which leaves every
layout as signed. ``make signoff`` and ``make handoff`` from a clean
checkout of 1ad7e1e (four layout threads) rebuilt and signed off all five
releases in 120 minutes::

    SIGNOFF PASS neenah_idwt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_compact: 30 passed; not applicable: lock, rebuilt, levels, faults

with every own check of the five and every hand-off and faulty-view check
passing. Its DEFs of releases 1.0 to 1.3 are byte for byte those of their
release commits (md5 414819d5, 78e975b9, f1619b3c and 1bcfa1d9, as recorded
for v1.3), and its 1.4 DEF equals the signed one of the working tree
(16d9b4ad). Release 1.4 is tagged v1.4 at 1ad7e1e.


Release 1.5
-----------

Four sign-off runs of release 1.5 were made with ``signoff run
signoff/neenah_idwt_135_lp.toml`` in the working tree, each in about 22
minutes (``power_eco_1_5.rst`` gives the layouts). Run 1 found 4,902 nets of
the eco without parasitics, its cells having been created under unescaped
names, and run 2 a strip write net that the incremental route had moved to
lower metal (setup -0.982 ns); both were stopped once the fault was clear.
Run 3 passed every check but the record. Run 4 (``--record``, working tree
on 2635dde, nothing pending) signed off::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  frozen       5 of 5 items passed, 417 s
    PASS  power        4 of 4 items passed, 528 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS neenah_idwt_135_lp: 30 passed; not applicable: rebuilt, levels, faults, record

with power 48.757 mW on the same workload run as release 1.4 (test=workload,
18,992 cycles, frame from 22,724 ns to 138,229 ns), static IR drop 0.108%,
setup +0.153 ns and hold +0.061 ns, shift setup +3.636 ns, hold +0.095 ns and
recovery +1.483 ns, func recovery +2.016 ns and removal +0.311 ns, 3,779
cells added, 31 removed, 128 moved and 238 resized, 7,931 nets rerouted,
ports, pins, pin order, outline and clock tree unchanged against release
1.4, and DRC, LVS and antennas clean. The project's own checks of 1.5 passed
on the same layout and parasitics (``make checks-r15``): scan shift through
all 8 chains (5 of 1,171 and 3 of 1,170 flops, one lockup latch), the
floorplan check with the compact settings and spare table (1,632 checks),
four-state, line latency 7 of 8 cycles, clock insertion 2.346 and 1.060 ns
and skew 0.497 and 0.255 ns (slow and fast) with the SRAM clock pins,
utilization 71.13% at the floorplan with the eco's cells counted in and
72.68% routed, 9,365 registers and one lockup latch equal to release 1.3's
routed netlist, read margins of 0.194 ns or more, and the clock arrivals at
the port registers within 0.011 ns of release 1.4's at every corner (``make
arrivals-r15``, which refuses release 1.3's layout, ``make
arrivals-r15-bad``). ``make handoff-r15`` wrote and checked the 1.5 views,
and its faulty views, spare list, arcs and pin order were refused.

The release run (``signoff run signoff/neenah_idwt_135_lp.toml --release``)
in the working tree at be53fc6, on the same layout, gave ``SIGNOFF PASS
neenah_idwt_135_lp: 31 passed; not applicable: rebuilt, levels, faults``
with nothing pending, in 25 minutes beside a clean-checkout rebuild and a CI
run on the machine. Release 1.5 is tagged v1.5 at be53fc6. CI (``.ci/run``
with an empty HOME) passed on a clone of be53fc6 in 28 minutes, beside the
release run and the clean-checkout rebuild.

``make signoff`` from a clean checkout of be53fc6 (empty HOME, four layout
threads) rebuilt and signed off all six releases in 163 minutes, beside the
release run and CI::

    SIGNOFF PASS neenah_idwt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_lp: 30 passed; not applicable: lock, rebuilt, levels, faults

with every own check of the six passing. ``make handoff`` and every
faulty-view target of the six releases, with the doc checks of 1.4 and 1.5
and ``make arrivals-r15-bad``, then passed in the same checkout (180 minutes
in all). Its DEFs of releases 1.0 to 1.4 are byte for byte those of their
release commits (md5 414819d5, 78e975b9, f1619b3c, 1bcfa1d9 and 16d9b4ad),
and its 1.5 DEF equals the signed one of the working tree (4c203e5b).

Release 2.0
-----------

Sign-off run 2 of release 2.0 (``signoff run signoff/neenah_idwt_4k.toml
--record``, working tree on 5097455 with the records of this section not yet
written) signed off the layout of ``runs/derivative_2_0.rst``::

    SIGNOFF PASS neenah_idwt_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

at the slow corner setup +0.614 ns (func, 5% OCV, 0.26 ns uncertainty) and
recovery and removal +2.232 and +0.842 ns, hold +0.064 ns (fast), shift
setup +4.785, hold +0.088 and recovery +1.428 ns, power 42.745 mW on the
3840 workload (typical corner), static drop 0.099% on VDD and 0.113% on VSS,
DRC, LVS and antennas clean, and the goals 1,937 cycles a line at 3840 and
977 at 1920 (lane_line_cycles 7,748 and 3,908), a die of 6,412,393 um2 and
30,828 synthesized cells of the 60,000. Mutants caught 27 of 30 and 17 of
20, coverage 99.64% of lines and 99.67% of branches, and every run passed on
the synthesized and the final netlist from four starts.

The project's own checks of 2.0 passed on the same layout (``make
checks-r20``): scan shift through 6 chains of 1,186 and 2 of 1,185 flops
with one lockup latch, the floorplan check with the 2.0 settings and spare
table on the placed and the routed layout (2,778 checks, the strip column's
ends free of cells), four-state, line latency 7 of 8 cycles, clock insertion
2.347 and 1.036 ns and skew 0.407 and 0.185 ns (slow and fast, SRAM clock
pins in), utilization 51.97% at the floorplan against 52% (52.75% routed),
read margins of 0.565 ns or more on all nine macros beyond the 0.05 ns to
spare, the sky130 reference bench (12 of 12 runs) and the register
comparison with its nine depth selects. ``make checks-r20-bad`` refused
every fault, and ``make handoff-r20`` wrote and checked the 2.0 views.

The release run (``signoff run signoff/neenah_idwt_4k.toml --release``) in
the working tree at 2b52559, on the same layout, gave ``SIGNOFF PASS
neenah_idwt_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults``
with nothing pending, in about 40 minutes beside the runs below. Release 2.0
is tagged v2.0 at 2b52559. CI (``.ci/run`` with an empty HOME) passed on a
clone of 2b52559 in 32 minutes.

In a clean checkout of 2b52559 (empty HOME, four layout threads), ``make
signoff-r20-run`` and ``make checks-r20`` alone rebuilt the 2.0 layout to a
DEF byte for byte the signed one (md5 4c6b0f5e), gave ``SIGNOFF PASS
neenah_idwt_4k: 29 passed`` with the record compared (23 of 23 figures), and
every own check of 2.0 passed there, the sky130 bench 12 of 12 included. Its
``make handoff-r20`` stopped at the port table, which compares the 2.0 pins
with release 1.1's routed layout, not built in that checkout. ``make
signoff`` from a second clean checkout of 2b52559 (empty HOME, four layout
threads) rebuilt and signed off all seven releases in 162 minutes, beside
the release run, CI and the other checkout::

    SIGNOFF PASS neenah_idwt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_135_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS neenah_idwt_4k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with every own check of the seven passing. Its DEFs of releases 1.0 to 1.5
are byte for byte those of their release commits (md5 414819d5, 78e975b9,
f1619b3c, 1bcfa1d9, 16d9b4ad and 4c203e5b), and its 2.0 DEF equals the
signed one (4c6b0f5e). ``make handoff`` then wrote and checked the views
of all seven releases in the same checkout (HANDOFF-DONE at 15:30 UTC, 170
minutes from the start of ``make signoff``); the 2.0 views match their DEF
(255 pins, 42,680 nets), the spare list has the 40 groups (520 cells), and
the slow and fast models are within 25 ps optimistic and 50 ps pessimistic
of flat timing at every port (worst input hold -39.0 ps at apb_pwrite,
pessimistic).

Every faulty-view target of the seven releases then ran there in 17 minutes
(``handoff-bad``, ``handoff-models-bad``, ``handoff-eco-bad``,
``handoff-eco-models-bad``, ``handoff-135-bad``, ``handoff-135-models-bad``,
``handoff-r13-bad``, ``handoff-r13-models-bad``, ``handoff-compact-bad``,
``handoff-compact-models-bad``, ``handoff-compact-ports-bad``,
``handoff-r15-bad``, ``handoff-r15-models-bad``, ``handoff-r15-ports-bad``,
``arrivals-r15-bad``, ``handoff-r20-bad``, ``handoff-r20-models-bad``,
``handoff-r20-ports-bad`` and ``checks-r20-bad``): each refused its faults,
and the doc checks of 1.4 and 1.5 passed. ``make handoff-r20-doc-check`` and
``make handoff-r20-doc-check-bad`` failed there at 2b52559 for want of
``build/signoff/r20_power_1920/report.json``, the 1920 power run, which
neither target made and ``make signoff`` does not make either: the script
refused the missing report, as it should. With ``make r20-power-1920`` run
first (193 s, power 4 of 4 items) both passed: the release 2.0 tables of the
integration notes hold the figures of the clean checkout's hand-off, 41.278
mW at 1920 included, and the power figure raised by 0.001 mW was refused.
Commit 2945499 makes that power run a prerequisite of both targets; in the
same checkout moved to 2945499, with the power run's folder deleted, ``make
handoff-r20-doc-check`` made the run (208 s) and passed, and ``make
handoff-r20-doc-check-bad`` refused the edited figure. So ``make signoff``
and ``make handoff`` from a clean checkout of the release commit pass; the
doc checks of 2.0 need the one extra step at 2b52559 and none from
2945499.

Release 2.1
-----------

The first 2.1 layout (DEF md5 d2733f78), signed off by run 4 and rebuilt
byte for byte in a clean checkout of bf3c7aa, was replaced when the abort
repair changed hsynth (``runs/grade_2_1.rst``). Sign-off run 6 of release 2.1
(``signoff run signoff/neenah_idwt_4k_135.toml --record``, working tree on
00b2a76 with these records not yet written) signed off the layout of the
mended RTL (DEF md5 1c206921)::

    SIGNOFF PASS neenah_idwt_4k_135: 30 passed; not applicable: rebuilt, levels, faults, record

at the slow corner setup +0.530 ns (func, 5% OCV, 0.26 ns uncertainty, the
nine SRAM reads over two periods) and recovery and removal +2.536 and
+0.849 ns, hold +0.201 ns (slow) and +0.048 ns (fast), shift setup +4.308,
hold +0.048 and reset bound +2.066 ns, every set_max_delay at 7.0 ns, power
43.032 mW on the 3840 workload (typical corner), static drop 0.096% on VDD
and 0.074% on VSS, DRC, LVS and antennas clean, the outline, ports, pins and
pin order of release 2.0's layout unchanged, and the goals 1,937 cycles a
line at 3840 and 977 at 1920 (lane_line_cycles 7,748 and 3,908), a die of
6,412,393 um2 and 32,017 synthesized cells of the 60,000. Mutants caught 27
of 30 and 18 of 20, coverage 99.24% of lines and 99.53% of branches, and
every run passed on the synthesized and the final netlist from four starts.

The project's own checks of 2.1 passed on the same layout (``make
checks-r21``): scan shift through 6 chains of 1,245 and 2 of 1,244 flops
with one lockup latch, the floorplan check with the 2.1 settings and spare
table on the placed and the routed layout, four-state, line latency 8 of 8
cycles, clock insertion 2.246 and 1.006 ns and skew 0.456 and 0.225 ns (slow
and fast, SRAM clock pins in), utilization 52.62% at the floorplan against
52% (53.28% routed), the two-cycle read timed over 14.814 ns on every macro
with 6.153 ns or more beyond the 0.05 ns to spare, the sky130 reference
bench (12 of 12 runs), the register comparison with its nine depth selects
and the wrappers' capture pipelines compared by name, the width sweep over
every even width from 64 to 3840, the wrapper faults and the kept floorplan
file.
``make checks-r21-bad`` refused every fault, ``make handoff-r21`` wrote and
checked the 2.1 views in ``build/handoff_r21`` (255 pins and 44,109 nets
matching the DEF, the spare list of 40 groups, ``ports.tsv`` with every edge
in 2.0's order, slow and fast models within 25 ps optimistic and 50 ps
pessimistic of flat timing at every port), and ``make handoff-r21-bad``,
``handoff-r21-models-bad`` and ``handoff-r21-ports-bad`` refused their
faults. ``make handoff-r21-doc`` wrote the release 2.1 tables of the
integration notes (3840 workload 43.032 mW, 1920 frame 45.142 mW), ``make
handoff-r21-doc-check`` passed and ``make handoff-r21-doc-check-bad`` refused
the edited power figure. The 2.0 hand-off for these tables read release
1.1's layout, copied into the working tree's build folder from a clean
checkout of a66b15c (md5 78e975b9, that of the 1.1 release commit).

The release run (``signoff run signoff/neenah_idwt_4k_135.toml --release
--out build/signoff/release_4k_135``, working tree on 1ef5ac3, the same
layout) gave ``SIGNOFF PASS neenah_idwt_4k_135: 31 passed; not applicable:
rebuilt, levels, faults`` with nothing pending and the record compared. CI
(``.ci/run`` with an empty HOME) passed on a clone of 1ef5ac3 in 20.9
minutes.

In a clean checkout of 1ef5ac3 (empty HOME, four layout threads), ``make
signoff`` gave SIGNOFF PASS for all eight releases (1.0 and 2.0 29 passed,
the others 30 each) with every own check passing, in 131 minutes. The
layouts were byte for byte those of their release commits (1.0 414819d5,
1.1 78e975b9, 1.2 f1619b3c, 1.3 1bcfa1d9, 1.4 16d9b4ad, 1.5 4c203e5b, 2.0
4c6b0f5e) and the 2.1 layout the one signed by run 6 (1c206921, tree
estimate 2.330 and 0.347 ns). ``make handoff`` then wrote and checked the
views of all eight releases in 10 minutes (2.1: 255 pins, 44,109 nets), and
every faulty-view, doc and fault target of the hand-offs and of the 2.0 and
2.1 checks passed there in 24 minutes: handoff-bad, -models-bad, -eco-bad,
-eco-models-bad, -135-bad, -135-models-bad, -r13-bad, -r13-models-bad,
-compact-bad, -compact-models-bad, -compact-ports-bad, -compact-doc-check,
-r15-bad, -r15-models-bad, -r15-ports-bad, -r15-doc-check, arrivals-r15-bad,
-r20-bad, -r20-models-bad, -r20-ports-bad, -r20-doc-check, -r20-doc-check-bad,
checks-r20-bad, -r21-bad, -r21-models-bad, -r21-ports-bad, -r21-doc-check,
-r21-doc-check-bad and checks-r21-bad, the doc checks making the 1920 power
runs of 2.0 and 2.1 themselves. Release 2.1 is tagged v2.1 at 1ef5ac3. Later
commits change records, and one paragraph of the specification on the trial
paths that no check reads (70ecf12).

