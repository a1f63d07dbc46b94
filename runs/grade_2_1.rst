4Kp30 grade (release 2.1)
=========================

Release 2.1 is release 2.0 closed at 135 MHz with every read of the nine
1024x64 macros taking two cycles, on release 2.0's outline, pins and macro
places. Its RTL is ``eco/release_2_1/rtl.patch`` (commit 62b23b0, with the
abort repair of 2081a18), its testbench patch ``eco/release_2_1/tb.patch``
(the expected ID at 36dbd34, the abort trials at 2081a18 and 00b2a76), and
its flow is the release flow with ``eco/release_2_1/settings.tcl`` read
after the base, grade and 2.0 settings. A layout run from synthesis to
GDS took about ten minutes on four threads beside other runs, and a sign-off
run about 30 minutes.

Trial before the RTL
--------------------

Release 2.0's copy was synthesized at 7.407 ns (30,886 cells) and placed on
2.0's floorplan with every macro read constrained as two-cycle (``make
r21-trial``). The worst path to each of 400 endpoints was sorted by the
units at its ends (``make trial-paths``), with ideal clocks at the slow
corner, 5% OCV and 0.26 ns of uncertainty.

================================ ========================== ========= ======== ===== =======
stage                            class                      endpoints slack ns cells wire um
================================ ========================== ========= ======== ===== =======
global placement, before repair  raster line request to     48        -0.309   23    1,799
                                 strip bank address
global placement, before repair  hsynth column-order        10        -0.030   42    216
                                 lookahead
global placement, before repair  line-memory bank select    5         +0.020   15    2,920
                                 (vlift tag to the channel
                                 muxes and back)
first repair, legalized          strip write data into      16        -1.356   -     -
                                 bank 4's queue
detailed placement, both repairs none below +0.37 ns        0         +0.642   -     -
================================ ========================== ========= ======== ===== =======

The RTL work took the first and third classes. The reader now works out the
next beat's reads from registers, and the late line request only selects
the fixed first-beat reads (11 cells on that path, against 23). The bank
select is registered in each bank's channel. The hsynth lookahead and the
strip write data close in the placement's second repair, as in release 2.0.
On the first 2.1 RTL no endpoint of the 400 worst was below +0.37 ns at
global placement. On the mended RTL (``make r21-trial-paths``) two are, the
raster's line request at +0.270 ns and a line-memory select into vlift at
+0.312 ns, and none after the placement's repairs.

First synthesis
---------------

The first synthesis of the 2.1 copy at 7.407 ns gave 31,909 cells (31,900
without the macros) and 9,952 registers, against 30,837 cells (30,828) and
9,486 registers for release 2.0: 1,072 cells and 466 registers more. Most of
the registers are the line memory's held words (256), vlift's new stage
(110), the wrappers' capture pipelines and the larger raster FIFO. The 2,839
isolating cells of release 1.5 stay. The count is held in CI by ``make
r21-synth-count``. The sky130 reference synthesis gave 9,961 registers, the
nine more being the depth selects ``u_sram.read_upper``.

Verification at RTL freeze
--------------------------

The bench is the locked 2.0 bench with the expected ID changed, and it keeps
its twelve runs and every check. The figures are unchanged: 1,937 cycles a
line at 3840 and 977 at 1920.

=================================== ==========================================
check                               result
=================================== ==========================================
bench time, RTL                     9.39 s for the twelve runs (sign-off run 1)
bench time, synthesized netlist     18.1 s for the twelve runs from one start,
                                    on a loaded machine
coverage                            99.23% of lines, 99.52% of branches
mutants at 36dbd34                  27 of 30 (bar 26), 18 of 20 in control
                                    logic (bar 14)
line latency                        8 cycles on each of 24 lines, limit 8
width sweep                         1,889 frames, every even width from 64 to
                                    3840, 7,606,380 beats exact, no access or
                                    clock edge in the cycle after a read,
                                    10,412,199 cycles in 83 s to 114 s
wrapper faults                      three faulty copies, each firing its
                                    assertion, the clean copy silent (18 s)
sky130 reference bench              12 of 12 runs
=================================== ==========================================

