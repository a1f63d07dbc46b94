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
