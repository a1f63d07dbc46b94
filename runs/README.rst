Layout runs
===========

Each row is a run of the layout flow from synthesis. Slacks are in ns, the
worst over modes and corners that the run timed. The flow's own figures come
from its report files, with ideal clocks before the clock tree and with
extracted wires after routing, and sign-off's from its report. Overflow counts
gcell edges over their real capacity after global routing, and the DRC count
is the router's and the kit's deck's markers. Cell area leaves out macros and
fillers. ``runs/signoff.csv`` holds the figures of the last recorded sign-off
run.

========================== ============ ======== ======== ========= ======== ===== ========== ==========================
run                        stage        WNS      TNS      hold WNS  overflow DRC   cell area  record
                                                                                   (um2)
========================== ============ ======== ======== ========= ======== ===== ========== ==========================
first synthesis, LANES 4   synthesis    -        -        -         -        -     -          ``synthesis.rst``
first synthesis, LANES 3   synthesis    -        -        -         -        -     -          ``synthesis.rst``
placement as received      placement    +1.068   0        -0.687    -        -     809,282
first tree, gated nets     clock tree   -        -        -         -        -     -          ``clock_tree.rst``
first route                final        +1.079   0        -0.097    0        0     867,581    ``route_hold.rst``
repair at global route     final        +1.226   0        +0.016    0        0     873,735    ``route_hold.rst``
sign-off 1                 sign-off     +1.025   0        -0.885    0        0     867,731    ``signoff.rst``
sign-off 2                 sign-off     +0.595   0        +0.031    0        0     875,669    ``signoff.rst``
sign-off 3, trim at route  sign-off     +0.583   0        +0.034    0        0     875,664    ``signoff.rst``
sign-off 4                 sign-off     +0.583   0        +0.034    0        0     875,664    ``signoff.rst``
sign-off 5, clean checkout sign-off     +0.583   0        +0.034    0        0     875,664    ``signoff.rst``
scan stitch by clock gate  final        +0.908   0        +0.035    0        0     875,183    ``scan_hold.rst``
SRAM views, hold at 0.03   final        +0.909   0        -0.034    0        0     881,457    ``sram_views.rst``
SRAM views, hold at 0      final        +0.941   0        -0.021    0        0     881,915    ``sram_views.rst``
sign-off 6, working tree   sign-off     +0.697   0        +0.047    0        0     873,793    ``signoff.rst``
sign-off 7, clean checkout sign-off     +0.169   0        +0.037    0        0     874,261    ``rc_corners.rst``
wire rc by corner          final        +1.141   0        +0.054    0        0     877,184    ``rc_corners.rst``
sign-off 8, working tree   sign-off     +1.145   0        +0.035    0        0     877,184    ``signoff.rst``
extra DRC rules            sign-off drc -        -        -         -        0     877,184    ``drc_extra.rst``
release, working tree      sign-off     +1.145   0        +0.035    0        0     877,184    ``signoff.rst``
release, clean checkout    sign-off     +1.145   0        +0.035    0        0     877,184    ``signoff.rst``
1.1 eco, hold at margin    eco          +1.141   0        +0.066    0        0     -          ``eco_release_1_1.rst``
1.1 sign-off, brackets     sign-off     +1.145   0        +0.035    0        0     878,030    ``eco_release_1_1.rst``
1.1 sign-off, scan enable  sign-off     +1.145   0        +0.035    0        0     878,030    ``eco_release_1_1.rst``
1.1 sign-off 1             sign-off     +1.145   0        +0.035    0        0     878,015    ``signoff.rst``
1.2 first placement        placement    -0.041   -0.041   -0.688    -        -     819,321    ``grade_1_2.rst``
1.2 run 1, release clocks  final        +0.113   0        +0.055    0        0     884,086    ``grade_1_2.rst``
1.2 sign-off 1             sign-off     +0.101   0        +0.052    0        0     884,086    ``grade_1_2.rst``
1.2 run 2, lead 0.35       final        +0.213   0        +0.044    0        0     881,871    ``grade_1_2.rst``
1.2 run 3, lead 0.30       final        +0.138   0        +0.055    0        0     880,793    ``grade_1_2.rst``
1.2 run 4, spares spread   final        +0.139   0        +0.055    0        0     881,626    ``grade_1_2.rst``
1.2 sign-off 2             sign-off     +0.166   0        +0.059    0        0     882,420    ``grade_1_2.rst``
1.2 run 5, macro clock tap final        +0.227   0        +0.055    0        0     883,333    ``grade_1_2.rst``
1.2 sign-off 3             sign-off     +0.228   0        +0.059    0        0     884,304    ``grade_1_2.rst``
1.2 release, working tree  sign-off     +0.228   0        +0.059    0        0     884,304    ``signoff.rst``
1.2 release, clean clone   sign-off     +0.228   0        +0.059    0        0     884,304    ``signoff.rst``
1.2 run 6, align region    final        -0.209   -1.010   +0.011    0        0     894,000    ``grade_1_2.rst``
1.3 metal-only change      eco          +0.215   0        +0.058    0        0     884,304    ``eco_release_1_3.rst``
1.3 sign-off 1             sign-off     +0.228   0        +0.059    0        0     884,304    ``signoff.rst``
1.4 first placement        placement    +0.024   0        -0.676    -        -     817,180    ``compact_1_4.rst``
1.4 run 1                  final        -0.145   -0.205   +0.057    0        0     888,232    ``compact_1_4.rst``
1.4 sign-off 1             sign-off     +0.223   0        +0.063    0        0     888,425    ``compact_1_4.rst``
1.4 run 2, line mem south  final        +0.230   0        +0.037    0        0     879,456    ``compact_1_4.rst``
1.4 sign-off 2             sign-off     +0.242   0        +0.030    0        0     879,456    ``compact_1_4.rst``
1.4 run 2, port buffer     eco          +0.232   0        +0.065    0        0     880,361    ``compact_1_4.rst``
1.4 sign-off 3             sign-off     +0.243   0        +0.061    0        0     880,361    ``signoff.rst``
1.5 eco placement          placement    -12.221  -        +0.035    -        -     -          ``power_eco_1_5.rst``
1.5 sign-off 1, brackets   sign-off     -        -        -         -        -     -          ``power_eco_1_5.rst``
1.5 sign-off 2, strip net  sign-off     -0.982   -1.175   -         -        -     -          ``power_eco_1_5.rst``
1.5 repair stage           eco          +0.108   0        +0.065    0        0     -          ``power_eco_1_5.rst``
1.5 sign-off 3             sign-off     +0.153   0        +0.061    0        0     913,532    ``power_eco_1_5.rst``
1.5 sign-off 4             sign-off     +0.153   0        +0.061    0        0     913,532    ``signoff.rst``
2.0 first placement        placement    -1.818   -17.841  -0.672    -        -     855,736    ``derivative_2_0.rst``
2.0 placement, repaired    placement    +0.442   0        -0.672    -        -     854,900    ``derivative_2_0.rst``
2.0 run 1                  final        +0.587   0        -0.033    0        0     923,731    ``derivative_2_0.rst``
2.0 sign-off 1             sign-off     +0.614   0        +0.064    0        0     924,240    ``derivative_2_0.rst``
2.0 sign-off 2             sign-off     +0.614   0        +0.064    0        0     924,240    ``signoff.rst``
2.1 trial, 2.0 placed      placement    +0.642   0        -0.701    -        -     862,217    ``grade_2_1.rst``
2.1 run 1, outline synth   final        +0.528   0        +0.064    0        0     -          ``grade_2_1.rst``
2.1 sign-off 1, outline    sign-off     -1.177   -461.2   +0.060    0        0     961,797    ``grade_2_1.rst``
2.1 run 2, root centroid   final        +0.510   0        +0.061    0        0     -          ``grade_2_1.rst``
2.1 sign-off 2             sign-off     +0.470   0        +0.059    0        0     962,481    ``grade_2_1.rst``
2.1 placement, kept        placement    +0.499   0        -0.696    -        -     893,639    ``grade_2_1.rst``
2.1 run 3, root on gap     final        +0.453   0        +0.060    0        0     964,123    ``grade_2_1.rst``
2.1 sign-off 3, reasons    sign-off     +0.475   0        +0.059    0        0     964,974    ``grade_2_1.rst``
2.1 sign-off 4             sign-off     +0.475   0        +0.059    0        0     964,974    ``signoff.rst``
2.1 mended, repairs 0.05   final        +0.009   0        +0.025    0        0     962,135    ``grade_2_1.rst``
2.1 mended, repairs 0.3    final        +0.530   0        +0.023    0        0     956,539    ``grade_2_1.rst``
2.1 sign-off 5, no 2.0     sign-off     +0.530   0        +0.048    0        0     957,883    ``grade_2_1.rst``
2.1 sign-off 6             sign-off     +0.530   0        +0.048    0        0     957,883    ``signoff.rst``
========================== ============ ======== ======== ========= ======== ===== ========== ==========================

