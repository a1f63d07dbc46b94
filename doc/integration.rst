Integration notes
=================

NEENAH-IDWT is delivered as a hard block for the receiver SoC: GDS, LEF,
Liberty for the slow, typical and fast corners, the routed netlist, SPEF and
the SDC of each mode. This note lists what the chip must provide and what it
can rely on.

Releases
--------

Six releases of the block exist. Release 1.0 is the layout of the frozen
RTL. Release 1.1 is a functional ECO on that layout that adds the
start-of-frame interrupt. Both have the same ports, pins, outline, supply
grid and clock tree, and each has its own set of hand-off views.

Release 1.2 is a speed grade of release 1.1 for a clk period of 7.407 ns
(135 MHz). It has the RTL of release 1.1, synthesized, placed, clocked and
routed anew, with 32 groups of spare gates for later metal-only changes that
the specification lists. Its ports, pins, pin order and outline equal those of
release 1.1, which its sign-off holds to the release 1.1 layout, so it drops
into the chip's floorplan in place of 1.1.

Release 1.3 is release 1.2 with ID version 0x03, so that software can tell
the 135 MHz grade from the 115 MHz part. It is a metal-only change on the
routed layout of release 1.2 that uses two of its spare gates. Every base
layer and every mask from Via3 up are those of release 1.2, so 1.3 drops in
for 1.2 on the same base layers, and a chip made with 1.2 takes 1.3 on a
respin of Metal1, Via1, Metal2, Via2 and Metal3. Its ports, pins, LEF, scan
chains, clock tree and timing views are those of release 1.2 within the
figures of its own sign-off run.

=========================== ===================================== ===================================== =========================== =========================== =========================== ===========================
item                        release 1.0                           release 1.1                           release 1.2                 release 1.3                 release 1.4                 release 1.5
=========================== ===================================== ===================================== =========================== =========================== =========================== ===========================
clk period                  8.695 ns                              8.695 ns                              7.407 ns                    7.407 ns                    7.407 ns                    7.407 ns
ID version                  0x01                                  0x02                                  0x02                        0x03                        0x03                        0x03
IRQ_STATUS, IRQ_ENABLE      bits 2:0; bit 3 reads 0, ignores      bit 3 frame start, set when a beat    as release 1.1              as release 1.1              as release 1.1              as release 1.1
                            writes                                with vid_tuser is accepted
scan chains                 8 of 1,170                            5 of 1,171 and 3 of 1,170             5 of 1,171 and 3 of 1,170   as release 1.2              5 of 1,171 and 3 of 1,170   as release 1.4
masks against release 1.2                                                                                                           Metal1, Via1, Metal2, Via2, all (new layout)            all (eco on release 1.4)
                                                                                                                                    Metal3
layout                      ``build/flow/11_eco``                 ``build/eco/13_eco``                  ``build/g135/11_eco``       ``build/r13/13_metal``      ``build/compact/11_eco``    ``build/r15/14_fix``
hand-off views              ``build/handoff``                     ``build/handoff_eco``                 ``build/handoff_135``       ``build/handoff_r13``       ``build/handoff_compact``   ``build/handoff_r15``
=========================== ===================================== ===================================== =========================== =========================== =========================== ===========================

Software written for release 1.0 must be checked before it runs on 1.1. In
1.1 a write to IRQ_ENABLE bit 3 takes effect, so software that does not use
frame start must write that bit 0. A 1.0 driver that writes all ones to
IRQ_ENABLE and clears IRQ_STATUS with 0x7 gets an interrupt on 1.1 that it
never clears.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the 135 MHz grade of release 1.3 laid out anew on a smaller
outline. It is placed and routed from the synthesis of release 1.3
(``build/r13/1_synth.v``) with the same constraints
(``constraints/func_135.sdc`` and ``constraints/shift_135.sdc``), so it has
the function, registers and ID of release 1.3, and ID reads 0x4944_0304 in
both. Software cannot tell the two apart and needs no change. Placement,
clock tree, scan stitch and routing are new, and so are the outline and
every pin position. Release 1.4 is therefore not a drop-in for 1.3, and the
chip needs a floorplan of its own for it. Its sign-off holds its ports and
their order along each edge to the layout of release 1.3.

The outline is sized for 70% utilization at the floorplan, against the
grade's 52%.

.. release 1.4 outline table, written by flow/release_compare.py

=============== ================================== ==================================
item            release 1.3                        release 1.4
=============== ================================== ==================================
die (um)        2,545.92 x 1,697.22                2,199.84 x 1,466.64
core (um)       15.36, 15.12 to 2,530.56, 1,682.10 15.36, 15.12 to 2,184.48, 1,451.52
die area (mm2)  4.321                              3.226
core area (mm2) 4.193                              3.116
=============== ================================== ==================================

Read from ``build/r13/13_metal.def`` (sha256 121424f2c808...) and
``build/compact/11_eco.def`` (sha256 a01d50879728...).

.. end of the release 1.4 outline table

Every pin stays on its edge and layer of release 1.3 (Metal3 on the west and
east edges, Metal2 on the north and south edges), and each edge has the pins
of 1.3 in the same order. The positions are new. The table gives the first
and last pin of each edge with the position of its centre along the edge,
measured from the south end on the west and east edges and from the west end
on the north and south edges. The hand-off file ``ports.tsv`` gives the edge,
centre and layer of every signal pin in both releases, and
``make handoff-compact-ports`` checks the order on each edge.

.. release 1.4 pins table, written by flow/release_compare.py

===== ==== ============ ======== ======== ========== ======== ========
edge  pins first pin    1.3 (um) 1.4 (um) last pin   1.3 (um) 1.4 (um)
===== ==== ============ ======== ======== ========== ======== ========
west  84   rst_n        73.50    73.50    coef_valid 1,546.02 1,418.34
east  68   vid_tdata[0] 981.54   76.86    vid_tvalid 1,037.82 133.14
north 84   apb_paddr[0] 1,007.52 1,441.44 presetn    1,087.20 1,521.12
south 18   scan_en      1,260.96 1,120.80 test_mode  1,277.28 1,137.12
===== ==== ============ ======== ======== ========== ======== ========

Read from ``build/r13/13_metal.def`` (sha256 121424f2c808...) and
``build/compact/11_eco.def`` (sha256 a01d50879728...).

.. end of the release 1.4 pins table

The clock tree is new, so the clock arrivals at the port registers, which
the port budgets count from, differ from those of 1.3. The chip must balance
its clocks against the arrivals of the release it places, which the
hand-off SDC of each corner gives. The table lists them, early and late, in
ns.

.. release 1.4 arrivals table, written by flow/release_compare.py

====== =============== =============== =============== ===============
corner clk in 1.3      clk in 1.4      pclk in 1.3     pclk in 1.4
====== =============== =============== =============== ===============
slow   2.034 and 2.248 1.948 and 2.153 0.651 and 0.720 0.798 and 0.882
typ    1.304 and 1.441 1.252 and 1.384 0.416 and 0.460 0.507 and 0.560
fast   0.885 and 0.979 0.852 and 0.942 0.279 and 0.309 0.338 and 0.374
====== =============== =============== =============== ===============

