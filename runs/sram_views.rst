SRAM views in every stage
=========================

The kit's SRAM Liberty gives the ``A_DOUT`` load limit as a quoted string
(``max_capacitance : "6.4e-14"``), which the timer reads as a limit of about
zero. Until sign-off run 5 only the ECO and hand-off stages read the run-time
copy in ``build/flow/lib``, which gives the limit as 0.064 pF. Placement,
clock-tree and routing repairs read the kit's file, and each of them saw every
read data net over its limit.

Cause
-----

``make macro-outputs`` (``scripts/macro_outputs.tcl``) follows each ``A_DOUT``
net through buffers and inverters to the logic that it feeds and times the
read paths at the slow corner. On the layout of sign-off run 5 (commit
1f54884, timed with the parasitics of sign-off run 4, whose DEF is the same),
556 of the 576 read data pins had a repeater, every one an ``sg13g2_buf_1``,
and that small buffer then drove the long wire to the capture flop::

    u_vlift.u_linemem.bank[0].u_sram.u_macro/A_DOUT[31]   6.765   8.657 ^
    rebuffer21039/X (sg13g2_buf_1)   cap 0.118  slew 0.750   0.605   9.262 ^
    u_vlift.u_linemem.bank[0].captured[31]$_DFF_P_/D         0.060   9.323 ^
    slack (MET)                                                      0.584

The macro's own output drives 0.118 pF far faster than a ``buf_1`` does, so
the zero limit cost both area and read-path delay.

Fix
---

``flow/settings.tcl`` now takes the SRAM views of every stage from
``build/flow/lib``, and synthesis and the clock check read the same copies.
The copies are derived from the kit's files at build time and are never
committed. The rebuild gave sign-off run 6 (commit 9529cd5, working tree).

Result
------

Both columns are read at the slow corner with the sign-off run's own
parasitics of each layout.

=================================== =================== ===================
figure                              run 5 (1f54884)     run 6 (9529cd5)
=================================== =================== ===================
read data pins with a repeater      556 of 576          1 of 576
repeaters on read data nets         556 ``buf_1``       1 ``buf_8``
their area                          4,035 um2           24 um2
read data wire delay, mean          0.117 ns            0.001 ns
read data wire delay, worst         0.665 ns            0.207 ns
worst read path slack               +0.584 ns           +1.131 ns
worst setup slack (sign-off)        +0.583 ns           +0.697 ns
placed cells                        38,020              37,685
=================================== =================== ===================

The one ``buf_8`` left is a setup repair on ``A_DOUT[24]`` of line-memory
bank 0, not a load-limit repair.

Ten worst setup endpoints before (run 5 layout)::

    0.584  u_vlift.u_linemem.bank[0].u_sram.u_macro/A_DOUT[31] -> u_vlift.u_linemem.bank[0].captured[31]
    0.925  u_hsynth.u_order.lookahead[1] -> u_hsynth.u_order.stage_full3
    1.057  u_hsynth.u_order.stage_t3[2] -> u_hsynth.u_order.target_next[0]
    1.064  u_hsynth.u_order.stage_t3[2] -> u_hsynth.u_order.target_next[3]
    1.071  u_hsynth.u_order.stage_t3[2] -> u_hsynth.u_order.target_next[4]
    1.072  u_vlift.tag_c[41] -> u_vlift.low_d[28]
    1.079  u_hsynth.u_order.stage_t3[2] -> u_hsynth.u_order.target_next[6]
    1.088  u_hsynth.u_order.stage_t3[2] -> u_hsynth.u_order.target_next[5]
    1.094  u_strip.u_write.main_item[18] -> u_strip.bank[4].u_queue.u_entry_0_gate.u_cell/GATE
    1.120  u_hsynth.u_order.stage_t3[2] -> u_hsynth.u_order.target_next[1]

Ten worst setup endpoints after (run 6 layout)::

    0.696  u_hsynth.u_align.hv_comp[1] -> u_vlift.u_linemem.bank[0].address[7]
    0.819  u_hsynth.u_align.hv_comp[1] -> u_vlift.u_linemem.bank[0].address[6]
    0.849  u_vlift.tag_c[41] -> u_vlift.low_d[24]
    0.945  u_hsynth.u_align.hv_comp[1] -> u_vlift.u_linemem.bank[2].address[8]
    0.972  u_hsynth.u_align.hv_comp[1] -> u_vlift.u_linemem.bank[3].address[8]
    1.015  u_hsynth.u_order.lookahead[1] -> u_hsynth.u_order.stage_full3
    1.022  u_hsynth.u_align.hv_comp[1] -> u_vlift.u_linemem.bank[0].address[8]
    1.054  u_strip.u_write.main_item[19] -> u_strip.bank[3].u_queue.u_entry_0_gate.u_cell/GATE
    1.057  u_hsynth.u_order.beats[46] -> u_hsynth.u_order.entry[47]
    1.068  u_hsynth.u_align.hv_comp[1] -> u_vlift.u_linemem.bank[0].address[5]

Register suffixes (``$_DFF_P_/D`` and the like) are left out. The read path
left the top ten; the worst path now runs from the column-order register in
hsynth to the line-memory address, which was not in the ten before and has
0.70 ns to spare.

Hold
----

The same rebuild moved hold repair after global routing to a margin just
below zero. With the old margin of 0.03 ns, and with a margin of exactly
zero, the repair padded every endpoint that met hold narrowly on the global
routes (1,390 and 1,496 cells in two runs), whose clock skew reads up to
0.1 ns above the extracted layout's (0.272 against 0.162 ns at the fast
corner). The ECO stage now adds the 0.03 ns margin on extracted wires, which
took 359 cells in run 6. Hold cells in the whole layout were 1,692 in run 5
and 1,961 in run 6, with 533 in shift mode against 411.
