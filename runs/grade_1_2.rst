Release 1.2, the 135 MHz grade
==============================

The grade is release 1.1's function laid out anew at a clk period of
7.407 ns, in ``build/g135``, from the patched copy of the sources that release
1.1 builds (``build/eco/src``). It keeps release 1.1's outline, pins and pin
order, read from ``grade/floorplan_1_1.txt``, and release 1.0's macro
placement, which the floorplan stage derives from the outline. Its constraints
are ``constraints/func_135.sdc`` and ``constraints/shift_135.sdc`` and its
settings ``grade/settings.tcl``. Five layout runs decided something, and a
sixth, after the release, tried the plan's placement of the align stage and
was not adopted. Each ran in under three minutes on four threads, from synthesis to GDS, and each
sign-off run took about 19 minutes.

First placement at 135 MHz
--------------------------

Synthesis at the new period gave 26,679 cells with 9,365 registers (release
1.1: 26,711 and 9,365). The placed netlist, with estimated wires and ideal
clocks, had one endpoint below zero::

    Startpoint: u_hsynth.u_align.column[2]$_DFF_PP0_
    Endpoint: u_hsynth.u_lanes.gen_lane[3].u_lane.low_q[5]$_DFF_P_
       0.945    6.094 v _32801_/Y (sg13g2_nand4_1)       slew 1.046, 0.057 pF
                -0.041   slack (VIOLATED)

A nand4_1 drives a long wire to lane 3. The next endpoints came from the
same align register into the other lanes, at +0.006 ns to +0.045 ns, and the
SRAM reads came next. The placement repair stops at zero slack, and the
repair after the tree, which works to a margin of 0.05 ns, took the whole
design to +0.107 ns with the tree built, so no change was made for it. The
classes that the clock plan watches, from ``flow/path_slack.tcl``
(``make grade-paths``), at the slow corner:

==================================== ============ ============
path class                           placed       routed
==================================== ============ ============
worst of all                         -0.041       +0.113
SRAM reads, worst macro              +0.040       +0.113
hsynth align to line-memory address  +0.884       +1.297
hsynth column-order lookahead        +0.565       +0.960
strip write queue clock-gate enables +2.096       +0.911
==================================== ============ ============

The placed figures have ideal clocks, so the read paths there carry none of
the macro clock lead. The routed figures are from run 1 on the flow's own
extraction.

Run 1: release settings
-----------------------

Run 1 used release 1.1's clock settings (each A_CLK asked to lead its channel
registers by 0.25 ns, a trim buffer where the lead exceeds 0.3 ns). Every
A_DOUT net went straight to its capture flop (576 of 576), so no read path
carried a buffer. The flow's routed slack was +0.113 ns at strip bank 2, and
sign-off passed every check but the record of a first run::

    PASS  slack        36 of 36 items passed
    figures: ... power_mw=55.282 period_ns=7.407 setup_slack_ns=0.10136 hold_slack_ns=0.052346

The read offset table (``make read-offsets``) on sign-off's parasitics gave
margins of 0.051 ns to 0.192 ns against the read rule, the least at
line-memory bank 0, with common clock branches of 0.941 ns to 1.701 ns. The
rule was met, but with 51 ps at the worst macro and leads of 0.196 ns to
0.279 ns from a tree that builds the lead only roughly.

The spare gates of run 1 were placed on an 8 x 4 grid over the core, and a
grid point on a macro moved to the nearer side of it. Two columns of the grid
fall on the macro columns, so groups landed in pairs beside each other
(g10 and g11 at x = 361 um and 364 um) and four groups sat in the SRAM pin
channels. The groups were not spread over the rows as planned.

Run 2: lead 0.35 ns
-------------------

The read rule in tree terms (see the specification, Read budget at 135 MHz)
asks for a lead of at least 0.14 ns at the worst capture flop, and the
capture flops spread about 0.05 ns about their channel's mean. Paths into
the macros had 4.2 ns or more of setup slack in run 1, so an earlier A_CLK
costs nothing there. Run 2 asked for 0.35 ns, trimmed above 0.45 ns, and kept
a trim buffer only where the macro's read margin stays at 0.1 ns or more
(``read_margin`` in ``flow/macro_clocks.tcl``).

The read margins rose to 0.163 ns and more and the routed slack to
+0.213 ns, but the skew over all clk sinks, the A_CLK pins included, reached
0.581 ns at the slow corner against 0.6 ns. Run 2 was dropped.

Run 3: lead 0.30 ns
-------------------

