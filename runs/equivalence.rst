Register next states left open by sign-off run 4
=================================================

The rtl check of sign-off run 4 compares the synthesized netlist
(``build/flow/1_synth.v``, sha256 ``f106be0b747048e5...``) with the RTL. It
passed, but six of its 30,815 compare points were settled only by simulation::

   registers  9414 of 9420 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note       not a full proof: 6 of 30815 compare points rest on 20000 random
              cycles (u_hsynth.u_lanes.head_index[8], u_hsynth.u_order.beats[14],
              u_hsynth.u_order.beats[15] and 3 more)

The six registers
-----------------

``beats`` holds the beat count of each of the eight bands of a component,
``(band_length + 3) >> 2``, loaded in the setup steps of each component. It
is flattened as ``beats[8*band + bit]``, so the five open bits are the top bits
of the LL5, H5 and H4 counts. ``head_index`` is the index of the op held in
front of the lifting lanes.

==================================== ================= ======================= ==========================================
register                             RTL value         netlist next state      reads
==================================== ================= ======================= ==========================================
``u_hsynth.u_lanes.head_index[8]``   ``op_index[8]``   tie-low cell            nothing
``u_hsynth.u_order.beats[6]``        LL5 count, bit 6  30 cells                ``comp``, ``luma_size`` and ``chroma_size`` [63:55]
``u_hsynth.u_order.beats[7]``        LL5 count, bit 7  31 cells                ``comp``, sizes [64:55]
``u_hsynth.u_order.beats[14]``       H5 count, bit 6   32 cells                ``comp``, sizes [53:45]
``u_hsynth.u_order.beats[15]``       H5 count, bit 7   33 cells                ``comp``, sizes [54:45]
``u_hsynth.u_order.beats[23]``       H4 count, bit 7   32 cells                ``comp``, sizes [43:34]
==================================== ================= ======================= ==========================================

With four lanes the gearbox passes the beat index straight through as
``{1'b0, beat_index}``, so ``op_index[8]`` is a constant 0 in the RTL as well.

Synthesis did nothing unusual to these registers. Its register list shows
all six as kept under their RTL names with the same polarity, and they share
the clock gate and the tied reset pin of the other bits of their vectors. The
logic in front of each ``beats`` bit is a 2-way select of one level size and an
increment by three, with no use of don't-cares or of unreachable states.

Why the check stops there
-------------------------

The logic is not what stops it. With every register cut, the six next states
make one SAT problem of 1,284 variables and 3,193 clauses, which is closed at
once (next section). No reachable-state invariant is needed, because the
netlist agrees with the RTL for every value of the registers that feed it.

The ABC sweep of the check did not leave them open either. Its log holds the
command (``&fraig -x -C 3000; &sat -a -z -C 3000``) and ``# DONE``. The
remainder it wrote, ``abc.rest.aig``, still has 9,051 inputs and 7,953 outputs
but no AND node, and ``abc.cases`` holds no case. The six points were therefore
set apart by another step of the check, which was not examined.

The one property that the six share is that each holds 0 in every reachable
state after its first load. ``head_index[8]`` is only ever loaded with 0. The
level sizes are the 11-bit width halved with rounding up, so level 5 is at most
64, level 4 at most 128 and level 3 at most 256, and the top count bits above
stay 0. Evaluating the size and count formulas of the RTL over all 2,048 widths
shows ``beats`` bits 5, 6, 7, 13, 14, 15, 22, 23 and 31 never set. A register
that never changes gives random cycles nothing to compare, which may be why a
simulation step classed these points apart. Bits 5, 13, 22 and 31 never change
either and were proved, so this does not explain the whole selection.

Proof
-----

``make equiv-points`` proves the six next states against the RTL with an open
prover. Yosys reads the RTL with read_slang and the netlist with the cell
functions of the slow Liberty file. Every register bit that has the same name
in both designs (9,257 bits) is cut, its output becoming a free input and its
next state an output. Only the six next states are kept, clock gates and
macros are left out, and a miter of the two designs goes to the SAT solver.
The step refuses to run when a point is missing from either design, or when a
register without a partner is left in a point's logic. The claim is therefore
combinational and stronger than equality in reachable states. The six points
rest on 62 register bits (``comp[1:0]`` and bits 34 to 64 of ``luma_size`` and
``chroma_size``), all of which sign-off proved.

``make equiv-points-bad`` runs the same proof on a copy of the netlist in which
an added inverter drives the D pin of ``beats[6]``. It must end with a model.

=============================== ===================================== =============================== ========
run (commit d7502e1)            netlist                               result                          wall
=============================== ===================================== =============================== ========
``make equiv-points``           ``1_synth.v`` of run 4                no model, SUCCESS, exit 0       34 s
``make equiv-points-bad``       the same with ``beats[6]`` inverted   model found, FAIL (gold 1,      38 s
                                                                      gate 0 at ``beats[6]``)
=============================== ===================================== =============================== ========

::

   point proof of build/flow/1_synth.v: exit 0 after 34 s
   Solving problem with 1284 variables and 3193 clauses..
   SAT proof finished - no model found: SUCCESS!

The project's equivalence checker was also run by hand on the same netlist
(scan outputs taken off as in the placed-netlist job, commit e7334c2). With the
job of the placed netlist, where registers are free and the claim covers the
outputs and macro pins, it proved the netlist equivalent in 14 s. With
registers paired one to one it gave no answer after 112 s, because 23
registers of the reference have no partner (among them the constant bit 65 of
``luma_size`` and ``chroma_size``, which synthesis removed) and 282 points rest
on them. The checker has no way to name single compare points, so the open
prover carries the proof of the six.

What remains
------------

None of the six points remains open. The proof covers next states only. Their
clocks and resets were proved by sign-off (9,368 of 9,368) and were not checked
again. It was run on the synthesized netlist, not on the placed one, and the
sign-off check itself is unchanged, so its note will still count the six points
as resting on random cycles. The reachable value 0 of these registers is
derived above, not proved, and no proof uses it. The two runs of the
equivalence checker are not in a make target.
