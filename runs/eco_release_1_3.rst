Release 1.3 metal-only ECO
==========================

Release 1.3 makes the 135 MHz grade read ID version 0x03. It is a metal-only
change on the routed layout of release 1.2, made with spare gates that 1.2
already carries, so every base layer and every mask from Via3 up stay as
released. The RTL change is ``eco/release_1_3/rtl.patch`` and the testbench
change ``eco/release_1_3/tb.patch``, applied after release 1.1's patches to a
copy under ``build/r13/src``. The stages are listed in ``eco/release_1_3/release.mk``
and start from ``build/g135/11_eco.def``, which ``make`` rebuilds from the
frozen files.

Goals of the sign-off configuration
-----------------------------------

The bounds in ``signoff/neenah_idwt_135_eco.toml`` were set from the plan,
before the first sign-off run. No cell is added, removed, moved or resized,
so ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
are held at 0. The rerouted nets are counted as follows.

====================================== ===========================================
net                                    change
====================================== ===========================================
ID select net (inverted)               one new branch to the spare inverter
old D net of read_low[8]               cut at its drop into the D pin, one new branch to the OR gate
tie net of the used spare inputs       cut at the drops into the three used inputs
inverter to OR gate                    new net
OR gate to the D pin of read_low[8]    new net
====================================== ===========================================

``nets_rerouted`` is therefore bounded at 5. Had the true ID select net
existed, the inverter and its net would have dropped out, for 4.

Synthesis comparison
--------------------

The 1.3 copy was synthesized with the released script and the grade's
constraints (clk at 7.407 ns). The equivalence checker, with registers paired
by name (``make r13-compare``), found exactly one differing point,
``u_regs.read_low[8]$_DFF_PP0_ D``, and the stage goes on only with that list.
A copy with ID version 0x07 (``make r13-compare-bad``) also changes
read_low[10] and is refused.

Nets tapped
-----------

``flow/metal_eco_plan.py`` computes the truth table over apb_paddr[11:0] of
every net of the 1.2 netlist that depends on the address alone (3,207 nets)
and looks for the term that is true only at offset 0x000. Flat synthesis left
only its inverse, so the inverter of the group is needed.

========================= ================================= ===== ============================== ==========================
net                       driver                            loads layers, whole net              nearest point to g32
========================= ================================= ===== ============================== ==========================
_02957_ (ID select, low)  _20087_ (sg13g2_nand2b_1)         4     Metal1 to Metal3, Via1, Via2   Metal2 at (1077.60, 1646.40), 121 um
_02955_ (old D logic)     _20085_ (sg13g2_nor2b_1)          1     Metal1 to Metal3, Via1, Via2   Metal2 at (1015.68, 1646.40), 63 um
========================= ================================= ===== ============================== ==========================

The loads of _02957_ are _20090_ A, _20100_ B, _20110_ B and _20123_ B, the
ID bits of read_low[9] and read_high[2], [6] and [11]; with the inverter it
has 5 of the 8 allowed. The address-valid nets of the fallback decode from
apb_paddr[4:2] also exist (_01137_, _02934_, net22075) and were not needed.
Group g32 stands 59.5 um from read_low[8] and 104.0 um from the apb_prdata[8]
pin; the next groups, g24 and g29, are 208 and 253 um from the flop.

Spare gates used
----------------

============ ============== ====================================== ==============================
cell         master         inputs                                 output
============ ============== ====================================== ==============================
spare_g32_7  sg13g2_inv_2   A on _02957_                           Y on eco13_id_select
spare_g32_6  sg13g2_or2_2   A on _02955_, B on eco13_id_select     X on eco13_read_low_8 to D
============ ============== ====================================== ==============================

The group's buffer (spare_g32_10) is kept tied, since hold met without it.

Wiring
------