The five mutant survivors are four of release 1.5's (a tail-index bit into
the issue index, the chroma pixel gate's test pin, a head-context term, a
gate enable of a register that reloads its own value), analysed in
``runs/power_eco_1_5.rst``, and one new in the draw: ``test_mode`` stuck at
0 in the APB reset synchronizer. In functional mode test_mode is held low,
and in test mode the tester holds both resets steady, so no bench that
follows the specification can see it at the ports. No test was added.

The width sweep, run on release 2.0's copy, decodes every frame exactly but
fails on 13,055,450 reads of the rule (the first at line start at 3840, beat
0 and beat 1 on strip bank 2, then line joins at 80 and 86 wide), which
shows that the monitor sees T1 and T3 at the macro pins.

RTL freeze was declared after sign-off run 1 below, the first full pass.
The RTL patch stands as at 62b23b0 and the testbench patch as at 36dbd34.
The RTL time of the bench is sign-off run 1's, and the netlist time was
taken after the freeze on the same synthesized netlist.

Layout runs
-----------

Every run has the 2.1 netlist of the first synthesis (31,909 cells). Slacks
are the flow's, ideal clocks before the tree and extracted wires after
routing, at the slow corner with 5% OCV and 0.26 ns of uncertainty (hold at
the fast corner).

=========================== ========== ========= ================ =========== ===============================
run                         outline    placed    tree estimate    routed      what it showed
                                       setup     insertion, skew  setup, hold
=========================== ========== ========= ================ =========== ===============================
1, outline from synthesis   3,118.56 x +0.526    2.382, 0.287     +0.528,     the outline and pins must be
                            2,079.00                              +0.064      2.0's; sign-off run 1
2, 2.0's outline and pins,  kept       +0.499    2.608, 0.338     +0.510,     the tree misses its estimate;
root at the centroid                                              +0.061      routed to see the rest (run 2)
2a, clock gates cloned      kept       +0.499    2.608            -           the builder cloned no gate
2b, sink clusters 100 um    kept       +0.499    2.640, 0.216     -           later, not earlier
at most
2c, builder skew 0.40 ns    kept       +0.499    2.657, 0.454     -           later, and over the skew budget
3, root on the gap's west   kept       +0.499    2.429, 0.292     +0.453,     release layout, sign-off runs
edge                                                              +0.060      3 and 4
=========================== ========== ========= ================ =========== ===============================

Run 1 took its outline from the first synthesis at 52%, as release 2.0's
flow does, and grew the die to 6,483,480 um2 with every pin moved. The 2.1
flow therefore reads release 2.0's outline and pins from
``eco/release_2_1/floorplan_2_0.txt``. With them the west band, sized from
hsynth's share of the named cells, would have moved the line-memory column
42.7 um west, so it keeps 2.0's 777.60 um and all nine macros stand at 2.0's
places.

On run 2 every one of the 9,803 sinks but eleven came later than 2.45 ns.
Walking the latest sink's clock path up to the port showed the cause: the
root stood at the sink centroid over line-memory bank 2, and the builder put
its first buffer in the gap between the columns, 750 um east (0.24 ns), and
its next levels back west in the channels, so the path ran about 3 mm to a
clock gate 0.57 ns above its registers. The latest sinks are registers behind
clock gates (the line memory's held words, capture registers, the strip's
queue entries), and the builder balances the rest of the tree to them.
Cloning gates, smaller sink clusters and a looser skew target for the
builder (2a to 2c) each left the tree as late or later. With the root on the
west edge of the gap (run 3), where the builder's first buffer stood anyway,
the trunk takes 0.095 ns more and the tree below it 0.274 ns less.

Placement, congestion and clock
-------------------------------

The placement of run 3 (``doc/r21_placement.png``) is release 2.0's: hsynth
in the west band, the line memory's logic in its channels and the gap, the
strip and the raster east. The congestion map of its global route (``make
r21-congestion``, ``doc/r21_congestion.png``) has its worst tile at 0.81 of
the track capacity (release 2.0: 0.81), 0.1% of the die above 0.8 and none
above 0.9. 106 nets cross the line-memory column and 39 the strip column.

The clock check on the extracted wires of sign-off run 4 (``make
clock-check-r21``) measured, over 9,812 clk sinks with the nine A_CLK pins:

