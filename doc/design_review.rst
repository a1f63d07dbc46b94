Design review
=============

The plan was reviewed against the requirements before design work began,
with the reviewers working concrete cases through it. A second review of the
plan followed (cases S1 to S4). Every finding changed the plan or the
specification, and each is covered by a bench run, an RTL assertion, a flow
check or a sign-off item. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With four strip slots and a pass that waits for two free slots, pass
       k+1 waits until both lines of pass k-1 are read, so line_cycles reads
       643 to 646 at 1280 wide and 964 to 971 at 1920.
     - high
     - A pass starts when one slot is free and the raster has begun the last
       line of the older pass, and writes its second line behind the reader.
       A write waits while its word is unread.
     - test=workload and test=rate1280 held to the input bound plus 4%;
       strip assertion that no word is written before it is read
   * - R2
     - A beat carries one band and the chroma LL5 and H5 bands are 30 long at
       1920, so a precinct needs 1,922 beats and no design reaches a mean of
       960 cycles a line.
     - medium
     - The specification states the input bound, the sum over bands of
       ceil(length/4) beats, and the workload is held to it.
     - test=workload (line_cycles), gapless-line check in every run
   * - R3
     - A flush pass that reads one word a cycle takes two line times for the
       last line and lifts the mean of a short frame.
     - medium
     - The flush pass writes nothing back, reads two words a cycle and emits
       four columns an item.
     - test=workload, line_cycles over the steady-state lines
   * - R4
     - A wrong tag mid-pass left partial strip lines that were never freed,
       or spliced the next frame without vid_tuser; an early start-of-frame
       beat was dropped.
     - high
     - An abort marker reaches every unit in order; incomplete lines are
       discarded, complete ones sent, and the line count restarts. An early
       start-of-frame beat aborts the old frame and starts the new one.
     - test=errors
   * - R5
     - Toggle synchronizers reset on one side raise false events, and after
       rst_n alone the core held enable 0 while CTRL read 1.
     - medium
     - Events cross through handshakes that either reset returns to idle
       without an event. The core requests a snapshot after every reset and
       holds the request until it is served.
     - test=core_reset, test=apb_reset
   * - R6
     - The first APB access after presetn could miss its setup phase and
       hang with a registered apb_pready.
     - medium
     - apb_pready is low in reset, and an access first seen in its access
       phase gets one wait state.
     - test=apb_reset
   * - R7
     - A snapshot taken between frames had no safe instant, since the flush
       and the last lines of frame N run after its last beat.
     - medium
     - The configuration is latched at the start-of-frame beat and travels
       with the frame. The flush of a frame runs before the next frame's
       first pass.
     - test=formats (back-to-back frames that change size and format)
   * - R8
     - One delay cell a pin does not meet SRAM input hold at the slow
       corner (slack -0.1 to -0.25 ns at zero skew).
     - medium
     - SRAM clock pins scheduled 0.2 to 0.3 ns ahead of their channel
       registers, two delay cells a pin budgeted.
     - hold slack at slow and fast in every routed sign-off run (+0.035 ns
       worst in run 8), with the hold cell count (1,252, 91 of them at SRAM
       inputs) recorded in runs/
   * - R9
     - Metal5 stripes run parallel to the Metal1 rails and cannot feed them.
     - medium
     - TopMetal1 stripes north to south feed the rails through via stacks;
       Metal5 straps only the SRAM supply pins.
     - sign-off grid and ir on the routed layout
   * - R10
     - The area estimate left 6.6 um2 for each non-scan cell and omitted
       ties, trees and hold cells.
     - medium
     - Estimate revised by part; the outline is computed from the first
       synthesis and fixed at RTL freeze.
     - cell counts of the first synthesis at LANES 3 and 4 in runs/
   * - R11
     - Line-memory write registers at the west end of their channels, away
       from vlift, would run two 64-bit buses along the channels and back.
     - medium
     - Line-memory channels open east toward vlift; strip channels take
       write data from the west and send read data east.
     - floorplan check script (macro orientation, pin sides) and the placed
       layout picture
   * - S1
     - An abort raised by frame N+1 while frame N is still in its flush pass
       destroyed frame N's last line, although frame N was complete.
     - high
     - The abort travels as a marker behind the last good item, so every
       unit finishes all earlier frames, flush included, first.
     - test=errors (error in the window after a complete frame, and a stray
       beat after a frame)
   * - S2
     - SIZE and FORMAT were sent as separate snapshots, so a frame could
       start with the new size and the old format, and software could not
       tell which settings were latched.
     - medium
     - A CTRL write commits CTRL, SIZE and FORMAT as one snapshot;
       STATUS.pending stays set until a start-of-frame beat latches it.
     - test=formats, test=registers
   * - S3
     - After rst_n alone a frame could be accepted before the configuration
       returned, and a core reset shorter than a pclk period could be missed.
     - medium
     - coef_ready stays low until a snapshot arrives; the core holds its
       request until served.
     - test=core_reset (beat offered in the first cycle after reset, short
       reset)
   * - S4
     - The effect of presetn alone on the running core was undefined, and a
       snapshot in flight could be captured half cleared.
     - medium
     - After presetn the reset values are sent as a new snapshot, effective
       at the next start of frame; snapshot data is held in registers that
       presetn does not clear, stable until acknowledged.
     - test=apb_reset