Read from the functional SDCs of the hand-off of ``build/r13/13_metal`` with
the parasitics of ``build/signoff/neenah_idwt_135_eco`` and the hand-off of
``build/compact/11_eco`` with the parasitics of
``build/signoff/neenah_idwt_135_compact``.

.. end of the release 1.4 arrivals table

The tables of this section are written by ``flow/release_compare.py`` from
the DEFs and the hand-off SDCs of both releases (``make
handoff-compact-doc``), and ``make handoff-compact-doc-check`` compares them
with the current views.

The views of release 1.4 are those of release 1.2 under the same file names,
in ``build/handoff_compact`` (``make handoff-compact``), with the spare cell
list (18 groups, none used) and ``ports.tsv``. They come from the compact
layout (``build/compact/11_eco`` and ``build/compact/12_final.gds``), from the
parasitics of the release 1.4 sign-off run in
``build/signoff/neenah_idwt_135_compact``, and from the chain file of its scan
stitch (``build/compact/6_scan_stitch.chains``). The hand-off refuses a
sign-off run whose ``layout/final.def`` differs from the compact layout, whose
report lists steps not run or a parasitics step that did not pass, or whose
GDS is not the one in ``build/compact``. ``make handoff-compact-bad`` and
``make handoff-compact-models-bad`` refuse the faults of release 1.2, and
``make handoff-compact-ports-bad`` a DEF with coef_sof and coef_band[0]
swapped.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a drop-in for release 1.4 with less power. Its function,
registers, ID (0x4944_0304), outline, ports, pin positions, pin order and
clock tree are those of release 1.4, so the chip places it where 1.4 stands,
and software cannot tell the two apart. It is a power ECO on the routed
layout of release 1.4: 2,839 AND cells hold the write data of rarely clocked
register groups at zero while their clock gates are off, and they, their
select logic and the buffers that repair added sit in free sites beside
their groups. Its sign-off holds ports, pins, pin order, outline and clock
tree to the release 1.4 layout.

.. release 1.5 outline table, written by flow/release_compare.py

=============== ================================== ==================================
item            release 1.4                        release 1.5
=============== ================================== ==================================
die (um)        2,199.84 x 1,466.64                2,199.84 x 1,466.64
core (um)       15.36, 15.12 to 2,184.48, 1,451.52 15.36, 15.12 to 2,184.48, 1,451.52
die area (mm2)  3.226                              3.226
core area (mm2) 3.116                              3.116
=============== ================================== ==================================

Read from ``build/compact/11_eco.def`` (sha256 a01d50879728...) and
``build/r15/14_fix.def`` (sha256 b8bc2f09130a...).

.. end of the release 1.5 outline table

.. release 1.5 pins table, written by flow/release_compare.py

===== ==== ============ ======== ======== ========== ======== ========
edge  pins first pin    1.4 (um) 1.5 (um) last pin   1.4 (um) 1.5 (um)
===== ==== ============ ======== ======== ========== ======== ========
west  84   rst_n        73.50    73.50    coef_valid 1,418.34 1,418.34
east  68   vid_tdata[0] 76.86    76.86    vid_tvalid 133.14   133.14
north 84   apb_paddr[0] 1,441.44 1,441.44 presetn    1,521.12 1,521.12
south 18   scan_en      1,120.80 1,120.80 test_mode  1,137.12 1,137.12
===== ==== ============ ======== ======== ========== ======== ========

Read from ``build/compact/11_eco.def`` (sha256 a01d50879728...) and
``build/r15/14_fix.def`` (sha256 b8bc2f09130a...).

.. end of the release 1.5 pins table

With the clock tree kept, the clock arrivals at the port registers, which
the port budgets count from, stay within 0.02 ns of those of release 1.4 at
every corner (``make arrivals-r15``). The table lists them, early and late,
in ns.

.. release 1.5 arrivals table, written by flow/release_compare.py

====== =============== =============== =============== ===============
corner clk in 1.4      clk in 1.5      pclk in 1.4     pclk in 1.5
====== =============== =============== =============== ===============
slow   1.948 and 2.153 1.958 and 2.164 0.798 and 0.882 0.798 and 0.882
typ    1.252 and 1.384 1.258 and 1.391 0.507 and 0.560 0.507 and 0.561
fast   0.852 and 0.942 0.856 and 0.946 0.338 and 0.374 0.339 and 0.374
====== =============== =============== =============== ===============

Read from the functional SDCs of the hand-off of ``build/compact/11_eco`` with
the parasitics of ``build/signoff/neenah_idwt_135_compact`` and the hand-off
of ``build/r15/14_fix`` with the parasitics of
``build/signoff/neenah_idwt_135_lp``.

.. end of the release 1.5 arrivals table

.. release 1.5 power table, written by flow/release_compare.py

=================================== =========== =========== ======
power (mW)                          release 1.4 release 1.5 change
=================================== =========== =========== ======
workload at 135 MHz, typical corner 54.795      48.757      -11.0%
=================================== =========== =========== ======

Read from the reports of ``build/signoff/neenah_idwt_135_compact`` and
``build/signoff/neenah_idwt_135_lp``.

.. end of the release 1.5 power table

The tables of this section are written by ``flow/release_compare.py`` from
the DEFs, the hand-off SDCs and the sign-off reports of both releases
(``make handoff-r15-doc``), and ``make handoff-r15-doc-check`` compares them
with the current views.

The views of release 1.5 are those of release 1.4 under the same file names,
in ``build/handoff_r15`` (``make handoff-r15``). They come from the routed
power ECO (``build/r15/14_fix`` and ``build/r15/15_final.gds``), from the
parasitics of the release 1.5 sign-off run in
``build/signoff/neenah_idwt_135_lp``, and from the chain file of release
1.4's scan stitch, whose chains the ECO keeps. The hand-off refuses a sign-off
run that did not sign off this layout and GDS, ``make handoff-r15-bad`` and
``make handoff-r15-models-bad`` refuse the faults of release 1.2, and ``make
handoff-r15-ports-bad`` a DEF with coef_sof and coef_band[0] swapped.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the 4K derivative of release 1.5. It has the function of
release 1.5, with the frame start interrupt of 1.1 and the write-data
isolation of 1.5, widened to pictures of 64 to 3840 even samples a line on
nine RM_IHPSG13_1P_1024x64_c2_bm_bist. It runs at 115 MHz (clk period
8.695 ns) with the constraints of release 1.1 (``constraints/func.sdc`` and
``constraints/shift.sdc``), and the clocks, resets, modes and port budgets of
release 1.1 apply unchanged. It is a new product and not a drop-in for any
release 1.x. Its ports, one register field, ID, outline, pin positions, clock
tree and scan chains differ, so the chip must change the following.

