Release 1.1 functional ECO
==========================

Release 1.1 adds the start-of-frame interrupt (IRQ_STATUS and IRQ_ENABLE bit
3, ID version 0x02) as a functional ECO on the routed layout of release 1.0.
The frozen RTL, testbench and scripts stay as released. The RTL change is
``eco/rtl.patch`` and the testbench change ``eco/tb.patch``. ``make`` applies
both to a copy under ``build/eco/src`` and synthesizes that copy with the
released synthesis script and settings. The ECO stage
(``flow/functional_eco.tcl``) then edits the released database
``build/flow/11_eco.odb``, which ``make`` rebuilds from the frozen files.

Changed points
--------------

The changed registers come from a register-by-register comparison of the
released and the patched synthesis, not from reading the patch. A first try
cut every register in both netlists and proved each pair of next-state
functions with Yosys's ``equiv_simple``. It ran 14 minutes and left 2,075 of
21,694 points unproven, almost all in hsynth, vlift and strip, which the patch
does not touch. The local proof gives up on deep cones, so an unproven point
there says nothing about a change, and the try was dropped.

The equivalence checker, with registers paired by name (``tools/eco.mk``),
compared 31,221 points of the released netlist with 31,236 of the patched one
in 34 s. It found 15 points that differ and the 5 new registers without a
partner. Its list of differing points is a diagnosis that the checker marks
as unchecked. The completeness of the list is therefore shown afterwards, by
sign-off's equivalence of the ECO netlist against the patched synthesis.

====================================================== ===========================================
changed point                                          cause
====================================================== ===========================================
u_regs.u_events.request, flags[3:0], flags_seq (D)     send now also reads held[4]
u_regs.u_holder.ack, cfg_ok (D)                        events_idle now also reads held[4]
u_regs.u_holder.u_capture_gate (enable)                events_idle, as above
u_regs.irq (D)                                         four bits of status and enable
u_regs.read_low[3] (D)                                 IRQ_STATUS and IRQ_ENABLE bit 3
u_regs.read_low[8], read_low[9] (D), apb_prdata[8:9]   ID version 0x01 to 0x02
====================================================== ===========================================

The event sender's held[3:0] are not on the list. When only held[4] is set
and the channel is free, the new send loads held with the raised events,
while the old logic merged them into an empty held, which gives the same
value.

Plan
----

The figures below come from the comparison and from the cone extraction
(``flow/eco_cones.py``), which ran before the first layout run. This record
was written after that run. The goals of ``signoff/neenah_idwt_eco.toml`` are
set from the plan, not from the run.

========================= ========= =====================================================
item                      plan      how it was counted
========================= ========= =====================================================
cone gates                65        fan-in of the 13 pins and 5 new registers, down to
                                    registers and ports, in the patched synthesis
new registers             5         frame_start, held[4], flags[4] on clk,
                                    irq_status[3], irq_enable[3] on pclk
dead gates                24        released gates whose every load is a changed pin,
                                    counted in the released synthesis
repair buffers            up to 30  slew and fanout on the new nets and on ports that the
                                    cones load
hold buffers              up to 30  new paths at the fast corner
antenna diodes            up to 10  new nets
cells added (goal)        140       70 + 30 + 30 + 10
cells removed (goal)      30        24, and up to 6 repair buffers on the released cones
nets rerouted (goal)      350       about three nets for each added cell, plus the clock
                                    leaves, scan hops and nets that the cones load
========================= ========= =====================================================

Placement, clocks and scan
--------------------------

Each new cell starts at the mean position of the placed cells that it
connects to, and new neighbours settle in eight rounds of averaging. Every
released cell is locked while the legaliser places the new ones. One
inverter moved 208 um because the rows around the register block are full.

A new register goes on an existing leaf net of its own clock, ungated like
the register, with fewer than 8 sinks. The register is then put beside that
leaf's buffer, so that the long new wire carries data and not the clock. The
two pclk registers found room on the leaf of their neighbours, about 80 um from
their fan-in. Every ungated clk leaf near the event sender has 8 sinks, so the
three clk registers sit 420 to 540 um from their fan-in, which costs no slack
that matters at 8.695 ns.

The APB domain's 153 flops and the two new pclk flops are in chain 7, after its
lockup latch. The core flop right ahead of the latch
(``u_hsynth.u_lanes.context_high[25]``) moves to the end of chain 6, and the
three new clk flops go into chains 2, 3 and 5, each after the nearest flop of
its domain. The chains end as five of 1,171 and three of 1,170.

Results
-------

The ECO stage ran in 51 s at 4 threads. The stage's own figures, on its own
extraction scaled to each corner:

=============== ================= =================
scene           before (ns)       after (ns)
=============== ================= =================
func slow setup +1.141            +1.141
func fast hold  +0.054            +0.034
shift slow setup +1.845           +1.845
shift fast hold +0.078            +0.078
=============== ================= =================

The new worst hold path at the fast corner is one of the new ones, and it
meets the ECO's hold margin of 0.03 ns, so no hold cell was added. The repair
of slew, capacitance and fanout added 16 buffers.
