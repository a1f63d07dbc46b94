sky130 reference build
======================

The sky130 reference build synthesizes the same RTL as the IHP block for
SkyWater sky130 with the ``sky130_fd_sc_hd`` cells. It is synthesized only,
and it serves to show that the RTL does not depend on one kit: its netlist
must pass the top-level testbench, and its registers must match those of the
IHP netlist by name, apart from the depth selects of the release 2.0 memory
wrappers. Only the wrappers differ between the kits (``rtl/ihp`` and
``rtl/sky130``).

Memories and clock gates
------------------------

In releases 1.0 to 1.5, each 512x64 array is built from two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros side by side, the low macro
holding bits 31:0 and the high macro bits 63:32. Only the read-write port is
used. The read port is tied off
(``clk1`` low, ``csb1`` high), and the write mask is tied to all ones
because no memory is written partially. As in the IHP wrapper, the chip
select and write enable are held inactive while scan_en is high.

============================ ===================================== ==========================================
item                         IHP                                   sky130
============================ ===================================== ==========================================
memory macro                 RM_IHPSG13_1P_512x64_c2_bm_bist, 9    sky130_sram_2kbyte_1rw1r_32x512_8, 18
clock gate cell              sg13g2_slgcp_1                        sky130_fd_sc_hd__sdlclkp_1
cell library for synthesis   sg13g2_stdcell, slow 1.08 V 125 C     sky130_fd_sc_hd, ss 100 C 1.60 V
memory library               slow 1.08 V 125 C                     TT 1.8 V 25 C (the only view)
============================ ===================================== ==========================================

The OpenRAM model of the sky130 macro latches its inputs on the rising edge
of ``clk0`` and drives ``dout0`` 3 ns after the falling edge. At 8.695 ns
the read data is therefore valid 1.3 ns before the next rising edge, which
keeps the one-cycle read latency of the wrapper. Between reads the model
drives ``dout0`` unknown from 1 ns after each rising edge, so a register that
took read data later than the cycle after the read would fail here, even
though the IHP macro holds its output.

Synthesis
---------

``make synth-sky130`` writes ``build/flow/sky130/synth.v`` with the same
synthesis script as the IHP build. The scan flops (``sdf*``, ``sedf*``) are
not used, since the reference build gets no scan. The constraints are a copy
of ``constraints/func.sdc`` whose port driver is ``sky130_fd_sc_hd__buf_2``.

=================== ============ ============
figure              IHP          sky130
=================== ============ ============
cells               26,671       23,102
registers           9,359        9,359
clock gates         158          158
area (mm2)          1.973        5.408
macro area (mm2)    1.351        5.122
=================== ============ ============

Release 1.1 has a reference build of its own, made from the patched copy
of the RTL under ``build/eco/src`` and never from ``rtl/``.
``make eco-synth-sky130`` writes ``build/eco/sky130/synth.v``. Its netlist
runs under the patched testbench with every run that ``eco/design.json``
lists (``make sky130-bench-eco``), and its registers are compared with the
release 1.1 IHP synthesis (``make register-compare-eco``).

Gate simulation
---------------

``make sky130-bench`` builds the top-level testbench (``tb/neenah_idwt_tb.sv``)
around the sky130 netlist in Verilator, with the kit's functional cell models
(``primitives.v`` and ``sky130_fd_sc_hd.v``, with ``FUNCTIONAL`` defined and
``UNIT_DELAY`` empty) and a copy of the OpenRAM model with its access messages
turned off. Registers start from random values. The runs are listed in
``SKY130_RUNS`` and default to the short ones.

Register comparison
-------------------

``make register-compare`` reads both gate netlists and the Liberty of each
kit, and takes every flop and latch outside the wrappers. A wrapper is an
instance that holds a memory macro or a clock gate cell. In releases 1.0 to
1.5 no register lies inside a wrapper in either netlist. Both synthesis runs
keep every register under its RTL name and append the register's type (for
example ``$_DFF_PP0_``), so registers are matched on the name without that
suffix. The two sets must be equal, apart from the nine depth selects of
release 2.0 described below. For each register the comparison records:

============ ===============================================================
attribute    taken from
============ ===============================================================
reset        the cell's clear or preset pin, or ``tied`` where that pin is
             held inactive by a tie cell or a constant
scan         a scan data or scan enable pin on the cell
polarity     whether the net named after the register is the cell's output
             or its inverse, or else the cell's reset value against the
             RTL reset value in the type suffix
edge         the clock edge of the cell
enable       a built-in enable pin, or enable logic in front of the cell
============ ===============================================================

Every difference in these attributes falls into one of the kinds below. The
comparison fails on a kind that this table does not name, and on a register
that is found in one netlist only. Its lists are in
``build/checks/registers/differences.txt`` and ``registers.tsv``.