================ ============================== ============================== ==============================================
item             release 1.1                    release 2.0                    what the chip changes
================ ============================== ============================== ==============================================
coef_pos         10 bits                        11 bits                        connects coef_pos[10], since band positions
                                                                               reach 1,916 in a 3840-wide picture
SIZE             width in 10:0, height in 27:16 width in 11:0, height in 27:16 software writes widths up to 3840 into 11:0
picture width    even, 64 to 1920               even, 64 to 3840               a larger width sets size error, as before
ID               0x4944_0204                    0x4944_0404                    software accepts version 0x04
outline          2,545.92 x 1,697.22 um         3,101.28 x 2,067.66 um         a floorplan of its own for the block
pins             254                            255, on the same edges and     places every pin anew from ``ports.tsv``
                                                layers in the same order
scan chains      5 of 1,171 and 3 of 1,170      6 of 1,186 and 2 of 1,185      the test program shifts 1,186 cycles
layout           ``build/eco/13_eco``           ``build/r20/11_eco``
hand-off views   ``build/handoff_eco``          ``build/handoff_r20``
================ ============================== ============================== ==============================================

Only coef_pos and the SIZE width field are wider. Every other port, register
and field has its release 1.1 width and meaning, so a 1.1 driver that leaves
SIZE bit 11 at 0 and accepts version 0x04 programs release 2.0 for pictures
up to 1920 wide. A full shift of every chain takes 47.4 us at 25 MHz.

Formats
^^^^^^^

Release 2.0 decodes every picture that release 1.1 decodes and, in
addition, 3840 x 2160 at 25 and 24 frames a second. The line time of each
video format is given in cycles of the 115 MHz clock. Sign-off holds the
decoder to 2,044 cycles a line on a 3840-wide frame and to 1,703 cycles a
line on a 1920-wide frame.

=============================== ========= ================= =========== ===========
format                          line time cycles at 115 MHz release 1.1 release 2.0
=============================== ========= ================= =========== ===========
3840 x 2160, 25 frames a second 17.78 us  2,044             no          yes
3840 x 2160, 24 frames a second 18.52 us  2,129             no          yes
1920 x 1080, 60 frames a second 14.81 us  1,703             yes         yes
=============================== ========= ================= =========== ===========

Outline and pins
^^^^^^^^^^^^^^^^

The outline is sized for 52% utilization after scan insertion, as for
release 1.1, and grows with the larger SRAMs.

.. release 2.0 outline table, written by flow/release_compare.py

=============== ================================== ==================================
item            release 1.1                        release 2.0
=============== ================================== ==================================
die (um)        2,545.92 x 1,697.22                3,101.28 x 2,067.66
core (um)       15.36, 15.12 to 2,530.56, 1,682.10 15.36, 15.12 to 3,085.92, 2,052.54
die area (mm2)  4.321                              6.412
core area (mm2) 4.193                              6.256
=============== ================================== ==================================

Read from ``build/eco/13_eco.def`` (sha256 c0bdd957b9ea...) and
``build/r20/11_eco.def`` (sha256 2b45369ead5d...).

.. end of the release 2.0 outline table

Every pin of release 1.1 stays on its edge and layer (Metal3 on the west and
east edges, Metal2 on the north and south edges), and each edge has the pins
of 1.1 in the same order. coef_pos[10] is the one pin added, on the west edge
next to coef_pos[9]. clk and rst_n keep their places at the southwest corner,
and every other pin has a new position. The table gives the pin count of each
edge and its first and last pin, with the position of the pin's centre
measured from the south end on the west and east edges and from the west end
on the north and south edges. The hand-off file ``ports.tsv`` gives the edge,
centre and layer of every signal pin in both releases, and ``make
handoff-r20-ports`` checks the order on each edge with coef_pos[10] as the
only new pin. The TopMetal1 supply stripes cover the new outline at the pitch
of release 1.1, and the LEF gives their places.

.. release 2.0 pins table, written by flow/release_compare.py

===== =========== =========== ============ ======== ======== ========== ======== ========
edge  pins in 1.1 pins in 2.0 first pin    1.1 (um) 2.0 (um) last pin   1.1 (um) 2.0 (um)
===== =========== =========== ============ ======== ======== ========== ======== ========
west  84          85          rst_n        73.50    73.50    coef_valid 1,546.02 1,419.18
east  68          68          vid_tdata[0] 981.54   1,106.70 vid_tvalid 1,037.82 1,162.98
north 84          84          apb_paddr[0] 1,007.52 660.00   presetn    1,087.20 739.68
south 18          18          scan_en      1,260.96 1,572.00 test_mode  1,277.28 1,588.32
===== =========== =========== ============ ======== ======== ========== ======== ========

Read from ``build/eco/13_eco.def`` (sha256 c0bdd957b9ea...) and
``build/r20/11_eco.def`` (sha256 2b45369ead5d...).

.. end of the release 2.0 pins table

Clock arrivals
^^^^^^^^^^^^^^

The clock tree is new, and its root stands at the centre of the clk sinks
over the line-memory column, so the clock arrivals at the port registers
differ from those of release 1.1. The chip must balance its clocks against
the arrivals of release 2.0, which the hand-off SDC of each corner gives. The
table lists them, early and late, in ns.

.. release 2.0 arrivals table, written by flow/release_compare.py

====== =============== =============== =============== ===============
corner clk in 1.1      clk in 2.0      pclk in 1.1     pclk in 2.0
====== =============== =============== =============== ===============
slow   2.091 and 2.311 2.021 and 2.233 0.763 and 0.843 0.736 and 0.813
typ    1.342 and 1.483 1.308 and 1.446 0.489 and 0.540 0.471 and 0.521
fast   0.911 and 1.007 0.897 and 0.991 0.330 and 0.364 0.318 and 0.351
====== =============== =============== =============== ===============

Read from the functional SDCs of the hand-off of ``build/eco/13_eco`` with the
parasitics of ``build/signoff/neenah_idwt_eco`` and the hand-off of
``build/r20/11_eco`` with the parasitics of ``build/signoff/neenah_idwt_4k``.

.. end of the release 2.0 arrivals table

Workload power
^^^^^^^^^^^^^^

The power table gives the workload power at the typical corner on the
activity of the testbench. The 3840 figure of release 2.0 is that of its
sign-off run, whose workload decodes a frame of 3840 x 16 pixels at the full
rate. The 1920 figures are those of the release 1.1 sign-off run, whose
workload decodes a frame of 1920 x 16 pixels, and of a power run of release
2.0 on the full-rate 1280 run (``make r20-power-1920``). That run decodes a
frame of 1280 x 8 pixels before its 1920 x 16 frame, and its figure is the
mean over both frames, because the testbench marks no time at which the
second frame starts. Release 1.1 has no 3840 figure, since it decodes no
picture wider than 1920.

.. release 2.0 power table, written by flow/release_compare.py

================================== =========== =========== ======
power (mW)                         release 1.1 release 2.0 change
================================== =========== =========== ======
workload 3840 wide, typical corner -           42.745      -
workload 1920 wide, typical corner 47.088      41.278      -12.3%
================================== =========== =========== ======

