Release 1.5, the power eco
==========================

Release 1.5 is release 1.4's routed layout with 2,839 AND cells that hold the
write data of rarely clocked register groups at zero while their clock gates
are off. The RTL change is ``eco/release_1_5/rtl.patch`` on the 1.3 copy of
the sources, the layout change a scripted ECO stage on
``build/compact/11_eco`` in ``build/r15``, followed by the release flow's
repair stage. Two routed runs and four sign-off runs were made. The first
sign-off run found the eco's cells under names that the parasitics could not
match, the second a strip write net that the incremental route had moved to
lower metal, and the fourth, with ``--record``, signed off at 48.757 mW
against the goal of 49.3 mW. An ECO run took about 5 minutes and the repair
stage 3 on four threads, and a sign-off run about 22 minutes.

Power before
------------

Release 1.4's sign-off run 3 gives 54.795 mW on the workload at 135 MHz,
typical corner: flops and the lockup latch 27.749 mW, clock tree 9.630 mW,
macros 9.301 mW and other cells 8.115 mW (``make power-split-1-4``). D toggles
of flops in cycles in which their clock is stopped cost about 9.61 mW, 7.84 mW
of it in the eight groups that release 1.5 isolates. The specification,
section "Low-power drop-in (release 1.5)", holds the whole split and the
isolation points.

Isolation plan
--------------

The expected saving of each group charges the two toggles that each write
costs an isolated bit, either on every write or only while the bit is one:

=================== ===== ============== ======================
group               ANDs  D power in     expected saving (mW),
                          unclocked      every write / ones
                          cycles (mW)    only
=================== ===== ============== ======================
level buffers       512   3.33           2.21 / 2.81
align queues        1,280 2.02           1.37 / 1.72
raster entries      63    0.66           0.66 / 0.66
ll5 buffer          64    0.48           0.44 / 0.46
l1 buffer           64    0.22           -0.09 / 0.10
strip entries 0     300   0.40           -0.01 / 0.26
strip entries 1     300   0.38           0.20 / 0.32
line-memory data_in 256   0.36           -0.29 / 0.06
total               2,839 7.84           4.50 / 6.41
=================== ===== ============== ======================

The target needs 5.5 mW. The estimate left it open whether the isolation
reaches it, and the AND cells, their select buffers and their wires come on
top.

Mutant draw of the patched copy
-------------------------------

Sign-off's mutants were drawn from the patched copy at the patch's first
commit (3596289), before any layout work (``make bench-r15``, in
``build/signoff/bench_r15``)::

    PASS  mutants      2 of 2 items passed, 145 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

No mutant fell on an isolating cell or its select. Each of the seven
survivors was rebuilt by hand and run against the locked testbench and
against an unmutated copy that compared every output port on every clock
edge, valid or not, over the twelve runs, forty more stall seeds and sixteen
runs with aborted frames. None changed a port except survivor 3, which in
one stall pattern started one line a cycle later with the same data:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - survivor
     - change
     - why no bench sees it
   * - 3
     - strip_read.sv:117, a constant bit in the lookahead read of bank 0's queue
     - the line start moves by a cycle that the specification leaves free
   * - 5
     - hsynth_lanes.sv:188, bit 26 of tail_index into issue_index
     - equivalent: the bit falls out of the 11-bit count and slot
   * - 17
     - clock_gate.sv:8, SCE of the chroma pixel gate stuck at 1
     - power only: pixel_data is read only while pixel_valid is high
   * - 27
     - hsynth_lanes.sv:529, bit 6 of head_index + 1 into tail_index
     - equivalent: the full flag that the same op sets overrides it
   * - 95
     - hsynth_lanes.sv:169, head_context[2] stuck at 0 in low_present
     - equivalent on legal streams
   * - 97
     - vlift.sv:305, ~hv_abort stuck at 1 in the line-memory read valid
     - power only: an extra read that no output uses
   * - 109
     - hsynth_lanes.sv:524, head_go && !head_fill stuck at 1 in the enable of tail_index[1]'s gate
     - equivalent: the register reloads the value it already holds

