sky130 reference build
======================

The sky130 reference build synthesizes the same RTL as the IHP block for
SkyWater sky130 with the ``sky130_fd_sc_hd`` cells. It is synthesized only,
and it serves to show that the RTL does not depend on one kit: its netlist
must pass the top-level testbench, and its registers must match those of the
IHP netlist by name. Only the two wrappers differ between the kits
(``rtl/ihp`` and ``rtl/sky130``).

Memories and clock gates
------------------------

Each 512x64 array is built from two ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros side by side, the low macro holding bits 31:0 and the high macro
bits 63:32. Only the read-write port is used. The read port is tied off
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
instance that holds a memory macro or a clock gate cell. No register lies
inside a wrapper in either netlist. Both synthesis runs keep every register
under its RTL name and append the register's type (for example
``$_DFF_PP0_``), so registers are matched on the name without that suffix.
The two sets must be equal. For each register the comparison records:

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