================================ ========== =================================================================
difference (IHP / sky130)        registers  reason
================================ ========== =================================================================
``reset: tied clear / none``     8,200      The IHP cell set offers only flops with a reset
                                            (``sg13g2_dfrbpq_1``), so a register without a reset in
                                            the RTL gets one with RESET_B tied high. sky130 uses
                                            ``dfxtp``, which has no reset. Both keep their state
                                            through a reset, as the RTL does.
``reset: clear / preset``        15         These registers reset to 1. sky130 uses ``dfstp``, whose
                                            preset sets them. The IHP library has no flop that sets on
                                            reset apart from the scan flop ``sg13g2_sdfbbp_1``, so the
                                            IHP netlist clears a flop that holds the complement.
``polarity: inverted / true``    15         The same 15 registers. The IHP flop stores the inverse,
                                            with an inverter at D and one at Q, so every reader sees
                                            the RTL value. In shift, the IHP scan chains carry the
                                            complement of these bits.
``enable: logic / cell``         5          sky130 maps the event flags of ``u_regs.u_events``
                                            (``flags[3:0]`` and ``flags_seq``) to ``edfxtp``, a flop
                                            with an enable mux built in. The IHP library has no such
                                            flop, and the mux is a separate gate.
================================ ========== =================================================================

The counts are those of release 1.0. Release 1.1 adds five registers, and
its comparison (``make checks-eco``) counts 8,201 of the first kind, because
the new ``u_regs.u_events.flags[4]`` has no reset, and 6 of the last, because
sky130 maps that flag to ``edfxtp`` as well. The other new registers
(``u_raster.frame_start``, ``u_regs.irq_status[3]``, ``u_regs.irq_enable[3]``
and ``u_regs.u_events.held[4]``) reset to 0 in both kits and add no
difference.

The 15 registers that reset to 1 are all in ``u_regs``: the stages of the
synchronizers ``u_running_sync``, ``u_event_request_sync``,
``u_events.u_ack_sync``, ``u_holder.u_request_sync`` and
``u_snapshot.u_ack_sync``, and ``event_ack``, ``flush_request``,
``u_holder.ack``, ``u_snapshot.after_reset`` and ``u_snapshot.send_wanted``.

No register differs in its clock edge or in scan. Neither synthesized
netlist has scan flops, because the IHP flow swaps its flops for
``sg13g2_sdfrbpq_1`` in the layout and the sky130 build excludes them.

4K derivative (release 2.0)
---------------------------

Release 2.0 has a reference build of its own, made from the 2.0 copy of the
RTL under ``build/r20/src`` and never from ``rtl/``. Its wrapper
``sram_1024x64`` builds each 1024x64 array from four
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, two deep and two wide. Address
bit 9 selects the depth row (``depth[0]`` or ``depth[1]``) through the chip
selects, and in each row the low macro holds bits 31:0 and the high macro
bits 63:32. Only the read-write port is used, the read port and write mask
are tied as in the 512x64 wrapper, and the chip selects and write enable are
held inactive while scan_en is high.

The read data is taken from the row that was read. The wrapper keeps that
row in a register, ``read_upper``, loaded with address bit 9 on every read
outside scan shift, because the address input may already hold the next
access in the cycle in which the data is taken. The depth select is the only
register that the reference adds, one in each of the nine wrappers, and the
only register difference from the IHP netlist, whose wrapper holds none.

=================================== ================= ==================
figure, release 2.0                 IHP               sky130
=================================== ================= ==================
memory macros                       9                 36
cells, memory macros included       30,837            26,837
registers                           9,486             9,495
clock gates                         158               158
area (mm2)                          3.040             10.557
macro area (mm2)                    2.376             10.243
=================================== ================= ==================

``make r20-synth-sky130`` writes ``build/r20/sky130/synth.v`` with the
script and constraints of the released reference build. Its netlist runs
under the 2.0 testbench with every run that ``eco/release_2_0/design.json``
lists (``make sky130-bench-r20``), and its registers are compared with the
2.0 IHP synthesis (``make register-compare-r20``).

In the 1024x64 reference the instances that hold the macros, and so the
wrappers of the comparison, are the depth rows ``u_sram.depth[0]`` and
``u_sram.depth[1]``, which hold no register. The depth select sits in
``u_sram`` beside them, so the comparison takes it as a register that only
the sky130 netlist holds. ``make register-compare-r20`` accepts exactly nine
such registers, those named ``*.u_sram.read_upper``, and fails on any other
number, and every other register must be found in both netlists. ``make
register-compare-r20-bad`` renames one depth select as if it stood outside
its memory wrapper (``u_strip.bank[2].read_upper``), and the comparison must
refuse it. The other differences are of the kinds in the table of the
register comparison above.

=================================== ===========
difference (IHP / sky130)           registers,
                                    release 2.0
=================================== ===========
``reset: tied clear / none``        8,266
``reset: clear / preset``           15
``polarity: inverted / true``       15
``enable: logic / cell``            6
only in the sky130 netlist          9
=================================== ===========