The bench already has the twelve runs that the design check allows, so a
new test would have to go into an existing run, and the power check's
workload must stay exactly as in release 1.4. No testbench patch was made,
and the isolation was not changed. Both bars are met, so no pending row was
needed.

ECO run 1
---------

``flow/isolation_plan.py`` found the 2,839 ANDs of the 1.5 synthesis, the
5,009 registers that they feed and their selects (``make r15-plan``). Of the
31 isolating instances, 16 take the GATE net of the clock gate whose enable
they repeat and 15 a copy of their select's cone from the synthesis, 161
gates in all (``build/r15/isolation.txt``). The first placement was judged
before routing (``make r15-place``) on the picture of the added cells
(``doc/lp_placement_cells.png``, ``make r15-doc-pictures``) and on the worst paths at global
route with ideal repair left out::

    isolating cells from their registers' centre: median 3.8 um, 90% 7.1 um, worst 20.2 um
    [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows, eco15__22890_ by 89.5 um
    Incremental routing of 4638 nets left an overflow of 2712. ...
    9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    placed func_slow   setup worst -12.221 ns
    placed func_fast   hold  worst 0.041 ns

The ANDs sit in the hsynth rows north-west, in the channels of both macro
columns and east of the strip, beside their registers. Every path at -12 ns
runs through a select net that now drives its clock gate and 128 ANDs from
the gate enable's own small driver (``u_hsynth.u_align.u_low_queue``
group 2 first), which repair buffers in the full stage, so the placement was
kept. The routed stage repaired the selects with 679 buffers in 153 nets,
setup with 219 buffers in, 161 out and 584 cells resized, and routed clean::

    cells added 3765, removed 31, moved 125, resized 228, nets rerouted 6071

Sign-off run 1 failed parasitics, power and IR: 4,902 nets of the eco had no
or partial parasitics, and the power check stopped on ``net
u_strip.bank\[1\].u_queue.u_isolate_1.gen_bit\[23\].u_cell not found``. The
eco had created its cells under the synthesis names with bare brackets,
where the database holds every other name with escaped ones, so the
parasitics' writer and reader took the brackets for bus indices. The stage
now escapes them (commit 72eede7), as release 1.1's eco stage does. The run
was stopped in DRC.

ECO run 2 and the repair stage
------------------------------

ECO run 2 gave the same placement and counts. Sign-off run 2 passed
parasitics and missed setup on seven strip write paths, the worst by
0.982 ns, with two slew misses of 3.07 ns on one net::

    fail setup/func/slow_1p08V_125C: -0.98154 ns, u_strip.u_write.pair_count[0]$_DFFE_PP0P_/Q to
         u_strip.bank[4].u_queue.data_0[38]$_DFF_P_/D; 7 of 19526 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer13471/A 3.074 ns (at most 2.507)