``flow/metal_eco_connect.tcl`` makes the connections on the signed 1.2 DEF.
``flow/metal_eco_cut.py`` then removes, for each pin that left a net, the
wiring from that pin up to the first junction or the first wire longer than
2 um. The router (``flow/metal_eco_route.tcl``, the new nets held to Metal1 to
Metal3) loads every sound wire as it is and routes only what is missing.
``flow/metal_eco_check.py`` compares the result with the 1.2 DEF.

====================== ======== ===== ===== ===================================== ====================
net                    released cut   added added on                              Via3 and up,
                       elements                                                   before / after
====================== ======== ===== ===== ===================================== ====================
_02957_                20       0     8     Metal2, Metal3, Via1, Via2            0 / 0
_02955_                10       3     5     Metal2, Metal3, Via1, Via2            0 / 0
spare_g32_tie_net2     30       8     0     none                                  0 / 0
eco13_id_select        new      -     7     Metal2, Metal3, Via1, Via2            0 / 0
eco13_read_low_8       new      -     12    Metal1 to Metal3, Via1, Via2          0 / 0
====================== ======== ===== ===== ===================================== ====================

None of the touched nets has a shape from Via3 up, before or after, and no
other net, cell, pin, blockage or supply wire differs from the 1.2 DEF. The
old D net lost the Via1, Via2 and Metal2 patch of its drop into the D pin; its
Metal3 wire into that drop now runs on 40 um further west to the OR gate's A
input and holds the released segment. The tie net lost the three drops from
its Metal3 trunk into the used inputs. The new branch of _02957_ joins the
released Metal2 wire at the via on _20090_ A, 121 um from the inverter, and
is connected to its driver through Metal1 to Metal3, so no antenna rule
applies to it before Metal4. The antenna check of the route found no
violation. The faulty-layout test (``make r13-eco-bad``) drops a released
via of _02957_ and moves a new wire to Metal4, and the check refuses both.

Timing of the change
--------------------

The stage times both modes at both corners on its own extraction before and
after the change, with sign-off's RC scaling. The worst slacks of every scene
are unchanged. The "before" figures are read from the 1.2 DEF, which is what
sign-off reads; timed from the 1.2 database the worst setup slack reads
0.227 ns instead of 0.215 ns, because the DEF does not keep the clock
trunks' per-net routing layers.

============================== ============ ============ ============ ============
path                           setup slow   hold slow    setup fast   hold fast
============================== ============ ============ ============ ============
new term, through the OR's B   8.132        1.249        9.708        0.457
into read_low[8] D, before     8.070        0.659        9.711        0.234
into read_low[8] D, after      7.767        0.923        9.600        0.335
through _02957_, before        8.290        1.079        9.773        0.384
through _02957_, after         8.068        1.206        9.700        0.428
worst of the block, before     0.215        0.230        1.792        0.058
worst of the block, after      0.215        0.230        1.792        0.058
============================== ============ ============ ============ ============

The new term itself has 8.13 ns of setup and 0.46 ns of hold slack, so the
group's buffer is not needed. The worst paths into D still come through the
old logic, from apb_paddr[4] for setup and from size_width[8] for hold, and
now pass the OR gate as well, which costs 0.30 ns of setup and adds 0.10 ns
of hold slack. Hold through _02957_ rose too, since its four released loads
now see a slower edge on more wire.

Masks
-----

``flow/mask_list.py`` compares the 1.3 GDS with the 1.2 GDS on every layer,
cell by cell and for every instance that only one of them places. It finds
Metal1 (6 differing shapes), Via1 (4), Metal2 (24), Via2 (10) and Metal3 (14),
and nothing on any other layer. ``make r13-eco-bad`` shows that it refuses a
list limited to Metal1, Via1 and Metal2 and two equal layouts.

Attempts
--------

A first trial routed the change from the 1.2 database without the cut step.
The router kept the two signal nets as they were, but it redrew the tie net
of g32 on Metal1 to Metal3 around the three inputs that had left it, moving a
Via1 and two Metal2 wires near pins that stay tied. Cutting the drops before
routing leaves the tie net sound, and the router then keeps it exactly.