============== ============= ============= =============
corner         insertion     earliest      skew
============== ============= ============= =============
slow           2.421 ns      2.014 ns      0.408 ns
fast           1.032 ns      0.876 ns      0.156 ns
============== ============= ============= =============

against 2.7 ns and 0.6 ns. The routed insertion is 0.008 ns below the
tree's estimate. The ECO stage found one endpoint under its margins after
routing (48 on run 2) and fixed it, and the router left no DRC.

Read rule
---------

The read check restated for two cycles (``make read-offsets-r21``) takes
each macro's worst read path from the sign-off parasitics and requires it
to be timed over two periods (14.814 ns) into the ``captured`` registers of
its own wrapper. Margins are the path slacks less the 0.05 ns to spare, in
ns.

======================== ======= ======= ======= =====
macro                    A_CLK   capture A_CLK   slack
                                         to D
======================== ======= ======= ======= =====
strip bank 0             2.057   2.018   7.920   6.274
strip bank 1             2.054   2.058   7.728   6.535
strip bank 2             2.075   2.142   7.764   6.575
strip bank 3             2.044   2.108   7.760   6.576
strip bank 4             2.046   2.109   7.731   6.617
line memory bank 0       2.014   1.962   7.868   6.344
line memory bank 1       2.026   2.002   7.936   6.246
line memory bank 2       2.032   2.103   7.974   6.321
line memory bank 3       2.038   2.031   7.950   6.307
======================== ======= ======= ======= =====

``make read-offsets-r21-bad`` takes the exception of line-memory bank 2 out
of a copy of the constraints and is refused with that read timed over one
period and a margin of -1.086 ns. The rule itself is held by the wrapper
assertions in every bench run and by ``make wrapper-faults-r21``.

Sign-off runs
-------------

Sign-off run 1 (working tree on 36dbd34 with the first constraints, layout
run 1, both modes, the first full pass) failed as follows::

    FAIL  slack        35 of 36 items passed
    FAIL  exceptions   2 of 3 items passed
    FAIL  sdc          22 of 23 items passed
    FAIL  frozen       2 of 4 items passed
    FAIL  goals        6 of 7 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL neenah_idwt_4k_135 (not signed off): 25 passed; failed: frozen, slack, sdc, exceptions, goals, record

Sign-off reads the layout from its own database, which keeps the brackets of
the capture registers' names escaped, so the glob patterns of the nine
multicycle paths found no register (STA-0349), the reads were timed over one
period (-1.177 ns, 556 endpoints) and the exceptions matched no path. The
constraints now match the capture registers by a regular expression that
takes the names with or without the escapes, checked in sign-off's timer, in
sta on the netlist and in the layout tool. The outline and 253 pins differed
from release 2.0 and the die was 6,483,480 um2, which layout run 2 mended.
Every other check passed, the bench's figures among them.

Sign-off run 2 (working tree on 5581621, layout run 2, root at the
centroid) passed every check but the record: setup +0.470 ns, hold +0.059 ns
(fast), power 43.959 mW, static drop 0.106%. Its layout missed the tree's
estimate, so it was not recorded.

Sign-off run 3 (``--record``, working tree on f67ac72, layout run 3, DEF
md5 d2733f78) gave SIGNOFF PASS, but the hand-off check then refused its
SDCs, since each exception must have its own written reason and the
eighteen multicycle lines shared one comment. With a reason above each line
(d6e7d7c) the flow rebuilt the layout to the same DEF byte for byte, and
sign-off run 4 (``--record``, working tree on d6e7d7c) on it gave::

    SIGNOFF PASS neenah_idwt_4k_135: 30 passed; not applicable: rebuilt, levels, faults, record