Read from the power checks of ``build/signoff/neenah_idwt_4k`` (test=workload,
typ_1p20V_25C), ``build/signoff/neenah_idwt_eco`` (test=workload,
typ_1p20V_25C) and ``build/signoff/r20_power_1920`` (test=rate1280,
typ_1p20V_25C).

.. end of the release 2.0 power table

The tables of this section are written by ``flow/release_compare.py`` from
the DEFs, the hand-off SDCs and the sign-off and power reports of both
releases (``make handoff-r20-doc``), and ``make handoff-r20-doc-check``
compares them with the current views; both make the 1920 power run first
(``make r20-power-1920``) where it is missing or older than the layout. The
script refuses a power report whose run did not read the DEF of its release
as it stands. The functional
SDCs of release 1.1 are written by the same rules from its layout and its
sign-off run into ``build/checks_r20/handoff/release_1_1`` (``make
handoff-r20-released``). ``make handoff-r20-doc-check-bad`` raises the 3840
power figure by 0.001 mW in a copy of this note and expects the check to
fail on the power table.

Hand-off of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^

The views of release 2.0 are those of release 1.1 under the same file names,
in ``build/handoff_r20`` (``make handoff-r20``), with the spare cell list
(40 groups, none used) and ``ports.tsv``. Because the RTL is new, the views
include the sky130 reference netlist and the register comparison of the 2.0
copy, in which the reference holds one register more in each of the nine
memory wrappers (the depth select of its read mux). The views come from the
2.0 layout (``build/r20/11_eco`` and ``build/r20/12_final.gds``), from the
parasitics of the release 2.0 sign-off run in
``build/signoff/neenah_idwt_4k``, and from the chain file of its scan stitch
(``build/r20/6_scan_stitch.chains``). The timing models and the model check
read the run-time copies of the 1024x64 SRAM views in ``build/r20/lib``, and
the SRAM of each corner is RM_IHPSG13_1P_1024x64_c2_bm_bist in place of the
512x64. The hand-off refuses a sign-off run whose ``layout/final.def``
differs from the 2.0 layout, whose report lists steps not run or a
parasitics step that did not pass, or whose GDS is not the one in
``build/r20``. ``make handoff-r20-bad`` and ``make handoff-r20-models-bad``
refuse the faults of release 1.2, and ``make handoff-r20-ports-bad`` a DEF
with coef_sof and coef_band[0] swapped and coef_pos[10] left out.

Release 2.1
~~~~~~~~~~~

Release 2.1 is the 4Kp30 grade of release 2.0: the same function at 135 MHz
(clk period 7.407 ns), with every read of the nine
RM_IHPSG13_1P_1024x64_c2_bm_bist taking two cycles. It is a drop-in for
release 2.0. The outline, ports, pin positions and pin order, the register
map and the scan ports are those of release 2.0, so the chip keeps its
floorplan and its driver. Its constraints are ``constraints/func_4k_135.sdc``
and ``constraints/shift_135.sdc``, and the chip must now close its own paths
to the block's ports at 135 MHz with the port budgets of release 2.0.

=================== ============================ ============================ ==============================================
item                release 2.0                  release 2.1                  what the chip changes
=================== ============================ ============================ ==============================================
clk                 115 MHz                      135 MHz                      the clock and the budgets at the block's pins
ID                  0x4944_0404                  0x4944_0504                  software accepts version 0x05
line latency        7 cycles from the request    8 cycles from the request    nothing: the raster stream allows 8
scan chains         6 of 1,186 and 2 of 1,185    see the hand-off chain file  the test program shifts the longest chain
layout              ``build/r20/11_eco``         ``build/r21/11_eco``
hand-off views      ``build/handoff_r20``        ``build/handoff_r21``
=================== ============================ ============================ ==============================================

Releases 1.0 to 2.0 can drop lines 0 to 2p-2 of a frame aborted in precinct
p, because an abort that arrives while hsynth still holds the last ops of
precinct p-1 clears them. Release 2.1 sends those lines.

Formats
^^^^^^^

Release 2.1 decodes every picture that release 2.0 decodes and, in
addition, 3840 x 2160 at 30 and 29.97 frames a second and 1920 x 1080 at
120. The line time of each format is given in cycles of the 135 MHz clock.
Sign-off holds the decoder to 2,000 cycles a line on a 3840-wide frame and
to 1,000 on a 1920-wide frame, and it measured 1,937 and 977.

================================ ========= ================= =========== ===========
format                           line time cycles at 135 MHz release 2.0 release 2.1
================================ ========= ================= =========== ===========
3840 x 2160, 30 frames a second  14.81 us  2,000             no          yes
3840 x 2160, 25 frames a second  17.78 us  2,400             yes         yes
1920 x 1080, 120 frames a second 7.41 us   1,000             no          yes
1920 x 1080, 60 frames a second  14.81 us  2,000             yes         yes
================================ ========= ================= =========== ===========

Outline and pins
^^^^^^^^^^^^^^^^

.. release 2.1 outline table, written by flow/release_compare.py

=============== ================================== ==================================
item            release 2.0                        release 2.1
=============== ================================== ==================================
die (um)        3,101.28 x 2,067.66                3,101.28 x 2,067.66
core (um)       15.36, 15.12 to 3,085.92, 2,052.54 15.36, 15.12 to 3,085.92, 2,052.54
die area (mm2)  6.412                              6.412
core area (mm2) 6.256                              6.256
=============== ================================== ==================================

Read from ``build/r20/11_eco.def`` (sha256 2b45369ead5d...) and
``build/r21/11_eco.def`` (sha256 ae58e3779c20...).

.. end of the release 2.1 outline table

.. release 2.1 pins table, written by flow/release_compare.py

===== ==== ============ ======== ======== ========== ======== ========
edge  pins first pin    2.0 (um) 2.1 (um) last pin   2.0 (um) 2.1 (um)
===== ==== ============ ======== ======== ========== ======== ========
west  85   rst_n        73.50    73.50    coef_valid 1,419.18 1,419.18
east  68   vid_tdata[0] 1,106.70 1,106.70 vid_tvalid 1,162.98 1,162.98
north 84   apb_paddr[0] 660.00   660.00   presetn    739.68   739.68
south 18   scan_en      1,572.00 1,572.00 test_mode  1,588.32 1,588.32
===== ==== ============ ======== ======== ========== ======== ========

Read from ``build/r20/11_eco.def`` (sha256 2b45369ead5d...) and
``build/r21/11_eco.def`` (sha256 ae58e3779c20...).

.. end of the release 2.1 pins table

Sign-off's frozen check holds the outline, the pin shapes and the pin order
to the release 2.0 layout, and ``make handoff-r21-ports`` checks the order on
each edge.

Clock arrivals
^^^^^^^^^^^^^^

The clock tree is new. Its root stands at the height of the clk sinks'
centre on the west edge of the gap between the macro columns, so the
arrivals at the port registers differ from those of release 2.0. The table
lists them, early and late, in ns.