Rows at the final stage are read before the ECO stage, which repaired the
hold misses of the two rows of the SRAM views. Rows marked 1.1 are runs of the
release 1.1 functional ECO on the released layout. Rows marked 1.2 are
layouts of the 135 MHz grade (clk at 7.407 ns) from synthesis, and the first
placement row has ideal clocks. Rows marked 1.3 are the metal-only change on
the routed layout of release 1.2; its eco row is the change's own extraction
of the DEF, which reads 12 ps less setup slack than sign-off. The first gives the ECO
stage's own figures, and each sign-off row is named after the fault that it
showed. Rows marked 1.4 are the grade laid out on the compact outline from
release 1.3's synthesis, its final rows are read before the ECO stage,
and its eco row is the stage's own extraction after it put back presetn's
port buffer. Sign-off 1 missed the power goal and sign-off 2 the port
buffer. Rows marked 1.5 are the power eco on release 1.4's routed layout:
its placement row is read at global route before any repair, its first
sign-off found the eco's cells under unescaped names, its second a released
net that the incremental route moved to lower metal, and its eco row is the
repair stage's own extraction. Rows marked 2.0 are the 4K derivative (clk at
8.695 ns) laid out from its own synthesis, and its second placement row
repairs again on the legal placement. Rows marked 2.1 are the 4Kp30 grade
(clk at 7.407 ns, two-cycle reads): its trial row is release 2.0's copy
placed at that clock, its first run took the outline from its synthesis, its
first sign-off found the multicycle registers under escaped names, run 2 had
the clock root at the sink centroid, and sign-off 3 passed with SDCs whose
exceptions the hand-off check refused for want of a reason each. The mended
rows are the layout of the RTL that finishes the ended precinct before an
abort clears hsynth, with leaves of sixteen registers at 150 ps in the tree
and repairs aimed at 0.05 ns and then 0.3 ns of setup slack, and sign-off 5
ran in a build folder without release 2.0's layout for the frozen check. Tie cells are recorded in
``tie_cells.rst``.