============================================ ============================ =================================
figure                                       limit                        sign-off run 4
============================================ ============================ =================================
setup, func, slow corner                     0 ns at 7.407 ns             +0.475 ns
hold, func, slow and fast                    0 ns                         +0.222 and +0.059 ns
recovery and removal, func, slow             0 ns                         +2.283 and +1.026 ns
shift setup, hold and reset bound            0 ns at 40 ns                +3.811, +0.094 and +1.402 ns
set_max_delay bounds                         at most 7.0 ns               7.0 ns
mean clk arrival and spread at port          0.5 ns                       2.144 ns, 0.127 ns
registers, slow corner
line times at 3840 and 1920                  2,000 and 1,000 cycles       1,937 and 977
lanes times line cycles                      7,987 and 4,000              7,748 and 3,908
die                                          6,412,000 to 6,413,000 um2   6,412,393 um2
outline, ports, pins, pin order              release 2.0's                unchanged
synthesized cells                            60,000                       31,900
static drop, VDD and VSS                     1.0%                         0.134% and 0.101%
workload power at 3840, typical corner       -                            43.679 mW
DRC, LVS, antennas                           none                         none
coverage, lines and branches                 90%                          99.23% and 99.52%
mutants, all and control                     26 of 30, 14 of 20           27 of 30, 18 of 20
============================================ ============================ =================================

The project's own checks of 2.0 passed on the 2.1 layout (``make
checks-r21``): scan shift through 8 chains of 1,244 flops with one lockup
latch, the floorplan check with the 2.1 settings and spare table on the
placed and the routed layout, four-state, line latency 8 of 8 cycles, the
clock on extracted wires, utilization 52.59% at the floorplan against 52%
(53.40% routed), the two-cycle read check with the slack of each macro, the
sky130 reference bench (12 of 12 runs), the register comparison with its
nine depth selects, the width sweep, the wrapper faults and the kept
floorplan file. Every fault target of ``make checks-r21-bad`` was refused.

Worst paths at sign-off
-----------------------

The five worst paths of each mode in sign-off run 4 (``make
r21-signoff-paths``), setup at the slow corner and hold at the fast corner.
The SRAM reads, which set release 2.0's clock, now have more than 6 ns to
spare, and the worst setup paths are vid_tready, which arrives 4.4 ns into
the period, into the raster's FIFO entry clock gates and its request and
stop registers. The worst hold paths are APB write data into the size
registers, held by the ports' minimum delay of 0 ns. In shift mode the
reset port's bound into hsynth's order counters is the worst setup figure,
and short register-to-register paths the worst hold.

================ ========== ========= ====================== ============================= ==================================
run              slack (ns) check     class                  startpoint                    endpoint
================ ========== ========= ====================== ============================= ==================================
func setup slow  0.475      setup     input port to gate     vid_tready                    u_raster.entry[2].u_gate.u_cell
func setup slow  0.517      setup     input port to register vid_tready                    u_raster.read_stop
func setup slow  0.604      setup     input port to gate     vid_tready                    u_raster.entry[0].u_gate.u_cell
func setup slow  0.609      setup     input port to gate     vid_tready                    u_raster.entry[3].u_gate.u_cell
func setup slow  0.617      setup     input port to register vid_tready                    u_raster.line_request
func hold fast   0.059      hold      input port to register apb_pwdata[26]                u_regs.size_height[10]
func hold fast   0.060      hold      input port to register apb_pwdata[16]                u_regs.size_height[0]
func hold fast   0.061      hold      input port to register apb_pwdata[17]                u_regs.size_height[1]
func hold fast   0.063      hold      input port to register apb_pwdata[23]                u_regs.size_height[7]
func hold fast   0.063      hold      input port to register apb_pwdata[21]                u_regs.size_height[5]
shift setup slow 1.402      max_delay reset port bound       rst_n                         u_hsynth.u_order.count[13]
shift setup slow 1.402      max_delay reset port bound       rst_n                         u_hsynth.u_order.count[15]
shift setup slow 1.402      max_delay reset port bound       rst_n                         u_hsynth.u_order.count[4]
shift setup slow 1.402      max_delay reset port bound       rst_n                         u_hsynth.u_order.count[2]
shift setup slow 1.402      max_delay reset port bound       rst_n                         u_hsynth.u_order.count[5]
shift hold fast  0.094      hold      register to register   u_strip.u_write.acc_a_low[6]  u_strip.u_write.acc_b_low[17]
shift hold fast  0.095      hold      register to register   u_vlift.tag_e[34]             u_vlift.tag_f[34]
shift hold fast  0.099      hold      register to register   u_hsynth.u_lanes.low_count[6] u_hsynth.u_align.written_low[1]
shift hold fast  0.100      hold      register to register   u_strip.u_read.beat[9]        u_vlift.u_linemem.bank[3].held[57]
shift hold fast  0.100      hold      register to register   u_vlift.tag_c[36]             u_vlift.tag_d[36]
================ ========== ========= ====================== ============================= ==================================