.. release 2.1 arrivals table, written by flow/release_compare.py

====== =============== =============== =============== ===============
corner clk in 2.0      clk in 2.1      pclk in 2.0     pclk in 2.1
====== =============== =============== =============== ===============
slow   2.021 and 2.233 1.940 and 2.144 0.736 and 0.813 0.738 and 0.816
typ    1.308 and 1.446 1.261 and 1.394 0.471 and 0.521 0.471 and 0.521
fast   0.897 and 0.991 0.865 and 0.956 0.318 and 0.351 0.317 and 0.350
====== =============== =============== =============== ===============

Read from the functional SDCs of the hand-off of ``build/r20/11_eco`` with the
parasitics of ``build/signoff/neenah_idwt_4k`` and the hand-off of
``build/r21/11_eco`` with the parasitics of
``build/signoff/neenah_idwt_4k_135``.

.. end of the release 2.1 arrivals table

Workload power
^^^^^^^^^^^^^^

The power table gives the workload power at the typical corner on the
activity of the testbench, at each release's own clock. The 3840 figures
are those of the sign-off runs, whose workload decodes a frame of 3840 x 16
pixels at the full rate. The 1920 figures are taken over the 1920 x 16
frame of the full-rate 1280 run alone, from its first coefficient to its
last output line, the window being read from the run's port activity
(``make r20-power-1920-frame`` and ``make r21-power-1920-frame``).

.. release 2.1 power table, written by flow/release_compare.py

============================================== =========== =========== ======
power (mW)                                     release 2.0 release 2.1 change
============================================== =========== =========== ======
workload 3840 wide, typical corner             42.745      43.032      +0.7%
1920 frame of the rate1280 run, typical corner 44.557      45.142      +1.3%
============================================== =========== =========== ======

Read from the power checks of ``build/signoff/neenah_idwt_4k`` (test=workload,
typ_1p20V_25C), ``build/signoff/neenah_idwt_4k_135`` (test=workload,
typ_1p20V_25C), ``build/signoff/r20_power_1920_frame`` (test=rate1280,
typ_1p20V_25C) and ``build/signoff/r21_power_1920_frame`` (test=rate1280,
typ_1p20V_25C).

.. end of the release 2.1 power table

The tables of this section are written by ``flow/release_compare.py`` from
the DEFs, the hand-off SDCs and the sign-off and power reports of both
releases (``make handoff-r21-doc``), and ``make handoff-r21-doc-check``
compares them with the current views, making the power runs first.
``make handoff-r21-doc-check-bad`` raises the 3840 power figure by 0.001 mW
in a copy of this note and expects the check to fail on the power table.

Hand-off of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^

The views of release 2.1 are those of release 2.0 under the same file names,
in ``build/handoff_r21`` (``make handoff-r21``): GDS, LEF, Liberty at the
slow, typical and fast corners, netlists, SPEF, the SDC of each corner and
of shift, the chain file, the spare cell list (40 groups, none used),
``ports.tsv`` against release 2.0, the sky130 reference netlist and the
register comparison of the 2.1 copy. They come from the 2.1 layout
(``build/r21/11_eco`` and ``build/r21/12_final.gds``) and the parasitics of
the release 2.1 sign-off run in ``build/signoff/neenah_idwt_4k_135``, and
the hand-off refuses a sign-off run of another layout or GDS. ``make
handoff-r21-bad``, ``make handoff-r21-models-bad`` and ``make
handoff-r21-ports-bad`` refuse the faults of release 2.0's hand-off.

Pins
----

Pins are on Metal3 (west and east edges) and Metal2 (north and south edges),
grouped by interface.

====== ==================================================================
edge   pins
====== ==================================================================
west   clk and rst_n at the south end, then coef_* northward
east   vid_*
north  pclk, presetn, apb_*, irq
south  scan_en, scan_in[7:0], scan_out[7:0], test_mode
====== ==================================================================

The chip's clock pad should be placed near the southwest corner, since the
block's clock trunk starts at its clk pin there. Every input is budgeted
with an sg13g2_buf_2 driver and every output with a 10 fF load, so the chip
must drive and load the pins no worse than that, or place a repeater within
a short distance of the pin.

Clocks
------

========= ========= ======== ===========================================================
clock     period    in shift notes
========= ========= ======== ===========================================================
clk       8.695 ns  40 ns    core, from the chip's clock pad at the southwest corner
pclk      20 ns     40 ns    APB, asynchronous to clk in functional mode
========= ========= ======== ===========================================================

The clk trunk starts at the clk pin on the west edge within 60 um of the
south end, so the chip's clock pad or clock buffer should sit at the
southwest corner. pclk enters on the north edge and has a small tree of its
own. The chip balances its own tree against the block's insertion delay,
which the table gives from the block's pin to its registers on the signed
layout with sign-off's parasitics. The mean is over the registers at the
block's ports, which is where the port budgets are counted from.

====== ============================== ============================ ====================
corner clk, earliest and latest sink  clk, mean at port registers  pclk, mean at port
                                                                   registers
====== ============================== ============================ ====================
slow   2.096 and 2.458 ns             2.200 ns                     0.801 ns
typ    -                              1.412 ns                     0.513 ns
fast   0.894 and 1.065 ns             0.959 ns                     0.346 ns
====== ============================== ============================ ====================

The earliest and latest sinks are measured by the clock check over all 9,226
clk sinks, the nine SRAM clock pins included, and the means by sign-off's
clock check, both in sign-off run 8. The limit on insertion delay is 2.7 ns
and on core skew 0.6 ns; the skew is 0.362 ns at the slow corner and
0.171 ns at the fast one.

Release 1.1 keeps the clock tree and adds five sinks to existing leaves. Its
clock check (9,229 clk sinks, 1.1 sign-off run 1) gives the same figures:
2.096 to 2.458 ns and 0.362 ns of skew at the slow corner, 0.894 to 1.065 ns
and 0.171 ns at the fast one, and sign-off's means at the port registers are
unchanged.

In scan shift both clocks come from one tester source at 40 ns, on the same
edge.

Resets
------

rst_n resets the core (clk domain) and presetn the register block (pclk
domain). Each may be asserted asynchronously at any time, alone or together,
and is released inside the block through a two-stage synchronizer in its own
domain, so the chip needs no reset synchronizer of its own. Neither release
order matters to the block: after rst_n the core requests the current
configuration from the register block and waits for it, and after presetn
the register block sends its reset values to the core, effective at the next
start-of-frame beat. The usual order is presetn first, then the register
writes that configure and enable the block, then rst_n, and only then the
first coefficient beat. A port accepts no transfer while the logic behind it
is in reset (coef_ready and apb_pready are low). The interface specification
gives what each reset alone does.

test_mode passes both reset ports straight to the registers and must be 0 in
functional operation.

Scan
----

Every flop is a scan flop, and every clock gate takes scan_en on its test
enable, so all flops are clocked in shift. The layout stitches them into
eight chains.

