4K derivative (release 2.0)
===========================

Release 2.0 is release 1.5's function widened to pictures of 3840 samples on
nine RM_IHPSG13_1P_1024x64_c2_bm_bist macros at 115 MHz, laid out anew on an
outline of its own. Its RTL is ``eco/release_2_0/rtl.patch`` (commit
3f0b5fd), its testbench patch ``eco/release_2_0/tb.patch`` (55a3d00), and
its flow is the release flow with ``eco/release_2_0/settings.tcl`` read after
the base and grade settings. A layout run from synthesis to GDS took about
five minutes on four threads, and a sign-off run about 22 minutes.

First synthesis
---------------

The first synthesis of the 2.0 copy at 8.695 ns gave 30,837 cells (30,828
without the macros) and 9,486 registers, against 30,315 cells and 9,365
registers for release 1.5 and the plan's 30,000 cells. The 121 new registers
are the widened counters, addresses and tags (hsynth 63, strip 27, vlift 15,
line memory 8, registers 5, hsynth's top 3). The 2,839 isolating cells of
release 1.5 stay, since no isolated group was widened. The count is held in
CI by ``make r20-synth-count``. The sky130 reference synthesis gave 26,837
cells and 9,495 registers, the nine more being the depth selects
``u_sram.read_upper`` of the memory wrappers (``make
register-compare-r20``).

Testbench at RTL freeze
-----------------------

The patched testbench keeps the twelve runs. Its workload run takes 37,210
cycles and decodes 3840 x 16; rate1280 takes 26,297 cycles and goes on to a
1920 x 16 frame, and sizes 30,779. Timed before RTL freeze against
sign-off's 40 seconds for all runs together:

=================================== ==========================
bench on                            time for the twelve runs
=================================== ==========================
release 1.5 RTL (for comparison)    5.0 s
release 2.0 RTL                     6.3 s (7.9 s, loaded machine)
release 2.0 synthesized netlist     9.7 s a start (four starts)
=================================== ==========================

Coverage on the 2.0 copy reached 99.64% of lines and 99.67% of branches.
The mutant draw on the RTL of 3f0b5fd with the bench of 55a3d00 caught 27 of
30 over all modules (bar 26) and 17 of 20 in control logic (bar 14). The six
survivors are those of release 1.5: a lookahead bank read whose data is
unused, a tail-index bit that only reaches a count overridden by its full
flag, the chroma pixel gate's test pin, a head-context term that the band
order never needs, a line-memory read by an abort marker, and a gate enable
of a register that reloads its own value. None can be seen at the ports by a
bench that follows the specification, so no test was added. The new checks
were seen to fail on release 1.5's copy (sizes at 3840, the SIZE read-back,
the 3842 size error, ID), on a decode that drops coef_pos bit 10, on 4%
input gaps (2,007.9 cycles a line) and on a flush at a quarter rate.

Outline and floorplan
---------------------

The floorplan script computed the outline from the first synthesis: 738,356
um2 of cells, 137,691 um2 of scan growth and 2,375,515 um2 of macros at 52%
and 3:2 give a die of 3,101.28 x 2,067.66 um (6,412,393 um2, inside the
locked 6,316,000 to 6,508,000 um2) and 51.97% at the floorplan. The outline
is fixed at RTL freeze. The west band took 57.3% of the named cells' area
(hsynth and the registers) and is 777.60 um wide, the east band keeps its
base share at 375.68 um, and the gap between the columns takes the other
348.32 um. The strip column is 1,976.98 um high and leaves 30.24 um and 30.20
um at its ends, which hold no cell.

The first placement was judged on its picture (``doc/r20_placement.png``),
its congestion map (``doc/r20_congestion.png``, worst tile 0.81, every layer
under 24% on average) and its worst paths. Across the strip column 35 nets
cross, on at most 52.8% of a channel's tracks and 7.1% of the free Metal5
tracks over a macro (``make r20-congestion``).

Layout runs
-----------

A trial placement of release 1.5's netlist with the larger macro, before the
2.0 RTL existed, read -1.97 ns at placement. The 2.0 netlist then read
-1.818 ns::

    -1.818 u_vlift.tag_c[43] -> u_vlift.low_d[30]
    rebuffer11368/Y (sg13g2_inv_2) 0.359 pF, rebuffer12255/Y (sg13g2_inv_1) 0.162 pF