What failed
-----------

The first sign-off run found no capture register in the constraints, as
told above, and the first layout took its outline from the synthesis. The
tree's estimate missed its budget with the root at the sink centroid (2.608
ns), and three changes to the builder's options did not bring it down,
before the root moved to the gap. The first 1920 power run of 2.1 took its
window from a run at 115 MHz, so its end fell after the 135 MHz run's end
and sign-off refused it; the window run now takes each release's clock.

Abort at the first beat of a precinct
-------------------------------------

An order error on the first beat of precinct p could lose lines 0 to 2p-2 of
the aborted frame, all of whose coefficients had been taken. hsynth cleared
its gearbox and lanes in the cycle the wrong beat reached the head of its
input buffer, while the lanes could still hold the last op of precinct p-1,
its tail op, or (at three lanes) the gearbox's held beat. The marker then
followed an incomplete precinct, vlift abandoned the pass and the strip
discarded its lines. The RTL of releases 1.0 to 2.0 has the same clear.

The mend (2081a18) keeps the clear back while work of a precinct whose beats
were all taken is left. The order generator marks the last beat of each
component; hsynth sets ``precinct_ended`` when the last Cr beat of a
precinct is taken and clears it when the lanes issue the next precinct's
first beat. An abort while tail ops are pending, or while a held op or
gearbox beat stands ahead of that first beat, waits for them to issue and
only then clears the lanes, and the marker waits with it. Otherwise the
clear comes at once, so the work of the aborted precinct is still discarded
and no abort waits on beats that will never come.

The errors run gained three groups of trials (2081a18, 00b2a76), each
expecting exactly lines 0 to 2p-2 of the aborted frame bit-exact, frame
start, order error and no frame done, then the next frame whole:

=============================================== ======== =============== =============== ===============
trials                                          count    unmended RTL    mended RTL      mended, three
                                                                                         lanes
=============================================== ======== =============== =============== ===============
wrong tag or start-of-frame beat where the      30       14 checks fail  pass            pass
first beat of precinct 1 or 2 is due, five gap
patterns (128x4, 130x6)
wrong tag on the second beat, the first taken   12       pass            pass            -
right behind precinct p-1, four gap patterns
wrong tag over every beat of precinct 1 of      112      pass            pass            -
66x4 and every fourth beat of precinct 2 of
130x6, with the last beats of each component,
port slowed in three trials of five
=============================================== ======== =============== =============== ===============