================== =============================================================
signal             use
================== =============================================================
scan_en            1 during shift, 0 in functional operation and capture
test_mode          1 in shift and capture, hands rst_n and presetn to the tester;
                   0 in functional operation
scan_in[7:0]       chain inputs, south edge
scan_out[7:0]      chain outputs, south edge
================== =============================================================

========= ================ ================ ========== ======================================
chains    length in 1.0    length in 1.1    clocks     lockup latch
========= ================ ================ ========== ======================================
0, 1, 4   1,170            1,170            clk        none
2, 3, 5   1,170            1,171            clk        none
6         1,170            1,171            clk        none
7         1,170            1,171            clk, pclk  one, where the chain passes to pclk
========= ================ ================ ========== ======================================

In release 1.1 the three new clk flops are in chains 2, 3 and 5, the two new
pclk flops in chain 7, and the clk flop that stood ahead of chain 7's lockup
latch has moved to the end of chain 6.

A shift of every chain takes 1,170 cycles in release 1.0 and 1,171 in 1.1,
46.8 us at 25 MHz. The hand-off
view ``neenah_idwt.chains`` gives each chain's length, its clock crossings and
its first and last flops. The order between them follows the scan
connections of the netlist, which the scan shift simulation traces.

The chains take the clk flops first and then the pclk flops, and the one
chain that passes from clk to pclk does so through a lockup latch
(sg13g2_dllrq_1), because the two trees are not balanced against each other
in shift. Within a clock, each chain runs through the flops of one clock gate
before it moves to the next, so a shift hop seldom crosses between branches
of the tree. No chain ends on the first stage of a synchronizer.

In shift the tester drives clk and pclk from one source at up to 25 MHz,
holds rst_n and presetn high (inactive) and holds the functional inputs
(coef_*, vid_tready, apb_*) steady; the shift constraints bound their wire
delay only. No functional output is read during shift. The SRAM wrapper holds
the macros' enables low while scan_en is high, so shift neither reads nor
writes a macro. The scan shift simulation of the signed netlist shifts a
pattern through every chain and sees it at the chain's output after exactly
the chain's length.

Port budgets
------------

========= =========== ===================================================
ports     budget      meaning
========= =========== ===================================================
coef_*    3.5 ns      outside delay, inputs and outputs, against clk
vid_*     4.4 ns      outside delay, inputs and outputs, against clk
apb_*     9 ns        outside delay, inputs and outputs, against pclk
irq       9 ns        outside delay, against pclk
========= =========== ===================================================

Budgets are measured from the mean clock arrival at the block's port
registers.

Power
-----

The supply pins are TopMetal1 stripes, 2.2 um wide, running north to south
over the whole core height, VDD and VSS alternating every 37.8 um. Each net
has a pitch of 75.6 um.

===== ======== ============================== ==========================
net   stripes  centre lines, x from the west  y extent
===== ======== ============================== ==========================
VDD   33       66.76 um to 2,485.96 um        14.90 um to 1,682.73 um
VSS   34       28.96 um to 2,523.76 um        14.49 um to 1,682.32 um
===== ======== ============================== ==========================

The chip's TopMetal2 grid should run east to west across the block and drop
vias onto every stripe that it crosses. TopMetal2 belongs to the chip, and
the block draws nothing on it. The SRAM array supply VDDARRAY! is joined to
VDD inside the block.

The static IR-drop limit of 2.5% per rail is shared between the block and the
chip's grid, since their drops add. The specification gives the block 1.0%
(12 mV at 1.2 V) and leaves 1.5% (18 mV) to the chip from its pads to the
block's pins. Sign-off measures the block's drop with ideal supplies at all
TopMetal1 stripes, on the activity of the workload run.

===================================== ===================== ============
figure (sign-off run 8)               measured              limit
===================================== ===================== ============
static drop, VDD                      1.70 mV (0.142%)      1.0% block share
static drop, VSS                      1.12 mV (0.094%)      1.0% block share
power on the workload, typical corner 47.1 mW               -
of which clock tree                   9.1 mW                -
of which SRAMs                        8.0 mW                -
leakage                               0.015 mW              -
===================================== ===================== ============

The workload run streams a frame of 1920 x 16 pixels of 4:2:2 video
through the block at the full rate. Its activity has no cell delays, so
glitch power is not included.

Fill and design rules
---------------------

The block draws filler cells in every free site of its rows and no metal or
Activ fill of its own. The chip's fill may go over the block on every layer
that the kit's density rules ask for, as long as it keeps the block's
routing blockage (Metal1 to TopMetal1 over the whole outline in the LEF) out
of its own wiring, and is checked with the block in place.

Every sign-off run, the release run among them, checks the GDS with the
kit's KLayout DRC deck (590 rules) and LVS, with the SRAMs as black boxes.
The kit's extra rules, which the sign-off command leaves out above 10,000
cells (``[decks] extra_rules = false``), were run once on the released layout
with ``make drc-extra``: 272 more rules in six decks (wells, implants and
gate, latch-up, and the extended metal, via, fill and slot rules), no marker,
68 minutes (``runs/drc_extra.rst``). Metal and Activ density were not
checked, since the block draws no fill, and are left to the chip's fill and
its density check.

SRAM timing views
-----------------

The kit's SRAM Liberty quotes the ``A_DOUT`` load limit as a string
(``max_capacitance : "6.4e-14"``), which OpenROAD-based timers read as a
limit of about zero. Every stage of the flow and the hand-off models read a
copy made at build time, in ``build/flow/lib``, that gives the limit as
0.064 pF, and the chip's timer must do the same. Read with the kit's file,
the repairs put a buffer on every read data pin (556 of 576 in one layout),
which cost 4,035 um2 and 0.55 ns on the worst read path.

Hand-off views
--------------

``make handoff`` runs after ``make signoff`` and writes the views of both
releases. Those of release 1.0 (``make handoff-views`` alone) go into
``build/handoff`` and are described first. The layout is ``build/flow/11_eco``
and its GDS ``build/flow/12_final.gds``, which ``HANDOFF_LAYOUT`` and
``HANDOFF_GDS`` in ``flow/handoff.mk`` can change, for example to the output
of an engineering change. Every view comes from the sign-off run that ``make
signoff`` writes into ``build/signoff/neenah_idwt``, either from the layout and
GDS that it signed off or from its parasitics.

============================== ===================================== ================================ ======================================
file                           content                               written by                       from
============================== ===================================== ================================ ======================================
``neenah_idwt.gds``            merged layout                         copy                             ``HANDOFF_GDS``
``neenah_idwt.lef``            abstract: outline, signal pins,       ``flow/handoff_abstract.tcl``    ``HANDOFF_LAYOUT.odb``
                               TopMetal1 supply pins, antenna data,
                               Metal1 to TopMetal1 blocked
``neenah_idwt.v``              routed netlist without filler cells   copy                             ``HANDOFF_LAYOUT.v``
``neenah_idwt.pg.v``           the same with VDD and VSS ports, for  ``flow/handoff_abstract.tcl``    ``HANDOFF_LAYOUT.odb``
                               the chip's LVS
