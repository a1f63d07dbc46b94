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

Runs
----

Four runs of the stage decided something. Each was followed by sign-off or
by the floorplan check on its layout.

1. Hold repair at the ECO's margin of 0.03 ns on incremental global routes
   added 97 hold cells, all on released paths (SRAM data and address inputs,
   vid_tdata, vlift registers) that the extracted layout meets. The global
   routes overstate the clock skew, as in the routing stage, so hold is now
   repaired there at the routing stage's margin and judged on the extracted
   layout afterwards. The next run added no hold cell.
2. Sign-off (with the released testbench, so its bench checks failed as
   expected) failed parasitics on 20 nets, all at pins of the new
   registers::

       fail slow_1p08V_125C: 20 of 38178 loaded nets have no or partial parasitics (unrouted or open?)

   The new registers were created with plain brackets in their names, while
   the database holds every other register with escaped brackets, so the
   parasitics' writer and reader took ``[3]`` for a bus index. The stage now
   escapes them.
3. Sign-off with the patched testbench passed every check but record, which
   had no row for release 1.1 yet. The floorplan check on the same layout
   failed: the two new pclk registers took the scan enable net of a
   neighbour, which then had 10 loads against the limit of 8. Each new
   register now takes the nearest scan enable net with room.
4. The released layout of 1.1: sign-off run 1 of release 1.1, below.

Results
-------

The stage ran in 51 s at 4 threads. Its own figures, on its own extraction
scaled to each corner:

=============== ================= =================
scene           before (ns)       after (ns)
=============== ================= =================
func slow setup +1.141            +0.981
func fast hold  +0.054            +0.034
shift slow setup +1.845           +1.845
shift fast hold +0.078            +0.078
=============== ================= =================

The worst setup path after the change is a new one, held[4] to flags[4]
through the event sender's send logic, whose three clk registers sit 420 to
540 um from their fan-in. Sign-off reads it with more slack, and its worst
setup path stays the released one. The worst fast hold path after the
change is a released one (strip bank 4 address to its SRAM), which the
stage's before figures leave out. Sign-off reads it at +0.035 ns in both
releases. Why the stage's first timing misses it was not examined.

Sign-off run 1 of release 1.1 (commit 74d414e with the layout of this
record, working tree, ``--record``) gave SIGNOFF PASS with lock judged and
30 checks passed.

=============================== ================== =================== ============
figure                          release 1.0        release 1.1         plan
=============================== ================== =================== ============
setup slack, func slow          +1.145 ns          +1.145 ns
hold slack, func fast           +0.035 ns          +0.035 ns
setup and hold, shift           +1.833 / +0.085    +1.823 / +0.085
cells added                     -                  85                  140 at most
cells removed                   -                  24                  30 at most
cells resized                   -                  8
cells moved                     -                  0
nets rerouted                   -                  286                 350 at most
placed cells                    37,426             37,487
synthesized cells (all)         26,633             26,711
cells counted by the size check 25,331             25,229
power, typical, workload        47.1 mW            47.1 mW
IR drop                         0.142%             0.142%
=============================== ================== =================== ============

The 85 added cells are the 65 cone gates, the 5 registers and 15 buffers of
the slew, capacitance and fanout repair. No hold cell and no antenna diode
was needed. The 24 removed cells are the dead gates of the plan, each listed
in the ``[frozen]`` table under the point whose released cone it belonged
to.