The net is ``_08104_``, from the strip write mux (_25215_, y = 650 um) to a
released buffer beside bank 4's queue (y = 1,096 um). Release 1.4 routed it
mostly on Metal5 and TopMetal1 at 0.0996 pF. The eco did not change its pins,
but the incremental global route ripped it up with the nets around the
eco's congestion, and detailed routing put it on Metal3 and Metal4 at
0.1834 pF. The eco stage's own timing read +0.219 ns on the routed layout,
because its session still held the global-route estimates of the placement
judgement, so the stage no longer times itself after routing. Power was
48.766 mW (read from the run's per-instance report). The run was stopped
after the power check.

The fix is the release flow's own repair stage (``flow/eco.tcl``) on the
routed eco, which extracts the layout in a fresh session and repairs what it
finds (``build/r15/14_fix``, commit c2b414a)::

    func_slow    setup 7 (worst -0.967 ns)  hold 0 (worst 0.230 ns)  slew 2  capacitance 0
    cells changed: 25, nets rerouted: 50
    func_slow    setup 0 (worst 0.108 ns)  hold 0 (worst 0.230 ns)  slew 0  capacitance 0

Sign-off
--------

Sign-off run 3 (working tree on c2b414a with documents uncommitted) passed
every check but the record. Run 4 (``--record``, working tree on 2635dde,
which adds the goals on the eco's counts) gave SIGNOFF PASS on the same
layout.

=========================== ================= ================= ===============
figure                      release 1.4       release 1.5       bar
=========================== ================= ================= ===============
setup, func slow            +0.243 ns         +0.153 ns         0
hold, func fast             +0.061 ns         +0.061 ns         0
recovery, removal, func     +2.081, +0.310    +2.016, +0.311    0
shift setup, hold, recovery +3.636, +0.089,   +3.636, +0.095,   0
                            +1.535            +1.483
power                       54.795 mW         48.757 mW         49.3 mW
IR drop                     0.109%            0.108%            1.0%
cells added, removed, moved -                 3,779, 31, 128    4,200, 60, 250
cells resized               -                 238               -
nets rerouted               -                 7,931             9,000
utilization, routed         71.61%            72.68%            -
=========================== ================= ================= ===============

The count bounds were set after the first routed eco from the plan: the
patch's 3,000 cells, about 450 buffers for the 2,839 new loads of the 31
selects at the Liberty's fanout limit of 8 and about 300 for the repair of the
data paths that the ANDs lengthen, with about 10% to spare. Released cells
move only where repair resized them (the rest are locked in legalization)
and go only where repair replaced a released buffer on a rewired net.

Power after
-----------

``make power-split-r15`` splits the power of sign-off run 4 the same way:

================= ========= ========= ========
category          1.4 (mW)  1.5 (mW)  change
================= ========= ========= ========
flops and latch   27.749    21.043    -6.706
clock tree cells  9.630     9.665     +0.035
macros            9.301     9.301     0
other cells       8.115     8.748     +0.633
total             54.795    48.757    -6.038
================= ========= ========= ========

The cells that the eco added draw 0.839 mW: the ANDs 0.294 mW, the select
and repair buffers about 0.49 mW, the copied select gates 0.059 mW. The released
combinational cells draw 0.153 mW less. Each group's flops, against the
estimate of its saving:

=================== ========= ========= ========= ======================
group               1.4 (mW)  1.5 (mW)  saved     expected (every write
                                                  / ones only)
=================== ========= ========= ========= ======================
level buffers       3.55      0.71      2.84      2.21 / 2.81
align queues        2.46      0.64      1.82      1.37 / 1.72
raster entries      0.66      0.00      0.66      0.66 / 0.66
ll5 buffer          0.49      0.02      0.47      0.44 / 0.46
l1 buffer           0.33      0.20      0.13      -0.09 / 0.10
strip entries 0     0.69      0.39      0.30      -0.01 / 0.26
strip entries 1     0.50      0.19      0.31      0.20 / 0.32
line-memory data_in 0.79      0.60      0.19      -0.29 / 0.06
total               9.47      2.75      6.72      4.50 / 6.41
=================== ========= ========= ========= ======================

Every group saved at least the ones-only estimate. The flops' saving (6.72
mW, before the ANDs' own 0.29 mW) is above both estimates, because the
estimate charged every forced toggle in full at the flops and credited
nothing for the data toggles that the forced values replace in written
cycles. The groups that were not isolated kept their power (context, beat
and captured registers 2.25 mW).

What failed or went unchecked
-----------------------------

- The eco stage's own routed timing was wrong in run 1 and run 2, as above;
  the stage now leaves routed timing to the repair stage.
- The incremental global route moves released nets that the eco did not
  touch. Only the repair stage's extraction and sign-off catch what that
  costs; no count of such nets was made.
- The seven mutant survivors stand, with the causes above.
- The clock tree keeps its cells, places and sinks (``[frozen] clock_tree``),
  but its extracted insertion delay at the slow corner rose from 2.312 ns to
  2.346 ns and its skew from 0.470 ns to 0.497 ns, from the coupling of the
  eco's new wires beside the clock nets. The arrivals at the port registers
  moved by 0.011 ns at most.
- The power margin is 0.54 mW, against the 0.9 mW by which the clock tree's
  power moved between layouts of release 1.4. The eco keeps the tree, whose
  power moved by 0.035 mW.