Release 1.1
-----------

The plan of the release 1.1 ECO (the start-of-frame interrupt) was reviewed
the same way before the change was made (cases E1 to E5). The merge and
clear rules of the new bit, each reset alone, the flush after presetn, the
read bits with the new version and the timing of the new clk paths were
worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The planned list of changed registers left out the event sender's
       send logic. With the channel idle, frame start sets the new held bit
       but the released gates compute send from the four old bits, so the
       request stays low and bit 3 arrives a frame late with frame done.
     - high
     - The changed registers come from a register-by-register comparison of
       the released and patched syntheses, which lists request, flags,
       flags_seq, the holder's ack and cfg_ok, the capture clock gate's
       enable, irq and three read bits.
     - sign-off equiv of the ECO netlist against the patched synthesis;
       test=frame_start (first beat held with the channel idle)
   * - E2
     - All 153 pclk flops are in one chain, so the two new pclk flops would
       make it 1,172 long while four chains stay at 1,170.
     - medium
     - Five chains of 1,171 and three of 1,170: the three new clk flops go
       into three other chains and the clk flop ahead of the lockup latch
       moves to the neighbouring chain.
     - scan shift check and chain lengths on the ECO layout
       (``make checks-eco``)
   * - E3
     - The rule for aborted frames was wrong under back-pressure. Line 0
       complete and held at the port by vid_tready low, then an abort: line
       0 is still sent, so frame start is set, which the rule called wrong.
     - medium
     - An aborted frame sets frame start exactly when its line 0 was
       complete in the strip buffer when the abort reached it.
     - test=frame_start (abort after line 0 under long back-pressure, and
       an abort before line 0)
   * - E4
     - The 1.1 sky130 reference would be built from the released RTL, so the
       register comparison shows five unexplained flops and its testbench
       run fails the bit 3 cases.
     - medium
     - The 1.1 sky130 netlist, its testbench run and the register comparison
       are built from the patched copy.
     - register comparison and sky130 testbench runs of release 1.1
       (``make checks-eco``)
   * - E5
     - A release 1.0 driver that writes all ones to IRQ_ENABLE and clears
       with 0x7 leaves bit 3 set and gets an interrupt that it never clears.
     - low
     - The interface and integration notes say that bit 3 now takes writes
       and that software which does not use it must write it 0.
     - interface notes (Changes in release 1.1), integration notes
       (Releases); test=frame_start (a 1.0 driver's writes)

Release 1.2
-----------

The plan of the 135 MHz grade was reviewed the same way before its layout
was made (cases G1 to G4). The 1080p120 line time against the measured rate,
the vid output budget at 135 MHz, the coef and APB budgets, the 7.0 ns
crossing bound against two-stage synchronizers, the SRAM pulse width, the
negative SRAM setup on A_ADDR and A_DIN with an earlier macro clock, the
outline, the cell ceiling, power and IR drop were worked through and found
sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The SRAM read rule was too small and mixed two measures. On the
       released worst read path the data takes 6.993 ns from A_CLK to D
       (6.790 ns in the macro, 0.185 ns in an A_DOUT buf_8, and wire), so
       at 7.407 ns the path has -0.147 ns with the released clocks. The
       planned lead of at least 0.15 ns was a derated report figure, and
       with the derates a tree lead of about 0.32 ns is needed with the
       buffer.
     - high
     - The rule is stated on the sign-off report for each macro: capture
       arrival minus macro arrival plus the reconvergence credit at least
       A_CLK to D plus setup plus 0.26 ns minus 7.407 ns, with 0.05 ns to
       spare. Capture registers sit at the pins with no buffer, and each
       macro clock is tapped from the clock branch of its capture
       registers, so that the two share at least 0.9 ns of latency.
     - sign-off read path slack at the slow corner; the read offset table
       of ``make checks-135`` (offset, credit and margin of each macro)
   * - G2
     - hsynth align to the line-memory address registers measured +0.70 ns
       on one released layout, which is -0.59 ns at 135 MHz, and useful
       skew recovers only about 0.15 ns. The plan gave no outcome for a
       miss.
     - medium
     - The path's spread by layout is recorded, the first placement is
       judged on worst slack, and a path missed after three well-founded
       attempts stays pending with its best figure. An RTL change would be
       a separate release. The placer keeps the address registers and the
       align stage's control registers at the channel; a run that held the
       whole stage there by a placement region missed timing and was not
       adopted.
     - placed and routed slack of the path in every grade run
       (``make grade-paths``, ``runs/grade_1_2.rst``, runs 1 to 6)
   * - G3
     - Spare scan flops would sit on no chain (9,365 of 9,397 flops
       scanned), a kept flop stops the tree builder, and the flops would
       enter the register comparison.
     - medium
     - Spare cells are gates only (NAND, NOR, AND, OR, inverter,
       multiplexer, buffer), 32 groups of ten with their tie cells.
     - scan shift check (every flop on a chain), register comparison with
       no register added, and the floorplan check of the spare table
       against the layout (``make checks-135``)
   * - G4
     - The scan port bounds stayed at 8.0 ns, while the grade's limits cap
       every set_max_delay at 7.0 ns, so sign-off's sdc check fails in
       shift mode.
     - low
     - Every set_max_delay in either mode of the grade is 7.0 ns.
     - sign-off sdc check of the grade (``max_delays_ns`` 7)

Release 1.3
-----------

The plan of the metal-only change was reviewed against the register block,
the release 1.1 patches, the spare table and the grade's sign-off
configuration before the change was made (cases M1 to M3). No 1.2 netlist
or DEF was read in that review, so the nets and layers that it names were
confirmed on the 1.2 layout by the change's own plan step.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The standard ECO round destroys and reroutes every net whose pins
       change, so a tapped net would have its Via3 and Metal4 wiring
       redrawn, the frozen layers check would fail and the mask list would
       grow from five masks to seven.
     - high
     - Every released shape stays, those of the touched nets included. The
       wiring of a pin that leaves its net is cut only at its drop into
       that pin, only the new branches are routed, on Metal1 to Metal3, and
       the change's own check holds every other released shape to the new
       layout.
     - sign-off frozen check with base layers and Via3 to TopMetal1 held;
       the layout check and the mask list from the GDS against 1.2
       (``make r13-eco``, ``make r13-eco-bad``; ``runs/eco_release_1_3.rst``)
   * - M2
     - The decode fits one group only if suitable nets exist. Without an
       address-valid net the term needs about twelve gates, two groups,
       and a tapped net already at eight loads breaks the fanout limit.
     - medium
     - The nets are found by their truth table over apb_paddr[11:0] in the
       1.2 netlist and recorded with loads and layers. Only the inverted
       select exists (4 loads), so the change takes the group's inverter
       and OR gate.
     - the change's plan step and run record; sign-off fanout and slew
       checks; sign-off equivalence against the 1.3 synthesis
   * - M3
     - The 1.3 hand-off had no sky130 reference, and the newest reference
       would read 0x4944_0204 and fail the 1.3 testbench.
     - medium
     - Release 1.3 carries a sky130 netlist built from the 1.3 copy, its
       testbench run and the register comparison of the two gate netlists.
     - ``make sky130-bench-r13`` and ``make register-compare-r13``, and
       the 1.3 hand-off (``make handoff-r13``)

Release 1.4
-----------

The plan of the compact outline was reviewed against the grade's settings,
its spare table and its sign-off configuration before the first compact
layout (cases D1 and D2).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The grade's floorplan check holds utilization to 52% within 1.5
       points, read from the base settings, and the spares to the grade's
       32 groups, 11 of which lie outside the compact die. Setting the base
       file to 70% would change the outlines of releases 1.0 to 1.3.
     - medium
     - The compact settings file, read after the base and grade settings,
       holds the 70% target and 18 spare groups. Release 1.4 has its own
       spare table in the specification, written from its layout, and the
       floorplan and utilization checks read the compact settings for 1.4.
     - ``make compact-place-check`` and ``make utilization-compact`` on the
       1.4 layout, with ``make compact-place-check-bad`` refusing the
       grade's target and table; the floorplan checks of releases 1.0 to
       1.3 in ``make signoff``, unchanged
   * - D2
     - Power of at most 55.2 mW and the block's IR drop share of 1.0% had
       no bar. The limits judge only the chip's 2.5% and report power, so a
       layout at 56 mW or with 1.6% of drop would sign off.
     - medium
     - The 1.4 configuration's own goals hold power_mw at 55.2 or less and
       ir_drop_pct at 1.0 or less.
     - sign-off goals of ``signoff/neenah_idwt_135_compact.toml``

Release 1.5
-----------

The plan of the low-power drop-in was reviewed against release 1.4's
sign-off power report, its layout and its tests before the RTL patch (cases
L1 to L5).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Forcing data to zero costs two toggles a bit on each write, so a
       point written often gains little. Isolated at their inputs, the
       align queues (written in 20% of cycles each) would save 0.84 mW of
       their 2.04 mW, and the total would fall inside the 0.9 mW that the
       clock tree moved between layouts.
     - medium
     - Isolation is placed by write rate: per group in the align queues
       (1,280 ANDs, each group written in 4% of cycles) and at the write
       input of rarely written buffers. The specification derives each
       point from the rates of release 1.4's sign-off run.
     - the power goal of 49.3 mW of ``signoff/neenah_idwt_135_lp.toml``;
       the flop power split of 1.4 and 1.5 (``make power-split-1-4`` and
       ``make power-split-r15``)
   * - L2
     - A new layout does not hold the clock arrivals at the port registers:
       re-layouts on the same outline moved pclk by 0.11 ns to 0.16 ns.
     - medium
     - Release 1.5 is a power ECO on the routed 1.4 database with the clock
       tree kept, and its arrivals must stay within 0.02 ns of 1.4's at
       every corner.
     - ``[frozen] clock_tree`` of the 1.5 sign-off; ``make arrivals-r15``,
       which refuses release 1.3's layout (``make arrivals-r15-bad``); the
       arrival table of the integration notes
   * - L3
     - An isolation proof that only compares enabled cycles, and an
       assertion that compares a signal with itself, would pass a select
       that misses an enabled cycle.
     - medium
     - The proof takes each register's next state as its D in cycles in
       which its clock gate is enabled and its own value otherwise, and is
       shown failing on a copy with one select inverted. Each assertion
       compares the isolated data with zero while the group's clock-gate
       enables are off and with the unisolated data while one is on.
     - ``make r15-proof`` and ``make r15-proof-bad``; the assertions in
       every testbench run
   * - L4
     - Mutants have no margin: release 1.4 catches exactly 26 of 30. An
       isolation bit stuck at pass is invisible at the ports, so a draw
       that lands on one fails the bar, and the locked testbench leaves no
       way to answer a survivor.
     - medium
     - The draw of the patched copy is run and recorded on the first commit
       of the patch, before layout work. A 1.5 testbench patch may add
       checks, never change or remove one, with the power workload
       unchanged. A survivor that no bench can see is recorded with its
       cause, and the isolation is not changed to move the draw.
     - sign-off mutants of the 1.5 level (``make bench-r15``); the draw
       recorded in ``runs/power_eco_1_5.rst``
   * - L5
     - The utilization estimate was wrong: 1% to 2% more cell area adds 0.27
       to 0.53 points, not 1 to 2.
     - low
     - About 2,550 AND2 cells (2,839 as built, with 161 cone gates) add
       about 27,000 um2, about 70.9% at the floorplan count, inside the
       compact check's 70% within 1.5 points.
     - ``make utilization-r15`` and ``make place-check-r15`` on the 1.5
       layout

Release 2.0
-----------

The plan of the 4K derivative was reviewed against the requirements, the
released specification, interface, RTL, floorplan settings and script, the
run records and the kit's views of the 1024x64 and 512x64 macros before the
RTL patch (cases K1 to K4). The derivative's locked limits were corrected
with the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The testbench went over sign-off's cap of twelve runs. The released
       bench has twelve, and the plan added a 1920-wide run. Its workload
       checks were fixed at 1920 (the flush line held to 1.25 x 961 cycles,
       against about 1,920 at 3840), and a 3840 frame of 16 lines takes
       about 33,000 cycles against 19,000, which gate simulation repeats on
       two netlists from four starts.
     - high
     - No run is added. The workload run decodes 3840 and prints
       line_cycles and lanes, and test=rate1280 goes on to a 1920 frame and
       prints line_cycles_1920. The bench's rate and flush limits are
       rescaled to the width they judge, and no check is removed. The
       patched bench is timed on the RTL and on the synthesized netlist
       against 40 s before RTL freeze.
     - the design and bench checks of ``neenah_idwt_4k`` (``make
       bench-r20``, ``make bench-r20-ci`` in CI); the bench time on the RTL
       and the netlist, recorded at RTL freeze in runs/
   * - K2
     - The strip column's height was miscounted. Five 336.46 um macros with
       three 80 um channels and two 20 um gaps take 1,962.3 um, 1,977.0 um
       after row snapping, of a 2,037.4 um core, which leaves about 30 um at
       each end, not 155 um. TopMetal1 runs north to south with the supply
       stripes, so over the macros only Metal5 crosses eastward.
     - high
     - No cell stands north or south of the strip column, and the east band
       is reached through the column's three channels and on Metal5 over the
       macros. The specification counts the nets that cross the column
       against those tracks, the west band is sized from the cells of hsynth
       and the register block, and the gap between the columns takes the
       width left.
     - ``make place-check-r20`` (strip column ends free of cells, with
       ``make place-check-r20-bad`` refusing a cell north of the column);
       ``make r20-congestion`` (column crossings and congestion map of the
       placement)
   * - K3
     - Clock insertion had no budget and would exceed 2.7 ns. Release 1.0
       measured 2.458 ns at the slow corner on extracted wires and the grade
       2.387 ns, while the trunk grows by about 0.5 mm and the farthest sink
       from the root by about 0.6 mm, about 0.3 ns more. Estimated wires read
       0.13 ns to 0.26 ns below extracted ones, so the tree stage would not
       warn, and the sink centroid falls over the line-memory column.
     - high
     - The tree has a budget of 0.8 ns to the root and 1.65 ns below it,
       with 0.25 ns kept for extraction, and its root stands at the computed
       sink centroid. The layout goes on to routing only with an estimated
       insertion of 2.45 ns or less and skew of 0.45 ns or less at the slow
       corner.
     - ``make r20-clock-budget`` before routing (``make
       r20-clock-budget-bad`` refuses a late tree and a missing root
       arrival); ``make clock-check-r20`` on the extracted wires of the
       sign-off run (2.7 ns, 0.6 ns)
   * - K4
     - The sustained-rate target was dropped. The requirements ask for
       LANES/2 pixels a clock, which every limits file of releases 1.0 to
       1.5 holds at the input bound plus 4% (lane_line_cycles at most
       4,000). The derivative's limits held only the line times, so a 1920
       line of 1,650 cycles would have signed off.
     - high
     - The derivative's locked limits hold lane_line_cycles at 7,987 or
       less at 3840 (1,920 cycles plus 4%, four lanes) and
       lane_line_cycles_1920 at 4,000 or less, beside the 4Kp25 and 1080p60
       line times.
     - the goals lane_line_cycles and lane_line_cycles_1920 of
       ``signoff/neenah_idwt_4k.limits.toml``

Release 2.1
-----------

The plan of the 4Kp30 grade has four findings against the two-cycle read
(cases T1 to T4), each fixed in the RTL patch of release 2.1 and covered by
the checks below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The strip reader reads one bank in two consecutive cycles. At group
       0, beat 0 reads words 0, 2 and 3 (banks 0, 2, 3) and beat 1 words 6
       and 7 (banks 1, 2). At 1280 wide the last beat of a line reads word
       425 (bank 0) and the next line starts on word 0 (bank 0), as at every
       width with W mod 12 of 2 or 8. The second read replaces A_DOUT before
       the capture at N+2, and the multicycle exception hides the one-cycle
       path.
     - high
     - The look-ahead read of word 7 moves to beat 2. The strip shows the
       next line ready one cycle later when the finishing beat reads a bank
       of the next line's first beat, so the raster's request and the
       latency counted from it move with it. No queued write goes to a bank
       in the cycle after its read.
     - the wrapper assertion in every bench run, seen firing on a faulty
       copy that starts the next line at once (``make wrapper-faults-r21``);
       the width sweep over every even width from 64 to 3840 with a read
       monitor at the macro pins (``make width-sweep-r21``), which fails on
       release 2.0's copy
   * - T2
     - The raster FIFO is one entry short. Seven entries cover six cycles
       from issue to arrival. With seven the reader stops one cycle in
       eight, so a 3840 line takes about 2,194 cycles (limit 2,000) and a
       1920 line about 1,097 (limit 1,000), with gaps inside lines.
     - high
     - Eight entries, room threshold 8, 4-bit counts, and the raster's own
       arrival assertion at seven cycles.
     - the bench's gapless-line check; the sign-off goals
       bench_line_cycles (1,937) and bench_line_cycles_1920 (977)
   * - T3
     - The line memory breaks the rule in two places. The flush reads two
       words a cycle (banks 0 and 1, then 2 and 3), so no bank is free for
       the last pass's six queued writes (words 3,834 to 3,839), bank 3's
       queue overflows and the flush reads words before they are written.
       And the line memory keeps read_enable high on a stall, so a bank is
       read again every cycle.
     - high
     - The flush starts only when the last pass's items and writes have
       drained. Each word is read once, and on a stall the word is held
       (``captured``, then the bank's ``held`` register) and the bank is
       not read again.
     - the line memory's overflow and read-ahead assertions; the wrapper
       assertion; the bench's flush limit; a faulty copy whose flush starts
       with writes queued fires the overflow assertion (``make
       wrapper-faults-r21``)
   * - T4
     - The sky130 reference cannot pass the bench. Its macro model sets
       dout0 to X one time unit after every rising clk0, accessed or not,
       and the 2.0 sky130 wrapper clocks its macros every cycle, so every
       capture at N+2 takes X.
     - high
     - Each macro's clock passes a clock gate enabled by its access, in the
       sky130 wrapper (clk0) as in the IHP wrapper (A_CLK). The IHP gate
       also covers the Liberty's unconditional A_CLK to A_DOUT arc. The
       register comparison compares the wrappers' capture registers by
       name.
     - ``make sky130-bench-r21`` (12 of 12 runs) and ``make
       register-compare-r21`` (only the nine depth selects differ)