``neenah_idwt_slow.lib``       timing model of the functional mode   ``flow/handoff_timing.tcl``      ``HANDOFF_LAYOUT.odb``, the corner's
(and typ, fast)                                                                                       SPEF, ``constraints/func.sdc``
``neenah_idwt_slow.spef``      parasitics of every routed net        copy                             the sign-off run's ``parasitics``
(and typ, fast)
``neenah_idwt_func_slow.sdc``  functional constraints with the        ``flow/handoff_arrivals.tcl``,   ``constraints/func.sdc``,
(and typ, fast)                corner's clock arrivals               ``flow/handoff_sdc.py``          ``HANDOFF_LAYOUT.odb``, the corner's SPEF
``neenah_idwt_shift.sdc``      scan shift constraints                ``flow/handoff_sdc.py``          ``constraints/shift.sdc``
``neenah_idwt.chains``         each scan chain's length, clock       copy                             ``build/flow/6_scan_stitch.chains``
                               crossings and first and last flops
``neenah_idwt_sky130.v``       sky130 reference netlist              ``make synth-sky130``            the RTL
``registers/registers.tsv``,   register comparison of the IHP and    ``make register-compare``        ``build/flow/1_synth.v`` and the sky130
``registers/differences.txt``  sky130 netlists                                                        netlist
``neenah_idwt.spares``         releases 1.2 to 1.4: each spare cell  ``flow/spare_table.py``          ``HANDOFF_LAYOUT.def``
                               with its group, master, lower-left
                               corner in um and orientation, in 1.3
                               also whether it is used
``ports.tsv``                  release 1.4 only: edge, centre in um  ``flow/release_compare.py``      ``HANDOFF_LAYOUT.def`` and
                               and layer of every signal pin, beside                                  ``build/r13/13_metal.def``
                               those of release 1.3
============================== ===================================== ================================ ======================================

========= ================================ ======================================= ==============================
corner    standard cells                   SRAM                                    parasitics
========= ================================ ======================================= ==============================
slow      sg13g2_stdcell_slow_1p08V_125C   RM_IHPSG13_1P_512x64 slow_1p08V_125C    ``slow_1p08V_125C.spef``
typ       sg13g2_stdcell_typ_1p20V_25C     RM_IHPSG13_1P_512x64 typ_1p20V_25C      ``typ_1p20V_25C.spef``
fast      sg13g2_stdcell_fast_1p32V_m40C   RM_IHPSG13_1P_512x64 fast_1p32V_m55C    ``fast_1p32V_m40C.spef``
========= ================================ ======================================= ==============================

Release 1.1 has the same set of views in ``build/handoff_eco``, which
``make handoff`` writes after those of 1.0 (``make handoff-eco`` alone). They come from the ECO layout
(``build/eco/13_eco`` and ``build/eco/14_final.gds``), from the parasitics of
the release 1.1 sign-off run in ``build/signoff/neenah_idwt_eco``, from the
chain file that the ECO stage writes (``build/eco/13_eco.chains``), and from a
sky130 reference netlist and register comparison built from the patched copy
of the RTL. The same checks hold them to the DEF and the models to flat
timing (``make handoff-eco-bad`` and ``make handoff-eco-models-bad`` refuse
the same faults). On the layout of 1.1 sign-off run 1 the views matched the
DEF (254 pins, 38,177 nets) and the models read at most 24.0 ps pessimistic
(apb_pwrite hold, slow) and 5.5 ps optimistic (apb_prdata[0] setup, slow)
against flat timing.

Release 1.2 has the views of release 1.1 without the sky130 reference netlist
and the register comparison, since its RTL is that of 1.1, and adds the spare
cell list. ``make handoff`` writes them last into ``build/handoff_135``
(``make handoff-135`` alone). They come from the grade's layout
(``build/g135/11_eco`` and ``build/g135/12_final.gds``), from the parasitics of
the release 1.2 sign-off run in ``build/signoff/neenah_idwt_135``, from the
chain file of its scan stitch (``build/g135/6_scan_stitch.chains``) and from
its own constraints (``constraints/func_135.sdc`` and
``constraints/shift_135.sdc``). The same checks hold them to the DEF and the
models to flat timing, and ``flow/spare_table.py --check`` compares the spare
list with the DEF (``make handoff-135-bad`` and ``make handoff-135-models-bad``
refuse the same faults, and the former also a spare list with a cell moved, a
cell left out and a cell of another master). The LEF of release 1.2 differs
from that of 1.1 only in its antenna data.

Parasitics
~~~~~~~~~~

The SPEF files are copies of those of the newest complete sign-off run (one
with a ``report.json``) whose ``layout/final.def`` equals
``HANDOFF_LAYOUT.def``, so the views are timed on exactly what sign-off timed.
Without such a run ``make handoff`` stops with "no sign-off run in
build/signoff has the layout", and nothing is extracted in its place. The
sign-off extraction scales capacitance per corner in its ``*C_UNIT`` line,
which every SPEF reader must honour.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with several corners loaded the fast model takes
clock-to-output delays from the slow corner and hides hold misses at the chip
level. The models are written from a copy of ``constraints/func.sdc`` without
its ``set_driving_cell`` line, since the driver's delay would otherwise be
counted into every arc. The model writer leaves out exceptions with
``-through`` or ``-to``, so the bounds on ``scan_out`` and on the clock
crossings are not in the models. Shift mode has no model. The SRAM views are
run-time copies of the kit's, in ``build/flow/lib``, whose ``A_DOUT`` limit
is written as a number (0.064 pF) because the kit quotes it and the timer
then reads a limit of zero.

The setup and hold arcs already hold the block's 5% derates, and the
clock-to-output arcs are written without them. The chip's cell-delay derates
therefore apply to the block's instance as to any cell, as they do in the
model check below.

Constraints
~~~~~~~~~~~

The hand-off SDC files need nothing from the machine. The sign-off command's
procedures, which ``constraints/func.sdc`` sources, are left out, and each
port budget is written as a plain input or output delay against the clock's
ideal edge. The budgets count from the clock arrival at the register nearest
the mean, which differs by corner, so the functional mode has one SDC for each
corner. Input delays add the late arrival to the maximum budget and the early
arrival to the minimum, and output delays subtract them, which is how the
timer applies a reference pin.

====== ======================== ========================
corner clk, early and late (ns) pclk, early and late (ns)
====== ======================== ========================
slow   2.090 and 2.310          0.762 and 0.842
typ    1.342 and 1.483          0.488 and 0.540
fast   0.911 and 1.007          0.329 and 0.364
====== ======================== ========================