With 0.30 ns asked and 0.36 ns as the trim threshold, skew fell to 0.439 ns
and the least read margin on the flow's extraction was 0.088 ns. The align to
address class dropped to +0.446 ns routed, which shows the spread by layout
that the plan expected (+0.884 ns placed in every run, +0.446 ns to +1.297 ns
routed).

Run 4: spares over the rows
---------------------------

``flow/spares.tcl`` now takes candidate points on a 30 um grid over the rows
outside the two macro columns and their pin channels, moves 32 centres to the
mean of their nearest candidates for 40 rounds, and snaps each to its nearest
candidate. The groups are spread over the west band, the gap between the
columns, the east band and the rows above and below the columns, and none
sits in a pin channel. The clock settings were those of run 3.

Sign-off run 2 (``--record``) passed every check with +0.166 ns of setup
and +0.059 ns of hold slack. The read offset table on its parasitics showed
where the margin went. Linemem banks 0 and 1 left the tree at the trunk
(common latency 0.688 ns, credit 0.066 ns), against the plan's common branch
down to about 0.9 ns, and strip banks 3 and 4 took their offset almost
entirely from the credit. The tree builder gives a macro its lead by hanging
it higher in the tree, which is the same split that the rule charges for:
each nanosecond of unshared clock path costs 0.1 ns of margin through the
two derates.

Run 5: macro clocks tapped from the capture branch
--------------------------------------------------

After the tree, ``tap_macro_clocks`` in ``flow/macro_clocks.tcl`` moves each
A_CLK to the deepest clock net that is shared by all the macro's capture
registers and not behind their capture clock gate, removes the branch that
the macro leaves, and adds sg13g2_buf_1 cells one at a time while each brings
A_CLK nearer its channel registers' mean arrival less 0.3 ns. A net that
already drives eight loads is passed over for its parent. The trim of
release 1.0 still runs afterwards and found nothing to trim::

    macro clock: u_vlift.u_linemem.bank[0].u_sram.u_macro tap clknet_leaf_38_clock_trunk_net_2 at 1.653 ns,
                 4 buffers, A_CLK 2.028 ns for 2.070 ns, read margin 0.251 ns
    macro clocks: 0 trim buffers

Every macro took 4 or 5 buffers (33 in all), so the common branch now ends
at 1.57 ns to 1.65 ns. The placement was that of run 4. Read offsets on
sign-off's parasitics, before (run 4, sign-off run 2) and after (run 5,
sign-off run 3), in ns:

============================ ======== ======== ======== ======== ======== ========
macro                        common   common   credit   credit   margin   margin
                             before   after    before   after    before   after
============================ ======== ======== ======== ======== ======== ========
strip bank 0                 0.939    1.639    0.089    0.156    0.208    0.263
strip bank 1                 0.939    1.639    0.089    0.156    0.149    0.209
strip bank 2                 0.939    1.632    0.089    0.155    0.152    0.209
strip bank 3                 1.295    1.632    0.123    0.155    0.129    0.259
strip bank 4                 1.295    1.632    0.123    0.155    0.115    0.263
line memory bank 0           0.688    1.649    0.066    0.157    0.157    0.205
line memory bank 1           0.688    1.649    0.066    0.157    0.122    0.220
line memory bank 2           1.153    1.571    0.110    0.150    0.161    0.198
line memory bank 3           0.937    1.571    0.089    0.150    0.129    0.177
============================ ======== ======== ======== ======== ======== ========

No read path has a buffer on A_DOUT in either run, so the needed offset is
0.005 ns to 0.011 ns for every macro. Sign-off run 3 (``--record``) gave
SIGNOFF PASS with +0.228 ns of setup slack, at line memory bank 3's read,
and +0.059 ns of hold slack (func, fast).

Runs compared
-------------

============================================ ========= ========= ========= ========= =========
figure, slow corner unless named             run 1     run 2     run 3     run 4     run 5
============================================ ========= ========= ========= ========= =========
A_CLK lead asked / trimmed above, ns         0.25/0.30 0.35/0.45 0.30/0.36 0.30/0.36 0.30/0.36
A_CLK tapped from the capture branch         no        no        no        no        yes
setup WNS after the tree, estimated, ns      +0.107    +0.224    +0.154    +0.201    +0.223
setup WNS routed, flow extraction, ns        +0.113    +0.213    +0.138    +0.139    +0.227
least read margin, flow extraction, ns       +0.063    +0.163    +0.088    +0.108    +0.177
hold WNS fast routed, ns                     +0.055    +0.044    +0.055    +0.055    +0.055
clk insertion routed, ns                     2.471     2.476     2.487     2.390     2.360
clk skew routed, A_CLK pins in, ns           0.373     0.581     0.439     0.472     0.396
hold cells at the tree                       1,026     925       933       903       1,003
overflow after global route                  0         0         0         0         0
router violations                            0         0         0         0         0
sign-off setup WNS, ns                       +0.101    -         -         +0.166    +0.228
sign-off hold WNS, ns                        +0.052    -         -         +0.059    +0.059
least read margin, sign-off parasitics, ns   +0.051    -         -         +0.115    +0.177
============================================ ========= ========= ========= ========= =========

