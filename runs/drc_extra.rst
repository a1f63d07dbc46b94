The kit's extra DRC rules
=========================

Every sign-off run checks the GDS with the kit's KLayout deck (590 rules) and
leaves out the kit's extra rules, which the sign-off command allows for a
design of over 10,000 cells (``[decks] extra_rules = false``). They were run
once on the released layout (the DEF and GDS of commit 14c092c, built in the
working tree) with ``make drc-extra``, which runs sign-off's drc check alone
from a copy of the configuration with ``extra_rules = true``.

The extra rules come as six decks, each run on one core beside the main
deck, with the SRAMs as black boxes as in every run.

====== ================================================ ======= ============
deck   rules                                            markers run time (s)
====== ================================================ ======= ============
extra0 wells, buried layers, Activ, thick gate oxide,   0       3,561
       gate poly, implants, salicide block, and the
       Activ and poly fill rules (NW, PWB, NBL, NBLB,
       Act, AFil, TGO, Gat, GFil, pSD, nSDB, EXTB, Sal)
extra1 latch-up, LU.a                                   0       951
extra2 latch-up, LU.d                                   0       1,506
extra3 latch-up, LU.d1                                  0       1,419
extra4 latch-up, LU.c and LU.c1                         0       3,031
extra5 Metal1 to Metal5 width and spacing extensions    0       952
       (Mx.c, Mx.c1, Mx.d), via rules (Vx.b1, Vx.c1),
       metal fill shapes (MxFil, TM1Fil, TM2Fil) and
       slots (Slt)
====== ================================================ ======= ============

The check ran 862 KLayout rules in all, the 590 of the main deck and 272
extra ones, and found no marker, so no rule needed a fix::

    PASS  drc          3 of 3 items passed, 4075 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The whole check took 68 minutes on the machine while a sign-off run and a CI
run went on beside it, against about 20 minutes for the main deck alone, so
the release run and every ``make signoff`` keep the extra rules out.

Two earlier attempts, on layouts that were superseded before the attempts
finished, were stopped; the decks that had finished (extra1 to extra3 in the
first, extra1 and extra2 in the second) had no marker.

Metal density was not checked. The block draws no fill, so its density is
the chip's to reach with the chip's fill. The fill rules among the extra
rules judge fill shapes, of which the block draws none.

Releases 1.4, 2.0 and 2.1
-------------------------

The extra rules were run once more on the signed layouts of releases 1.4,
2.0 and 2.1, each from a copy of its own configuration with ``extra_rules =
true`` (``make drc-extra-r14``, ``make drc-extra-r20`` and ``make
drc-extra-r21``), which first compares the configured DEF with the one that
its sign-off run judged. Release 2.1 was run on both of its layouts: the
first, of sign-off runs 3 and 4, and the layout of the mended RTL, of
sign-off run 6. All four ran in the working tree beside other runs. The time
of a deck is taken from its command file to its report.

====== ================ ================ ================ ================
deck   release 1.4      release 2.0      release 2.1,     release 2.1
       (16d9b4ad)       (4c6b0f5e)       first (d2733f78) (1c206921)
====== ================ ================ ================ ================
extra0 0 markers,       0 markers,       0 markers,       0 markers,
       2,159 s          2,916 s          3,146 s          1,803 s
extra1 0 markers, 407 s 0 markers, 870 s 0 markers, 843 s 0 markers, 584 s
extra2 0 markers, 908 s 0 markers,       0 markers,       0 markers, 809 s
                        1,193 s          1,190 s
extra3 0 markers, 995 s 0 markers,       0 markers,       0 markers, 679 s
                        1,095 s          1,270 s
extra4 0 markers,       0 markers,       0 markers,       0 markers,
       1,049 s          2,100 s          2,301 s          1,296 s
extra5 0 markers, 690 s 0 markers, 873 s 0 markers, 969 s 0 markers, 435 s
whole  PASS, 2,514 s    PASS, 3,580 s    PASS, 3,772 s    PASS, 2,376 s
====== ================ ================ ================ ================

The layouts are named by the md5 of their DEF. No layout needed a fix.