The figures are those of the signed layout (``build/flow/11_eco``) with the
parasitics of sign-off run 8, measured by ``make handoff`` at commit 0782a2d.
Each SDC names its reference register in a comment. In a
separate comparison at the slow corner, port slacks with the hand-off SDC were
within 0.6 ps of those with ``constraints/func.sdc`` and its reference pins at
every one of the 214 ports of the model check below. The port lists are
written out in full, every comment of the constraints is kept, so each
exception keeps its written reason, and ``set_propagated_clock
[all_clocks]`` follows the clocks. The shift SDC has no budgets against a
clock and serves every corner.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``flow/check_handoff.py`` compares the views with the DEF of the layout.

=========== ===================================================================
view        must have
=========== ===================================================================
GDS         the top cell ``neenah_idwt`` only, the DEF's outline, as many
            placed cells as the DEF has components, and no shape on
            TopMetal2 or TopVia2
LEF         the DEF's outline, every signal pin with its direction, layer
            and rectangle, the supply pins on the DEF's layers,
            obstructions on Metal1 to TopMetal1, and nothing on TopMetal2 or
            TopVia2
netlists    a port for every signal pin with its direction, and VDD and VSS
            in the supply netlist
Liberty     readable by ``sta``, with a port for every signal pin
SPEF        every net with two or more connections
SDC         no ``source``, sign-off procedure, reference pin or variable, and a
            comment right above every exception
chains      eight chains whose lengths differ by one flop at most, each of
            whose first and last flops is in the netlist
=========== ===================================================================

``make handoff-bad`` removes a pin, a port, a net, a supply port and two
comments from copies of the views, adds a TopMetal2 obstruction to the LEF and
a ``source`` line to the shift SDC, drops chain 3 from the chain file, and
expects the check to report each.

Model check
~~~~~~~~~~~

``flow/check_models.py`` times the slow and fast models against flat timing
of the routed layout, the routed netlist with the corner's SPEF and cell
libraries (the SRAM's from ``build/flow/lib``). Each model is timed as the
only instance of a wrapper with the block's ports. Both sides read the
corner's hand-off SDC, driver and derates included, so they see the same
port conditions. At every clocked input (coef_*, vid_tready, apb_*) and
output (coef_ready, vid_*, apb_*, irq), the worst setup and hold slack
against the port's own clock is taken on each side. The model must agree with
flat timing within 25 ps at every port, and a port that has a path on one
side only fails.

The model may read at most 25 ps more slack than flat timing, half the
50 ps hold uncertainty that every port check carries, so an optimistic error
leaves the other half of the uncertainty for the chip. It may read at most
50 ps less, since a pessimistic arc costs the chip margin but hides no miss.
The setup uncertainty is 260 ps. The differences come from the model's
tables, which hold each pin's load as one capacitance and are interpolated
between characterized slews. A single tolerance of 25 ps both ways was used
first and failed on the released layout at apb_pwrite, whose slow hold arc
reads 39.6 ps pessimistic; the split by direction followed.

======= ============ =================== ==================== ===================
corner  ports        setup, worst (ps)   hold, worst (ps)     ports compared
======= ============ =================== ==================== ===================
slow    inputs       +3.9 apb_pwdata[22] -39.6 apb_pwrite     120
slow    outputs      -5.5 apb_prdata[17] +4.1 apb_prdata[5]   94
fast    inputs       +3.3 apb_pwdata[23] -18.1 apb_pwrite     120
fast    outputs      -4.1 apb_pslverr    +3.1 apb_pslverr     94
======= ============ =================== ==================== ===================

A difference is the model's slack minus the flat slack, so a negative one is
pessimistic. The figures are from ``make handoff`` at commit 0782a2d on the
signed layout with the parasitics of sign-off run 8. Eighteen ports have no
clocked path on either side and are listed in the log: apb_prdata[15:11],
apb_pwdata[15:11] and apb_pwdata[31:28], and vid_tdata[31:30] and
vid_tdata[63:62]. The typical model is not checked.
``make handoff-models-bad`` raises the coef_sof setup arc of the slow model
by 0.1 ns, and then lowers it by as much, and expects the check to fail at
coef_sof both times, where it reads -98.0 ps and +69.2 ps.

Engineering changes
-------------------

The ECO stage (``flow/eco.tcl``, ``make eco``) is the last stage of the
layout flow, and the GDS, sign-off and the hand-off views read its layout
(``build/flow/11_eco``). It extracts the routed layout with the platform's
RC rules and times both modes at the slow and fast corners in one session. A
setup slack under 0.05 ns or a hold slack under 0.03 ns counts as a
violation, as does a slew or capacitance over its limit. The margins cover
the difference between this extraction and sign-off's, which read up to
40 ps more slack. The paths and limits of each scene are written into
``build/flow/11_eco.before.*``. When nothing fails, the stage writes
``11_eco.odb``, ``.def`` and ``.v`` as exact copies of ``11_final`` and logs
"nothing to repair".

When something fails, the fillers are removed, and ``repair_design``, setup
repair and hold repair run on incremental global routes. Unchanged cells are
locked during legalization, so only new, resized and repaired cells move. The
wires of every net whose pins changed or moved are removed and routed again,
antennas are repaired, and the fillers and supply connections are restored.
The stage stops without writing a layout if the router or the antenna check
leaves faults. Otherwise it writes the layout, extracts it and reports the
violations again. ``make eco-bad`` widens the hold uncertainty to 0.1 ns and
expects the stage to find hold misses and leave none.

Hold repair after global routing stops at real misses, because the global
routes overstate the clock skew by up to 0.1 ns, so the 0.03 ns hold margin
is added here on extracted wires. In run 6 the stage added 359 hold cells
and rerouted 734 nets. In the released layout it found nothing to repair.

Release 1.1 is a functional change made this way. Its RTL and testbench
changes are patches in ``eco/`` that ``make`` applies to a copy under
``build/eco/src``, never to ``rtl/`` or ``tb/``. The copy is synthesized with
the released script (``build/eco/1_synth.v``), and the equivalence checker
compares it with the released synthesis register by register, with
registers paired by name (``make eco-compare``). ``flow/eco_cones.py`` takes
the fan-in cones of every point that differs and of every new register from
the patched synthesis, down to registers, macros and ports, whose names the
layout keeps. ``flow/functional_eco.tcl`` (``make eco-layout``) builds those
cones in the released database under new names, reconnects the changed
pins, removes the gates left without a load, places the new cells with every
released cell locked, hangs each new register on an existing leaf net of its
own clock, inserts the new scan flops into the chains, routes the changed
nets incrementally, repairs slew, capacitance, fanout, setup, hold and
antennas, restores the fillers, and writes ``build/eco/13_eco``. The GDS is
``build/eco/14_final.gds``.

Release 1.1 has its own sign-off configuration
(``signoff/neenah_idwt_eco.toml``) with the same locked limits. Its
``[frozen]`` table holds ports, pins, pin order, outline, placement and the
clock tree to the released layout, and lists the removed gates and the added
registers by name with the reason. Its goals bound the cells added and
removed and the nets rerouted. ``make signoff`` signs off release 1.0 and
then release 1.1 from a clean checkout. The record of the change is in
``runs/eco_release_1_1.rst``.