The bank select of the line-memory read mux runs from above the column down
to the muxes in its channels. The placement repair had reached +0.45 ns, but
its buffers over the 1.5 mm column were legalized up to 379 um away, which
left wires of 0.14 to 0.36 pF on the path. A second repair on the legal
placement (``place_repair_legalized``) took the placement to +0.442 ns with
no cell moved after it. The path is not changed in the RTL.

The tree stage put the root at the sink centroid, (1,070.0, 1,107.7) um,
over line-memory bank 2, with the trunk north along the west edge and then
east to it. Its first estimate was over the limit that the layout must meet
before routing::

    FAIL clk insertion 2.524 ns, limit 2.450 ns
    pass clk skew 0.351 ns, limit 0.450 ns

The builder had put a root buffer of its own at the clk port, 20 um before
the trunk's first buffer (0.128 ns). Every branch of the balanced tree ended
within 0.02 ns of 2.52 ns, so no single branch or region set the figure.
Other trials at this stage did not help: twelve sinks a leaf instead of
eight gave 2.627 ns, a buffer distance of 200 um 3.457 ns, and non-default rules on all
levels or copied clock gates left the tree as it was. With the port net
held (``clock_port_net_kept``) the estimate passed and routing went ahead::

    pass clk insertion 2.424 ns, limit 2.450 ns
    pass clk skew 0.350 ns, limit 0.450 ns
    within clk port to root 0.652 ns, budget 0.800 ns
    over clk root to latest sink 1.772 ns, budget 1.650 ns

The trunk's share is 0.15 ns under its budget and the tree's 0.12 ns over
it. Routing left no DRC violation and 3.594 m of wire. The ECO stage found 8
endpoints within its margins, most of them hold at the fast corner (worst
-0.033 ns), and left none.

=========================== ====== ======== ========= ===== ======
stage                       WNS    hold WNS insertion skew  cells
=========================== ====== ======== ========= ===== ======
placement, one repair       -1.818 -0.672   ideal     ideal 38,438
placement, second repair    +0.442 -0.672   ideal     ideal 38,364
tree, builder's root buffer +0.612 -        2.524     0.351 41,011
tree, port net held         +0.612 -        2.424     0.350 40,940
final, extracted            +0.587 -0.033   -         -     42,313
ECO                         +0.619 +0.066   -         -     -
sign-off, extracted         +0.614 +0.064   2.347     0.407 -
=========================== ====== ======== ========= ===== ======

Insertion and skew are at the slow corner, in ns, with the SRAM clock pins;
the sign-off row's come from ``make clock-check-r20`` on sign-off's
parasitics. The routed insertion came out 0.077 ns below the tree's
estimate, not above it as on the earlier layouts.

Sign-off runs
-------------

Sign-off run 1 (working tree on 2f9395a, the first full pass, both modes)
passed every check but the record, which had no row yet::

    ERROR record       0 of 1 items passed
    SIGNOFF FAIL neenah_idwt_4k (not signed off): 29 passed; failed: record

Its figures were setup +0.614 ns, hold +0.064 ns, power 42.745 mW on the
3840 workload, 1,937 cycles a line at 3840 and 977 at 1920 (lane_line_cycles
7,748 and 3,908). RTL freeze was declared after this run: the RTL patch
stands as at 3f0b5fd, and the outline as computed from its synthesis.

Sign-off run 2 (``--record``) on the same layout gave SIGNOFF PASS with
the same figures; it and the own checks of 2.0 are recorded in
``runs/signoff.rst``.

Worst paths at sign-off
-----------------------