The first group fails the unmended RTL on the patterns with no idle cycle
before the wrong beat ("no line of the aborted frame left the port, line 0
expected"; at three lanes 19 checks fail). The second group passes there
too, because the first beat of p waits behind the tail ops and the work of
p-1 has issued by the time the wrong beat is checked. The third was added
after sign-off run 5 left a mutant alive in the new logic (the term that
reports the first beat of a precinct issuing, tied low): with it every abort
after precinct 0 waits for all pending tail ops, and four sweep positions
(the last beats of Cb and Cr) hang, which the sweep reports after 2,000 idle
cycles. The errors run now takes 102,275 cycles.

The new layout
--------------

With the mended RTL (32,026 cells, 9,958 registers) the placement moved
slightly, and the tree's estimate came to 2.533 ns against the 2.45 ns gate.
Walking the latest sinks up to the port showed gated branches: the line
memory's capture registers and held words, strip queue entries and hsynth's
level buffers, each with 64 to 128 registers spread over up to 500 um and
three buffer levels (0.56 to 0.64 ns) below the gate, because a leaf met the
builder's 84 ps slew aim with eight registers. The placement is the same in
each run below; only the tree, the repairs and what follows differ.

=========================== ================ ================ ============================
tree and repairs            estimate         routed setup     what it showed
                            insertion, skew  (flow)
=========================== ================ ================ ============================
leaves of 8 at 84 ps        2.533, 0.308     -                three levels below the gates
leaves of 16 at 84 ps       2.509, 0.288     -                leaves still slew-bound at 8
leaves of 16 at 120 ps      2.457, 0.266     -                depth 9 to 11, 0.007 ns over
leaves of 16 at 150 ps,     2.330, 0.347     +0.054 ns        vid_tready into the raster
repairs at 0.05 ns                                            entry gates left at the margin
leaves of 16 at 150 ps,     2.330, 0.347     +0.563 ns        release layout (7f13f3c)
repairs at 0.3 ns
=========================== ================ ================ ============================

At 0.05 ns the worst paths were vid_tready, 4.4 ns into the period, into the
raster FIFO's entry gates, which the tree clocks about 0.85 ns ahead of the
mean arrival, behind a NOR3 of the smallest size on a long wire (0.515 ns)
that the repairs left at their margin. The signed layout of the first 2.1
netlist had the same gates 0.83 ns ahead of the mean but 0.375 ns less on
that data path. With repairs aimed at 0.3 ns the routed layout has 43,633
cells and 0 DRC, and the congestion map of its global route has its worst
tile at 0.82 of the track capacity.

The floorplan check then refused one cell, a slew buffer on a scan-in wire
in the first row of the strip column's south channel (2,575.20, 45.36 um).
The floorplan stacks that channel in whole rows (83.16 um) and blocks the
rows from the core edge to 45.36 um, while the check took the column's end
at the lowest bank less 80 um (48.52 um). The check now snaps the channel
as the floorplan does (2bbe2bd), and ``make place-check-r21-bad`` also
moves a cell into the row under the channel, which is refused.

Sign-off run 5 (working tree on 7f13f3c, the bench without the second and
third groups of trials) passed every check but two: frozen, because that
build folder had no 2.0 layout to compare against, and record, on the
changed figures. Its mutants left the survivor described above. Sign-off run
6 (``--record``, working tree on 00b2a76 with the figures of
``runs/signoff.csv`` of this commit) gave::

    SIGNOFF PASS neenah_idwt_4k_135: 30 passed; not applicable: rebuilt, levels, faults, record

============================================ ============================ ================== ==================
figure                                       limit                        run 4 (first       run 6 (mended
                                                                          netlist)           RTL)
============================================ ============================ ================== ==================
setup, func, slow corner                     0 ns at 7.407 ns             +0.475 ns          +0.530 ns
hold, func, slow and fast                    0 ns                         +0.222, +0.059 ns  +0.201, +0.048 ns
recovery and removal, func, slow             0 ns                         +2.283, +1.026 ns  +2.536, +0.849 ns
shift setup, hold and reset bound            0 ns at 40 ns                +3.811, +0.094,    +4.308, +0.048,
                                                                          +1.402 ns          +2.066 ns
mean clk arrival and spread at port          0.5 ns                       2.144, 0.127 ns    2.041, 0.079 ns
registers, slow corner
clock insertion and skew, slow, SRAM pins in 2.7 and 0.6 ns               2.421, 0.408 ns    2.246, 0.456 ns
clock insertion and skew, fast               2.7 and 0.6 ns               1.032, 0.156 ns    1.006, 0.225 ns
least two-cycle read slack                   0 ns beyond 0.05 ns          6.246 ns           6.153 ns
synthesized cells                            60,000                       31,900             32,017
static drop, VDD and VSS                     1.0%                         0.134%, 0.101%     0.096%, 0.074%
workload power at 3840, typical corner       -                            43.679 mW          43.032 mW
coverage, lines and branches                 90%                          99.23%, 99.52%     99.24%, 99.53%
mutants, all and control                     26 of 30, 14 of 20           27, 18             27, 18
bench time, RTL and netlist                  40 s                         9.4 s, 18.1 s      7.6 s, 15.4 s
============================================ ============================ ================== ==================

The five survivors of run 6 are those of run 4, analysed above. The clock
figures with the SRAM pins are those of ``make clock-check-r21`` and the read
slack that of ``make read-offsets-r21``, both on the parasitics of the run.
The bench times are the simulator's wall times summed over the twelve runs
(the netlist's from one start).
