Release 1.4, the compact outline
================================

Release 1.4 is release 1.3's synthesis (``build/r13/1_synth.v``, which the
compact flow's own synthesis must equal byte for byte) laid out anew in
``build/compact`` on an outline that the floorplan script computes at 70%
utilization. The settings are ``compact/settings.tcl``, read after the base
and grade settings, and the constraints are the grade's. Run 1, with the
line-memory column centred in the core height as in the grade, met every
limit but drew 55.74 mW against the goal of 55.2 mW. Ten scratch runs looked
for that power in the cells and the clock tree and did not find it. Run 2
put the line-memory column on the south edge of the core, which removed the
wire that the power came from, and after an ECO stage that put back a port
buffer it is the layout of release 1.4. Each layout
run took 2.5 to 4 minutes on four threads from synthesis to GDS, and a whole
sign-off run about 22 minutes.

Outline
-------

The floorplan script gave a die of 2,199.84 x 1,466.64 um (3,226,373 um2,
inside the limits' band of 3,213,000 to 3,245,000 um2) and 70.07% at the
floorplan, from 696,189 um2 of cells, 135,935 um2 of scan growth and
1,350,922 um2 of macros (``build/compact/2_floorplan.floorplan``). The
derivation, the regions and the channels are in the specification, section
"Compact outline (release 1.4)".

First placement (run 1)
-----------------------

The first placement was judged before routing on its picture
(``doc/compact_placement.png``), the congestion map of a global route of the
placed database (``make compact-congestion``, ``doc/compact_congestion.png``)
and the worst paths (``make compact-place-paths``).

The router's global route of the placement left 18 gcell edges over the
adjusted capacity, all with free tracks. On 50 um tiles no tile reaches its
capacity. The worst tile is at 0.86 of its vertical tracks west of the
line-memory column, where the hsynth lanes stand::

    tiles over 1.0: horizontal 0.0 %, vertical 0.0 %; worst tile 0.86 at (150, 550) um

The macro columns are crossed by 85 connections at the line memory, 69 of
them from the lanes to the align stage through the rows south of the column,
and 78 at the strip buffer, 27 of them on Metal5 over the macros, against
299 free Metal5 tracks a macro after the straps and the router's adjustment
(``build/compact/congestion/column_crossings.txt``).

With ideal clocks the placement repair started from -0.790 ns at the lanes
(211 endpoints, against -0.534 ns and 41 endpoints in release 1.2) and ended
at +0.024 ns, the worst class being the SRAM reads, as in the grade::

    read u_vlift.u_linemem.bank[3]          0.024  .../A_DOUT[61]  .../captured[61]$_DFF_P_/D
    hsynth align to line-memory address     1.241
    hsynth column-order lookahead           0.084
    strip write queue clock-gate enables    1.135

Nothing in these reports asked for a change before routing.

Run 1
-----

After the tree the flow's repair started from -1.781 ns at a strip write
clock-gate enable (-0.982 ns in release 1.2) and reached +0.206 ns. The
routed layout had two setup misses on the flow's extraction at the strip
write queue's clock-gate enables (-0.145 ns), which the ECO stage repaired
with 3 buffers and 4 resized cells (34 cells changed, 70 nets rerouted),
leaving +0.107 ns. The router left no DRC marker and no antenna violation.

Sign-off run 1 (``signoff run signoff/neenah_idwt_135_compact.toml
--record``, working tree on commit 3bf933c, with the power goal in a pending
row) passed every check but that goal::

    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 55.738 (at most 55.2)
    SIGNOFF OPEN neenah_idwt_135_compact (not signed off): 29 passed; open: goals

======================================== ====================== ======================
figure                                   release 1.3            1.4, run 1
======================================== ====================== ======================
die area, um2                            4,320,986              3,226,373
utilization at the floorplan             52.06%                 70.07%
utilization of the routed layout         53.31%                 71.87%
setup WNS, func, slow, ns                +0.228                 +0.223
hold WNS, func, ns                       +0.059                 +0.063
shift setup, hold, recovery, ns          +4.128, +0.064, +2.125 +4.423, +0.063, +1.627
func recovery, removal, ns               +2.363, +0.340         +1.981, +0.336
clk insertion, skew, slow, extracted, ns 2.387, 0.409           2.428, 0.522
least SRAM read margin, ns               +0.177                 +0.173
routed wire length, m                    3.323                  3.741
wire capacitance, slow, pF               530                    604
power, mW                                55.188                 55.738
switching, internal power, mW            13.22, 41.96           13.92, 41.80
static IR drop                           0.104%                 0.203%
======================================== ====================== ======================

The clock figures are those of the project's clock check on sign-off's
parasitics (``make clock-check-compact``, with the SRAM clock pins). Every
own check of the grade passed on the compact layout (``make
checks-compact``), and each refused its fault (``make checks-compact-bad``).

Power of run 1
--------------

The compact layout draws 0.55 mW more than release 1.3, 1.0% over the
55.2 mW goal. Switching power rose by 0.71 mW and internal power fell by
0.16 mW. The cause is wire: the routed layout has 12.6% more wire and 14%
more wire capacitance than release 1.3's, although the die is 25% smaller.
At 52% utilization each unit of release 1.3 packs at the placer's density of
0.62 and leaves rows empty. At 70% the rows outside the macros are 52% full
and each unit is spread over nearly all of them, so the hsynth lanes wrap
round the line-memory column and the align stage runs along the south edge
(the specification gives the shares by region). Global placement gave a
wire length (HPWL) of 2.625 m against 2.298 m for release 1.2. Repair then
added more buffers: 3,510 rebuffer cells against 3,184, switching 2.22 mW
against 1.89 mW.

Ten scratch runs, each in a build folder of its own from the release
settings with one change (a settings file that sources
``compact/settings.tcl`` and sets the line given, for the leaf buffers an
option of the tree builder, and for power recovery a scratch copy of the
tree stage that gives the setup slack above the margin shown to power after
the setup repair), tried the parts of that cause. Each was
judged on sign-off's slack, power and clocks checks.

============================================== ======= ======== ============== ======== ======= ================
change, and the cause it answers               wire, m power mW clock power mW setup ns hold ns latency, skew ns
============================================== ======= ======== ============== ======== ======= ================
run 1, release settings                        3.741   55.74    10.26          +0.223   +0.063  2.146, 0.328
place_density 0.70, spread units               3.554   56.31    10.91          +0.238   +0.060  -
place_density 0.76, spread units               3.503   56.45    10.94          +0.176   +0.071  -
west_band_share 0.46, middle 0.29, hsynth room 3.632   56.51    10.51          +0.230   +0.036  2.119, 0.326
clock_buffers buf_4 and buf_8, clock tree      3.707   55.40    10.01          +0.041   -0.004  2.393, 0.348
clock_root_buffer buf_8, gated tree roots      3.740   56.13    10.33          +0.185   +0.011  2.057, 0.257
clock_root_buffer buf_4, gated tree roots      3.738   55.70    10.06          +0.212   +0.070  2.202, 0.243
leaf buffers buf_4 and buf_8                   3.734   55.89    10.22          +0.205   +0.059  2.130, 0.322
leaf buffer buf_4                              3.743   56.34    10.52          +0.218   +0.064  2.094, 0.302
power recovery above 0.30 ns, cell sizes       3.751   55.77    10.26          +0.195   +0.061  2.140, 0.317
power recovery above 0.15 ns, cell sizes       3.722   55.86    10.25          +0.224   +0.065  2.141, 0.330
============================================== ======= ======== ============== ======== ======= ================

A denser placement took 5% to 6% of the wire back, but its clock tree drew
0.65 mW more, and the data nets gave back only about 0.15 mW. More room for
hsynth on the west did not shorten the wire. The tree without buf_16 came
closest (55.40 mW), but at +0.041 ns setup, a hold miss of 4 ps and 2.39 ns
of latency, so it is no layout to release. The clock power moved by about
0.9 mW between runs whose changes did not touch the tree, more than any
change gained. Power recovery after the tree resized 619 and 712 cells, most
of them down, and gained nothing measurable, because the power is in the
wires and not in the cells' sizes. None of these runs met the goal.

Run 2: line memory on the south edge
------------------------------------

The wire that the power comes from runs round the line-memory column.
Centred in the core height, the column leaves about 245 um of rows south and
north of it, and hsynth fills the west band and both, so the lanes reach the
align stage through the rows south of the column (69 of its 85 crossing
connections in run 1) and the align stage runs east along the south edge.
The floorplan script now takes a setting, ``linemem_south_share``, the share
of the height left beside the column that lies south of it (outlines without
the setting keep the column centred, as releases 1.0 to 1.3 do), and the
compact settings set it to 0, so that the column stands on the south edge
and hsynth has one region, the west band and the 489 um of rows north of the
column. The strip column stays centred.

The first placement of run 2 had 6% less wire (HPWL 2.469 m against
2.625 m) and started its repair from -0.353 ns (48 endpoints) against
-0.790 ns (211). The global route of the placement left 6 gcell edges over
the adjusted capacity, all with free tracks, and no tile over capacity::

    tiles over 1.0: horizontal 0.0 %, vertical 0.0 %; worst tile 0.83 at (1050, 650) um

The line-memory column is now crossed by 48 connections, none through rows
south of it, and the strip column by 51. The routed layout met every timing
target on the flow's extraction (+0.230 ns setup, +0.037 ns hold). Run 2 was
first built as a scratch run with the setting in a scratch file, then in
``build/compact`` from the committed settings, and both DEFs are byte for
byte the same.

Sign-off run 2 (``--record``, working tree on commit acd9461) drew
54.736 mW and passed the goals, but failed one electrical item::

    FAIL  electrical   18 of 19 items passed, 190 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The placement step puts a buffer on every input port and then repairs setup,
and the repair took out presetn's buffer, so the port drove the APB reset
synchronizer and a multiplexer directly. Run 1 had kept it. The ECO stage now
counts input ports that meet logic with no buffer or delay cell as
violations, puts a buffer after each, and reports none left after the
repair (commit 20040df). That first form wanted a single buffer at each
port, and a clean checkout showed it reworking release 1.0, whose presetn
drives two buffers, which sign-off accepts. The rule now takes a port as
buffered when every load is a buffer or delay cell, as sign-off does
(commit 1ad7e1e). With it releases 1.0 and 1.2 pass through the stage
unchanged (their DEFs rebuilt byte for byte) and the compact layout is the
same as with the first form. On run 2's routed layout it
found presetn alone, and its repair changed 140 cells and rerouted 261 nets,
since the stage's hold repair also padded the fast-corner paths under its
margin::

    input ports without a buffer: 1 presetn
    cells changed: 140, nets rerouted: 261
    func_fast    setup 0 (worst 1.825 ns)  hold 0 (worst 0.065 ns)  slew 0  capacitance 0
    input ports without a buffer: 0
    violations before 1, after 0

============================================== ============ ============
figure                                         run 1        run 2
============================================== ============ ============
HPWL after global placement, m                 2.625        2.469
placed WNS before repair, ideal clocks, ns     -0.790       -0.353
WNS after the tree before repair, ns           -1.781       -0.775
routed wire length, m                          3.741        3.521
cells of the routed layout                     38,647       38,259
power, mW                                      55.738       54.795
clock power, sign-off, mW                      10.26        9.63
setup WNS, sign-off, ns                        +0.223       +0.243
hold WNS, sign-off, ns                         +0.063       +0.061
============================================== ============ ============

The run 2 column is sign-off run 3 (``--record``, working tree on commit
20040df), on run 2's layout after the ECO stage's port buffer, which gave
SIGNOFF PASS (30 passed) and is the layout of release 1.4::

    PASS  electrical   19 of 19 items passed, 159 s
    SIGNOFF PASS neenah_idwt_135_compact: 30 passed; not applicable: rebuilt, levels, faults, record

Against run 1, switching power fell from 13.92 to 13.17 mW with the wire.

Not tried: a larger outline (the limits hold the die to 3,245,000 um2, 0.6%
over this one), regions for the units (release 1.2's run 6 held the align
stage in a region and lost 0.6 ns), and changes to the RTL, which release 1.4
keeps.
