Clock tree
==========

The clock tree stage places its own trunk of three sg13g2_buf_16: one 20 um
from the clk pin, one at the foot of the gap between the macro columns, and
the root at the height of the sink centroid, held 40 um inside the gap. The
two trunk nets carry a rule of double width and spacing and are routed on
Metal5 and TopMetal1. The tree builder then grows the trees below the root
and from the pclk pin, with at most 8 sinks a leaf.

First try
---------

The trunk was kept out of the builder by listing the nets to build on
(``-clk_nets``): the root net, the pclk net and the output of each of the
158 clock gates. Each listed net got a balanced tree of its own, but the
gates were not balanced against each other or against the free flops::

    [INFO CTS-0901]  Latency 359.4 - 361.3 ps, skew 1.8 ps, largest slew at a register 40.3 ps, wire 405 um

for each gated net, and ``report_clock_latency`` over the whole clock spread
by 2.76 ns. Listing gated nets gives up the balancing of gated branches, so
the list was dropped. The trunk cells and nets are now held with
``set_dont_touch`` and the builder runs on both clocks whole.

Bounding the skew
-----------------

Built whole without a bound, the tree spent skew on setup slack::

    [INFO CTS-0901]  Latency 1355.6 - 2269.6 ps, skew 914.0 ps, largest slew at a register 99.0 ps, wire 347790 um

With the skew bounded at 0.25 ns it balanced to 2.03 to 2.29 ns at the slow
corner, and the macro clock pins arrived with the registers (2.04 ns), with
no lead.

Macro clock lead
----------------

Each A_CLK now gets a clock latency of -0.25 ns before the tree is built, and
the builder builds it as real skew. The lead is measured at the slow corner
against the mean clock arrival of the registers that drive the macro's
inputs and capture its outputs. The builder comes within about 0.1 ns of the
request, so a macro clock that leads by more than 0.3 ns gets a sg13g2_buf_1
of its own, kept only if the lead comes nearer 0.25 ns.

======================================== ======== ======== ======== ========
slow corner, ns                          lead min lead max latency  skew
======================================== ======== ======== ======== ========
bounded tree, no lead asked              0.00     0.00     2.29     0.26
lead asked, first build                  0.23     0.32     2.22     0.36
lead asked, another netlist              0.21     0.38     2.35     0.41
with trim buffers, estimated             0.18     0.26     2.25     0.31
same layout routed, extracted            0.18     0.38     2.20     0.39
trim on the global routes too, extracted 0.19     0.30     2.20     0.39
======================================== ======== ======== ======== ========

The leads moved by up to 0.13 ns from the placement estimate to the
extracted layout, so the routing stage measures them again on the global
routes and trims once more. In the last row, which is the layout of the
third sign-off run, three macro clocks have trim buffers (two from the tree
stage and one from global route). Eight of the nine leads lie within 0.2 to
0.3 ns, and the strip's bank 3 leads by 0.187 ns. At the fast corner the
leads are about 0.1 ns, since the offset shrinks with the tree delay.
Insertion delay is 2.20 ns of the 2.7 ns limit and skew over all clk sinks,
A_CLK included, is 0.39 ns of 0.6 ns, both at the slow corner on extracted
wires. pclk has its own tree of 0.86 ns and 0.034 ns.

Hold repair follows at both corners with a margin of 0.03 ns, and a second
pass pads the macro inputs alone to 0.1 ns. A session in shift mode then
repairs the hold that the functional constraints waive, and the routing stage
repairs both margins again on the global routes.

=========================== ============== ================
hold cells                  0.03 ns margin macro inputs
=========================== ============== ================
clock tree stage            1,030          11
shift mode                  411            -
global route                176            23
=========================== ============== ================

Setup repair adds a few more, and the final layout holds 1,692 hold cells:
744 sg13g2_buf_1, 941 delay cells and 7 larger buffers.
Sign-off does not report the leads. The figures here come from
``build/flow/*.clock_tree``, which the flow writes at each stage.

Figures of record
-----------------

Up to sign-off run 5 the clock check read the first routing-stage database
(``10_route.odb``) with wires estimated from placement, and reported
2.248 ns of insertion delay and 0.312 ns of skew at the slow corner. Those
figures came from neither the final layout nor extracted wires, and they
differ from the 2.20 ns and 0.39 ns above. Reading the routed DEF in place of
the database moved the estimated arrivals by 0.7 ns (2.908 ns latest). The
database keeps the trunk's routing layers (Metal5 and TopMetal1), which DEF
has no field for, and the placement estimate put the trunk on low metal
without them. The wires themselves are all in the DEF: on the layout of run
5, read once from the database and once from the DEF with sign-off's own
parasitics, every clock sink had the same arrival.

=============================== ========== ========== ========== ==========
layout of run 5, clk            insertion  earliest   skew       corner
=============================== ========== ========== ========== ==========
database, placement estimate    2.248      1.935      0.312      slow
DEF, placement estimate         2.908      2.378      0.531      slow
database, sign-off parasitics   2.325      1.881      0.444      slow
DEF, sign-off parasitics        2.325      1.881      0.444      slow
database, sign-off parasitics   1.026      0.806      0.221      fast
DEF, sign-off parasitics        1.026      0.806      0.221      fast
=============================== ========== ========== ========== ==========

Sign-off therefore times the layout as drawn, and reads the DEF as before.
``make signoff`` now runs the clock check on the DEF of the signed layout
(``build/flow/11_eco.def``) with the sign-off run's SPEF of each corner, and
``--extracted`` makes the check fail on figures from estimated wires. ``make
clock-check-bad`` shows both refusals, of a skew limit of 0.01 ns and of an
estimate where extracted wires are asked for. Skew is counted over all 9,226
clk sinks, the nine A_CLK pins included, which lead their channels by design.
The released figures are in ``signoff.rst``.