The ECO stage of run 5 found two slew misses (a rebuffer input and a logic
output, 11 ps and 14 ps over) and no timing miss under its margins, and
repaired them (168 cells changed, 325 nets rerouted). Run 5 is the layout of
release 1.2. Its own checks (``make checks-135``) measured clock insertion of
2.387 ns slow and 1.075 ns fast and skew of 0.409 ns and 0.220 ns on
sign-off's parasitics.

The watched classes over the five runs, routed on the flow's extraction, in
ns (placed, every run: +0.884, +0.565 and +2.096):

===================================== ======= ======= ======= ======= =======
path class                            run 1   run 2   run 3   run 4   run 5
===================================== ======= ======= ======= ======= =======
hsynth align to line-memory address   +1.297  +0.872  +0.446  +0.916  +0.754
hsynth column-order lookahead         +0.960  +1.020  +0.824  +0.792  +0.878
strip write queue clock-gate enables  +0.911  +0.962  +0.510  +0.961  +0.788
===================================== ======= ======= ======= ======= =======

The align path spreads by 0.85 ns from one layout to the next, as the plan
expected, but stayed well above zero in every run, so none of these classes
needed a change to the layout.

What was not tried: moving a macro. No report gave a reason, since every
read, write and address path of every macro met the rule with the release
1.0 placement.

Run 6: align stage held at the channel (not adopted)
----------------------------------------------------

The plan keeps the align stage at the line-memory channel. The align stage
is 1,427 cells in the released layout, 1,280 of its 1,414 flops in the two
sample queues that feed the four lanes, and the placer puts it below line
memory bank 0, beside the lanes, which stand west of the line-memory column.
The channel between banks 2 and 3 is 81 um tall and holds the address and
capture registers of those banks, so the stage cannot stand in it. Run 6
held every cell of the stage (2,707 before placement, with synthesis
buffers) in an inclusive placement region at the channel's west mouth, x 60
to 412 um and y 860 to 1,330 um, and changed nothing else. It was a scratch
run from run 5's database after the power grid, in a build folder of its
own; the region came from this script, run on ``4_pdn.odb`` before ``make
grade-place grade-paths`` with that folder as ``GRADE_BUILD``::

    read_db $::env(EXP_IN)
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block align_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int(60*$dbu)}] [expr {int(860*$dbu)}] [expr {int(412*$dbu)}] [expr {int(1330*$dbu)}]
    set group [odb::dbGroup_create $region align_group]
    foreach inst [$block getInsts] {
      if {[string match {u_hsynth.u_align.*} [$inst getName]]} { $group addInst $inst }
    }
    write_db $::env(EXP_OUT)

================================= =========== ===========
slow corner, ns                   run 5       run 6
================================= =========== ===========
worst placed, ideal clocks        -0.041      -0.736
align to address, placed          +0.884      +1.394
align to address, routed          +0.754      +0.137
column-order lookahead, routed    +0.878      +0.785
worst routed, flow extraction     +0.227      -0.209
setup TNS routed                  0           -1.010
hold WNS fast routed              +0.055      +0.011
cells at the final stage          38,374      39,647
================================= =========== ===========

The worst placed path ran inside the stage (pair[2] to hv_high[27]), and the
worst routed one from align's column[2] to lane 2. The align-to-address path
gained at placement but lost 0.6 ns routed: with the stage held west of the
column, the placer moved the address registers of all four banks from the
2/3 channel (x 779 to 1,012 um, y 1,081 to 1,353 um in run 5) to the
column's east end (x 1,207 to 1,245 um, y 556 to 945 um), so the path crossed
the 785 um macro column. In run 5 the placer itself keeps the stage's
control registers by the channel (hv_valid and hv_comp at x 1,020 to 1,057
um, y 1,406 to 1,418 um, north of bank 3, and column[] at y 1,414 to 1,448
um), while the 1,280 sample-queue flops stay by the lanes. The released
layout (run 5) therefore leaves the stage to the placer, with the path at
+0.754 ns routed.