The five worst paths of each mode in the signed run (``make
r20-signoff-paths`` on the timing reports of sign-off run 2), setup at the
slow corner and hold at the fast corner. Every worst setup path in
functional mode is a read of line-memory bank 0 into its capture registers,
so the read rule sets the clock, as the plan expected. The worst hold paths
are input ports into their first registers (APB writes into the size
registers, the coefficient start flag into hsynth's beat register), held by
the ports' minimum delay of 0 ns. In shift mode the worst bound is the reset
port into the raster's output registers under the 8.0 ns bound, and the
worst hold paths are the configuration hand-over from the registers into
hsynth.

================ ========== ========= ====================== ======================================== ======================================
run              slack (ns) check     class                  startpoint                               endpoint
================ ========== ========= ====================== ======================================== ======================================
func setup slow  0.614      setup     SRAM read to capture   u_vlift.u_linemem.bank[0].u_sram.u_macro u_vlift.u_linemem.bank[0].captured[19]
func setup slow  0.617      setup     SRAM read to capture   u_vlift.u_linemem.bank[0].u_sram.u_macro u_vlift.u_linemem.bank[0].captured[11]
func setup slow  0.618      setup     SRAM read to capture   u_vlift.u_linemem.bank[0].u_sram.u_macro u_vlift.u_linemem.bank[0].captured[6]
func setup slow  0.618      setup     SRAM read to capture   u_vlift.u_linemem.bank[0].u_sram.u_macro u_vlift.u_linemem.bank[0].captured[15]
func setup slow  0.618      setup     SRAM read to capture   u_vlift.u_linemem.bank[0].u_sram.u_macro u_vlift.u_linemem.bank[0].captured[31]
func hold fast   0.064      hold      input port to register apb_pwdata[11]                           u_regs.size_width[11]
func hold fast   0.064      hold      input port to register apb_pwdata[22]                           u_regs.size_height[6]
func hold fast   0.076      hold      input port to register coef_sof                                 u_hsynth.beat[80]
func hold fast   0.078      hold      input port to register coef_sof                                 u_hsynth.beat[161]
func hold fast   0.079      hold      input port to register coef_data[61]                            u_hsynth.beat[142]
shift setup slow 1.428      max_delay reset port bound       rst_n                                    u_raster.port_data[3]
shift setup slow 1.428      max_delay reset port bound       rst_n                                    u_raster.port_data[1]
shift setup slow 1.428      max_delay reset port bound       rst_n                                    u_raster.port_data[4]
shift setup slow 1.428      max_delay reset port bound       rst_n                                    u_raster.port_data[8]
shift setup slow 1.428      max_delay reset port bound       rst_n                                    u_raster.port_data[2]
shift hold fast  0.088      hold      register to register   u_regs.u_holder.cfg_format[0]            u_hsynth.hv_format[0]
shift hold fast  0.092      hold      register to register   u_regs.u_holder.cfg_width[2]             u_hsynth.hv_width[2]
shift hold fast  0.092      hold      register to register   u_vlift.tag_b[26]                        u_vlift.u_linemem.bank[2].data_in[37]
shift hold fast  0.093      hold      register to register   u_regs.u_holder.cfg_height[1]            u_hsynth.hv_height[1]
shift hold fast  0.094      hold      register to register   u_regs.u_holder.cfg_seq                  u_hsynth.frame_seq
================ ========== ========= ====================== ======================================== ======================================

Power over the 1920 frame alone
-------------------------------

The 1920 power of release 2.0 above was averaged over the whole rate1280
run, whose first frame is 1280 x 8. The locked bench marks no time at which
the second frame starts, so the window is read from the run's port activity:
the same run on the RTL with ``scripts/frame_window.sv`` bound into the
design prints each accepted start-of-frame coefficient and each output line
end, and ``scripts/power_window.py`` takes the second frame from its first
coefficient (64,554.8 ns) to its last output line (225,822.1 ns), after the
first frame's last line at 63,572.1 ns (``make r20-power-1920-frame``). The
netlist run of the power check repeats the RTL's cycles (both end at
228,843.3 ns). Over that window of 161,267.3 ns release 2.0 draws 44.557 mW
at the typical corner, against 41.278 mW over the whole run, since the
1280-wide frame and the idle tail pull the mean down. ``make
power-window-bad`` refuses a log with one frame start and one with a line
that it cannot read.

What failed
-----------

The tree's estimate over 2.45 ns stopped the layout before routing, as the
budget meant it to. The floorplan check first counted the filler cells in
the blocked rows at the strip column's ends as logic (210 cells) and now
leaves fillers out. The register comparison first took the nine depth
selects for flops inside the wrappers, but they stand beside the macros'
depth rows, so it now names them by pattern and count. The power of the
1920 run is averaged over the whole rate1280 run, whose first frame is 1280
wide, because the bench marks no start for the second frame.
