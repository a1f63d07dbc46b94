NEENAH-IDWT specification
=========================

NEENAH-IDWT is the inverse wavelet transform and raster output reorderer of
the JPEG XS decoder. It takes dequantized coefficients of 4:2:2 video, 10 or
8 bits a sample and up to 1920 samples wide, and returns 4:4:4 pixels on
AXI4-Stream, two pixels a beat. It is implemented flat, as one level named
``neenah_idwt``, on IHP SG13G2 at 115 MHz with nine 512x64 single-port SRAMs.
Ports and registers are specified in the interface document; this document
gives the transform, the units and their internal contracts, the memories,
clocks and floorplan.

Transform
---------

A precinct is two picture lines. Each component of a precinct is carried as
a vertical-low line, decomposed horizontally five times, and a vertical-high
line, decomposed once. Chroma lines are half the picture width and use the
same five levels. The forward transform is the vertical 5/3 lifting step over
the whole picture height, followed by the horizontal steps of each line.

The band lengths, the band codes, the synthesis order and the input bound
are specified in the interface document, section Coefficient order.

Inverse lifting
~~~~~~~~~~~~~~~

One level of synthesis rebuilds a signal ``x`` of length ``N = l + h`` from
its low band ``L`` and high band ``H``. With the symmetric extensions
``H[-1] = H[0]``, ``H[h] = H[h-1]`` (used only when ``l = h + 1``) and
``even[l] = even[l-1]`` (used only when ``l = h``)::

    even[n] = sat16(L[n] - ((H[n-1] + H[n] + 2) >>> 2))       n = 0 .. l-1
    odd[n]  = sat16(H[n] + ((even[n] + even[n+1]) >>> 1))      n = 0 .. h-1
    x[2n] = even[n],  x[2n+1] = odd[n]

``>>>`` is an arithmetic shift (floor division), sums are formed at 18 bits
without overflow, and ``sat16`` saturates to a 16-bit two's complement
value. Every stored sample is 16 bits.

The vertical step is the same with precinct index ``k`` in place of ``n``:
``L_k`` and ``H_k`` are the precinct's horizontally rebuilt vertical-low and
vertical-high lines, ``even_k`` is picture line ``2k`` and ``odd_k`` is
picture line ``2k+1``. With ``K = height/2`` precincts, ``H_(-1) = H_0`` and
``even_K = even_(K-1)``.

Output samples are ``clamp(x + 2^(B-1), 0, 2^B - 1)``, where ``B`` is 10, or
8 when FORMAT selects 8-bit samples.

Chroma interpolation
~~~~~~~~~~~~~~~~~~~~

Chroma is co-sited. With ``Wc = width/2`` chroma samples a line (``Wc`` may
be odd), even pixel ``2m`` takes ``C[m]`` and odd pixel ``2m+1`` takes::

    C'[2m+1] = clamp((-C[m-1] + 9*C[m] + 9*C[m+1] - C[m+2] + 8) >> 4, 0, 2^B - 1)

on the level-shifted, clamped ``B``-bit samples, with ``C[-1] = C[0]`` and
``C[m] = C[Wc-1]`` for ``m >= Wc``. When FORMAT selects chroma repetition,
odd pixels take ``C[m]``.

The forward transform used by the reference model inverts these steps
exactly: ``H[n] = x[2n+1] - ((x[2n] + x[2n+2]) >>> 1)`` and
``L[n] = x[2n] + ((H[n-1] + H[n] + 2) >>> 2)`` with the same extensions,
applied to ``pixel - 2^(B-1)``.

Horizontal synthesis (hsynth)
-----------------------------

A beat of a high band (H5 to H1, or the high-line H1) starts one op of the
lanes at that band's level. Op ``m`` of a level computes ``even[4m+i]`` and
``odd[4m+i-1]`` in lane ``i`` (``i = 0 .. 3`` at four lanes). A level with
``l`` and ``h`` samples needs ``max(ceil((h-3)/4), ceil((l-4)/4)) + 1`` ops,
which is one more than its high band's beats when the last odd sample lags
into an op with no beat. That tail op is started by hsynth itself once its
low samples are present, and costs one input cycle. Six filter contexts (the
five levels of the low line and level 1 of the high line) keep the last high
sample and the last even sample of the component. LL5 beats and high-line L1
beats only fill their low-sample buffers. A level's outputs go to the
low-sample buffer of the level above, and level 1's to the column output.

hsynth checks the tags, latches the frame's configuration at the
start-of-frame beat, and sends the rebuilt columns to vlift in column order,
both lines together.

Pipeline
~~~~~~~~

A beat reaches the first hv item that it completes six cycles after its
handshake. At three lanes a gearbox register, which splits each beat into
ops of three samples, adds one cycle.

===== ==================================================================
cycle work
===== ==================================================================
0     beat taken into the two-entry input buffer
1     tags checked, op loaded into the held-op register
2     op issued, low samples read, lane input registers loaded
3     even step
4     odd step, results written to the next level's buffer or a column queue
5     column pair loaded into the hv output register
6     item valid at hv
===== ==================================================================

coef_ready is a register and falls a cycle late, which the second entry of
the input buffer absorbs. After a start-of-frame beat is accepted, issue
waits one cycle while the level sizes are computed from the latched width.
The order generator computes the expected beats into a four-entry queue. It needs five cycles to start
each component and one at its end, and the queue hides part of this.

Buffers
~~~~~~~

========================================= ============= ======= =======
buffer, 16-bit samples                    written by    LANES 4 LANES 3
========================================= ============= ======= =======
low samples of levels 1 to 4, one each    level below   32      30
LL5                                       LL5 beats     16      24
high-line L1                              L1 beats      8       12
column queue, one per line                level 1       40      24
========================================= ============= ======= =======

Each buffer has one writer. Low samples are read at issue, and a level's
sample count is cleared only by the last op that reads it. The low-sample
buffers have no flow control, so their sizes rest on the planned order.
The column queues are guarded by a room check. A filter context is written
in the even step and read by the next op of its level.

Stalls
~~~~~~

The held op waits while any of the following holds:

* its low samples are not all present,
* it is a level-1 op that would overrun its column queue,
* it is op 0 of a level-1 band while the output side is still on the
  previous component,
* a tail op issues in that cycle (tail ops go first, deepest level first
  and the high line last),
* it is the first LL5 beat of a component while tail ops are pending,
* the level sizes are being computed after a start-of-frame beat.

The input buffer is not popped while the held op waits or while no expected
beat is queued, so each tail op costs one input cycle. A start-of-frame beat
stays in the buffer until the core's snapshot has enable set and hsynth
holds no frame. hv_ready low holds level-1 ops through the room check and so
reaches the input.

At three lanes the planned order can place the last high-line L1 beat after
the high-line op that needs it, for some odd chroma widths. A high-line L1
beat may therefore pass a held high-line op.

Errors and aborts
~~~~~~~~~~~~~~~~~

A frame ends in hsynth when its last beat is taken. A later beat without
coef_sof raises order error and is dropped without an abort marker. While
hsynth drops beats after an error it raises no further error. A
start-of-frame beat with a bad size raises size error alone, whatever its
tags. One with a good size whose tags are not those of LL5 beat 0 of Y
raises order error. Both latch the snapshot (snapshot latched event) before
their beats are dropped.

On an order error inside a frame the order generator stops. Every held
beat, held op and tail op of a precinct whose beats were all taken still
issues, and only then are the gearbox and the lanes cleared, which discards
the work of the aborted precinct. A frame aborted in precinct p therefore
keeps precincts 0 to p-1 whole. Ops already issued finish, and complete
column pairs still leave. Half-filled pairs are discarded, and the marker
follows once the lanes are empty. hsynth holds the frame until vlift
takes the marker. When a component width is odd, the ``x+1`` half of its
last item is zero.

Rate
~~~~

At four lanes a level of length ``N`` has a tail op when ``N mod 8`` is 0
or 1. At 1920 this holds for all six luma contexts and five of the six of
each chroma component. The rest of the time is order-generator start-up
that the queue does not hide, about 15 cycles a precinct.

===== ================= ======== ================= ==============
width beats a precinct  tail ops cycles a precinct cycles a line
===== ================= ======== ================= ==============
1920  1,922             16       1,953             976.5
1280  1,280             18       1,313             656.5
===== ================= ======== ================= ==============

The testbench measured 977 cycles a line at 1920, against the input bound
of 961. Between frames, hsynth takes the next start-of-frame beat only when
it holds no frame, about 20 cycles after the last beat. The new frame's
first items then wait for vlift's flush pass (960 cycles at 1920), and the
input stalls once hsynth's queues are full.

Vertical lifting (vlift)
------------------------

vlift is a pipeline of six register stages that moves as a whole when its
output register is empty or taken. hv_ready is that condition, held low
during the flush pass and in the first cycle after reset. An item leaves six
cycles after it is taken.

===== ==================================================================
cycle work
===== ==================================================================
0     item taken, line-memory read request loaded into its bank
1     SRAM access (stage A)
2     read data captured (stage B)
3     word select (stage C)
4     even step (stage D)
5     write-back issued, odd step, level shift and clamp (stage E)
6     item valid at vs
===== ==================================================================

A write trails its read by five items, so at full rate a read and a write
never meet in a bank. With gaps in the input they can, and then the read is
taken and the write waits in the bank's one-entry queue. The queue holds
the row, and the data waits in the bank's write-data register. The queued
write goes in at the first cycle in which the bank has neither a new read
nor a held one. A bank is read at most every second cycle and written at
most every third, so the queue cannot overflow, and an assertion checks
this. While vlift stalls, the SRAM repeats the read and the data is captured
when the pipeline moves.

vlift latches the configuration from the frame's first item and carries it
with every item, so vs_width, vs_height and vs_format are valid on every
item. Pass 0 reads nothing, and its vs_odd holds a value computed from
stale data under vs_has_odd low. The zero half of an odd component width is
processed like data and comes out as ``2^(B-1)``. busy is a register and
lags by one cycle.

The flush pass starts in the cycle after the last item of the last pass is
taken. Each flush item reads words ``a`` and ``a+1``, which lie in two banks,
and writes nothing. A component with an odd number of pairs ends on an item
that reads one word. The trailing writes of the last pass drain during the
flush before it reads their words, which holds for a picture of 12
line-memory words or more (64 at the minimum width).

vlift takes an abort marker like an item, but never during a flush. The
marker reads and writes nothing and leaves six cycles later with vs_abort
set and vs_has_odd and vs_has_even low. A marker that follows a frame's
last item therefore leaves after that frame's flush. At 1920 a pass takes
1,920 cycles with no gap between passes, and the flush takes 960.

Strip buffer control (strip)
----------------------------

The strip takes vlift's items into a two-entry input buffer, with vs_ready
from a register. Each line of a pass is packed in its own 40-bit
accumulator, since the three planes arrive one after another. A flush item
packs four samples.

A pass starts at its first item. Each line that the pass needs takes a free
slot, lowest number first. A slot is free when no pass writes it, no queued
line is in it and the reader is not reading it. A second line, or a single
line when no slot is free, takes the slot that the reader is reading, if no
pass writes it and no queued line is in it. Otherwise the item waits. A slot
being read becomes free in the cycle after its last beat is issued.

In the cycle after a pass's last Cr item is taken, its lines enter a
four-entry line queue, line ``2k-1`` first. Each entry carries the slot,
width and format and the flags for line 0 (vid_tuser) and for the frame's
last line (frame done). Every queued write carries a one-bit pass tag. A
line can be requested only once no write of its pass remains queued, and
the last item of a pass waits while the previous pass still has writes
queued.

Each bank has a two-entry write queue that takes up to two pushes and gives
one write a cycle. The two lines of a pass always hit the same bank, because
640 is a multiple of 5. The head of a queue is written in the next cycle
unless the reader uses that bank, in which case the read wins and the write
waits. A bank is never read and written in one cycle.

Before a word enters a queue, the writer checks whether its slot is the one
being read and whether the reader has issued the beat that reads the word.
If not, the item waits. That beat is ``3p`` for luma word ``p`` of the line,
and for the chroma words of group ``g`` it is 0 when ``g = 0`` and ``6g-5``
otherwise. A queued write does not check the reader again. The input buffer
therefore holds an item while its pass cannot get slots, while a queue lacks
room for its words, while one of its words is unread, or while it ends a
pass and the previous pass still has writes queued.

The reader issues beat 0 in the request cycle, then one beat a cycle while
read_stop is low. A 12-pixel group ``g`` takes six beats. With ``b`` the bank
of word ``4g``, it reads as follows, and reads in one cycle always hit
different banks.

===== ========== ======================================================== ==============
phase beat       words read                                               banks
===== ========== ======================================================== ==============
0     ``6g``     ``4g``, and words 2 and 3 when ``g = 0``                 ``b``, 2, 3
1     ``6g+1``   ``4g+6`` and ``4g+7`` when the line has a group ``g+1``  ``b+1``, ``b+2``
3     ``6g+3``   ``4g+1``                                                 ``b+1``
===== ========== ======================================================== ==============

An abort marker with a pass open frees that pass's slots and resets the
packing in one cycle. Writes already queued still complete and do no harm,
complete lines are still sent, and the frame gives no frame done. A marker
with no pass open changes nothing.

Chroma and raster
-----------------

The chroma unit repeats edge samples from flags that travel with each beat.
The first beat of a line takes ``C[m-1] = C[m]``, the last
``C[m+1] = C[m+2] = C[m]`` and the second-to-last ``C[m+2] = C[m+1]``. Its
first stage forms the tap sums, and its second applies
``(9s - t + 8) >> 4`` with the clamp, or chroma repetition.

The raster unit holds a seven-entry FIFO ahead of the port register. It
sets read_stop when the FIFO count plus the beats in flight reaches 7, and
requests a line when one is ready and that sum is below 7. A beat that
arrives while the FIFO is empty and the port register is free goes straight
to the port register. vid_tready enables the port load and the FIFO pop but
does not select the data. The raster keeps no line count. vid_tuser and
frame done come from flags that travel with each line, so after an abort the
next frame's line 0 still carries vid_tuser.

The first beat of a line is valid 7 cycles after the request, one inside
the limit of 8.

===== ==================================================================
cycle work
===== ==================================================================
0     request, beat-0 addresses formed and loaded into the banks
1     address and read enable at the SRAM
2     SRAM read, data captured
3     bank select and unpack
4     edge repetition and tap sums
5     filter and clamp
6     8-bit placement, FIFO or port register loaded
7     valid at vid
===== ==================================================================

A line is 960 beats at 1920, so the output keeps up with hsynth.

Unit contracts
--------------

All internal streams use valid/ready handshakes in the ``clk`` domain: an
item moves in a cycle where both are high. Every item carries its frame's
position flags, and the frame's configuration rides on the first item of the
frame, where the receiver latches it. An abort travels as a marker item in
order behind the last good item of the faulty frame, so that every unit
finishes all earlier frames, including their flush passes, before it acts on
it.

hsynth to vlift
~~~~~~~~~~~~~~~

One item is a column pair ``x, x+1`` (``x`` even) of one component of one
precinct, for both lines.

================== ===== =======================================================
signal             bits  meaning
================== ===== =======================================================
hv_valid, hv_ready 1     handshake
hv_abort           1     marker item: abandon the current frame; data unused
hv_low             32    ``L_k[x]`` in 15:0, ``L_k[x+1]`` in 31:16
hv_high            32    ``H_k[x]`` in 15:0, ``H_k[x+1]`` in 31:16
hv_comp            2     component
hv_first           1     ``x = 0``
hv_last            1     last pair of the component line; when the component
                         width is odd its ``x+1`` half is zero and unused
hv_precinct_first  1     precinct 0
hv_precinct_last   1     precinct ``K-1``
hv_width           11    picture width, valid on the frame's first item
hv_height          12    picture height, valid on the frame's first item
hv_format          2     bit 0 8-bit samples, bit 1 chroma repetition, valid on
                         the frame's first item
================== ===== =======================================================

Within a precinct, items come component by component (Y, Cb, Cr) and in
column order.

vlift to strip
~~~~~~~~~~~~~~

One item is a column pair of one component for the two picture lines that a
pass emits, already level-shifted and clamped to ``B`` bits (right-aligned in
10-bit fields).

================== ===== =======================================================
signal             bits  meaning
================== ===== =======================================================
vs_valid, vs_ready 1     handshake
vs_abort           1     marker item: abandon the current frame
vs_odd             20    line ``2k-1``, column ``x`` in 9:0 and ``x+1`` in 19:10
vs_even            20    line ``2k``, columns as above
vs_has_odd         1     the pass emits line ``2k-1`` (every pass but the first)
vs_has_even        1     the pass emits line ``2k`` (every pass but the flush);
                         in a flush item, whether column ``x+2`` exists
vs_flush           1     flush item: four columns ``x`` to ``x+3`` of line
                         ``2K-1``, ``x`` a multiple of 4, ``x`` and ``x+1`` in
                         vs_odd and ``x+2`` and ``x+3`` in vs_even
vs_comp            2     component
vs_first           1     ``x = 0``
vs_last            1     last pair of the component line
vs_frame_first     1     first pass of the frame (line 0)
vs_frame_last      1     last pass of the frame (the flush pass, line ``2K-1``)
vs_width           11    valid with ``vs_frame_first`` on its first item
vs_height          12    as above
vs_format          2     as above
================== ===== =======================================================

Pass 0 emits line 0 alone, pass ``k`` (``1 <= k < K``) emits lines ``2k-1``
and ``2k``, and the flush pass emits line ``2K-1`` alone. Within a pass,
items come component by component and in column order.

Events and status
~~~~~~~~~~~~~~~~~

Each unit gives a one-cycle pulse in ``clk`` for its events (order error and
size error from hsynth, snapshot latched from hsynth, frame done from the
raster) and a ``busy`` level while it holds any part of a frame. The
register block carries them to ``pclk`` as the interface document states.

Release 1.1 adds frame start: the raster registers a pulse beside frame
done when a beat with ``vid_tuser`` is accepted at the port, the event sender
carries five flags instead of four (frame start in bit 4, snapshot latched
stays in bit 3), and the register block holds bit 3 of IRQ_STATUS and
IRQ_ENABLE and reads version 0x02. That is five new registers, three on
``clk`` (the raster's pulse, the sender's held and sent flag) and two on
``pclk``. The change is made as a functional ECO on the release 1.0 layout.

Memories
--------

All nine memories are the kit's single-port macro
RM_IHPSG13_1P_512x64_c2_bm_bist behind the wrapper ``sram_512x64``. The wrapper has a clock, a 9-bit address,
read and write enables and 64-bit data in and out, with a read latency of one
cycle. No memory is written partially.

The macro's LEF abstract gives a size of 784.48 x 191.34 um, which is
0.1501 mm2 a macro and 1.351 mm2 for nine. All 348 signal pins are on
Metal2 along one long edge (the south edge in R0), between x = 3.3 um and
x = 780.9 um, with A_CLK near the middle at x = 386.4 um. The macro blocks
Metal1 to Metal4. Its supply pins run north to south on Metal4. VSS! covers
the full height, VDD! only the 38.8 um band at the pin edge, and VDDARRAY!
the array above it.

The block uses 141 of the pins (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN
and A_DOUT). The wrapper ties the other 207.

===================== ======= =================================================
pins                  tied to reason
===================== ======= =================================================
A_DLY                 1       the setting that the kit's datasheet recommends
A_BM[63:0]            1       writes are full words
A_BIST_EN             0       selects the functional pins
other ``A_BIST_*``    0       BIST is not used (A_BIST_CLK included)
===================== ======= =================================================

The strip banks also tie A_DIN[63:60] low, since those bits are unused.

================================ =================================== ===== ============== ==============
instance                         contents                            banks words at 1920  words at 1280
================================ =================================== ===== ============== ==============
``u_vlift.u_linemem.bank[0..3]`` H and even of the previous precinct 4     1,920 of 2,048 1,280 of 2,048
``u_strip.bank[0..4]``           four output lines                   5     2,560 of 2,560 1,712 of 2,560
================================ =================================== ===== ============== ==============

Line memory
~~~~~~~~~~~

A line-memory word holds one column pair ``x, x+1`` of one component, with
``H_(k-1)[x]`` in bits 15:0, ``H_(k-1)[x+1]`` in 31:16, ``even_(k-1)[x]`` in
47:32 and ``even_(k-1)[x+1]`` in 63:48. Words are numbered from 0 with the Y
pairs first, then the Cb pairs, then the Cr pairs, so a picture of width
``W`` takes ``W/2 + 2*ceil(W/4)`` words. That is 960 + 480 + 480 = 1,920
words at 1920 wide and 640 + 320 + 320 = 1,280 at 1280, of the 4 x 512 =
2,048 in the four banks. Word ``a`` is in bank ``a mod 4`` at row
``floor(a/4)``.

A pass reads one word and writes one word a cycle. Reads run through the
addresses in order, one bank after the next, and each write goes to the
address that was read a fixed number of pipeline stages before. A bank takes
one access a cycle, and a read goes first. A write that meets a read in its bank
waits in that bank's one-entry queue and goes in the next cycle, when the
read stream has moved to the next bank. While vlift stalls, a read that has
not been let through holds its bank. A read does not overtake a write to the
same word, and an assertion checks this. The flush pass writes nothing and
reads two consecutive words a cycle, which always lie in two banks.

Strip buffer
~~~~~~~~~~~~

The strip buffer holds four line slots of 640 words, which fill the 2,560
words of its five banks. A line is stored in groups of four words, each group
covering 12 pixels. Words ``4g`` and ``4g+1`` hold Y samples ``12g`` to
``12g+5`` and ``12g+6`` to ``12g+11``, and words ``4g+2`` and ``4g+3`` hold
Cb and Cr samples ``6g`` to ``6g+5``. Sample ``i`` of a word is in bits
``10i+9:10i``, and bits 63:60 are zero. A line of width ``W`` takes
``4*ceil(W/12)`` words, which is 640 at 1920 and 428 at 1280. Word ``w`` of
slot ``s`` has address ``640s + w`` and is in bank ``(640s + w) mod 5`` at
row ``128s + floor(w/5)``, so any four consecutive words lie in four banks.

At 1920 wide a pass writes two lines of 640 words in two line times of 961
cycles, which is 1,280 / 1,922 = 2/3 word a cycle. The raster reads 640
words in the 960 beats of a line, also 2/3 word a cycle. On average each bank
takes 2/15 of a write and 2/15 of a read a cycle. Reads have a fixed latency
and always win their bank. Writes wait in a two-entry queue
per bank. vlift stalls when a queue that it must write is full, and for the
strip's other reasons given under its unit.

Read and hold budgets
~~~~~~~~~~~~~~~~~~~~~

Read data goes from A_DOUT straight into a capture register placed at the
pin edge. Figures marked (L) rest on the kit's Liberty model of the macro at
the slow corner (1.08 V, 125 C) or the fast corner (1.32 V, -55 C).

The slow model gives A_CLK to A_DOUT of 6.42 ns to 6.73 ns over its table.
At a clock slew of 0.19 ns and a load of 10 fF it gives 6.50 ns rising and
6.38 ns falling, and at 0.35 ns and 34 fF it gives 6.58 ns rising. The
budget of 6.6 ns covers clock slews up to 0.35 ns and loads up to 34 fF. The kit's datasheet for the macro (section Timing Characteristics)
gives 6.48 ns at its worst-case corner. A scan flop (sg13g2_sdfrbpq_1) has a
setup time of 0.32 ns rising and 0.34 ns falling at the slow corner.

========================================================== =======
read path at the slow corner                               ns
========================================================== =======
clock period                                               8.695
A_CLK to A_DOUT (L)                                        -6.60
OCV, 5% of the access and of the clock paths that differ   -0.35
capture register setup                                     -0.33
setup uncertainty                                          -0.26
left for the A_DOUT wire and clock skew                    1.15
========================================================== =======

A_DIN has the largest hold requirement of the macro inputs. At a clock slew
of 0.11 ns and a data slew of 0.06 ns the slow model gives 1.03 ns rising
and 0.91 ns falling (A_ADDR 0.89 ns). At a clock slew of 0.07 ns and a data
slew of 0.03 ns the fast model gives 0.40 ns. A register (sg13g2_sdfrbpq_1,
0.32 ns clock to output at the slow corner and 0.13 ns at the fast corner)
and one delay cell (sg13g2_dlygate4sd3_1, 0.54 ns and 0.24 ns) fall short, so two delay cells a pin are budgeted, and each
macro's A_CLK is scheduled 0.2 ns to 0.3 ns ahead of the registers in its
channel (finding R8 of the design review). Arrivals are derated by 0.95.

============================================== ============= =============
hold at A_DIN                                  slow (ns)     fast (ns)
============================================== ============= =============
hold time (L) and 0.05 ns uncertainty          1.08          0.45
register and one delay cell, derated           0.82          0.35
register and two delay cells, derated          1.33          0.58
slack with two cells at zero skew              +0.25         +0.13
slack with two cells and A_CLK early           +0.45 to 0.55 above +0.13
============================================== ============= =============

The offset is set at the slow corner and shrinks with the tree delay at the
fast corner. The early A_CLK also adds 0.2 ns to 0.3 ns to the read margin
above. It costs the same on the setup of the macro inputs, whose setup times
are negative in the slow model, so that cost does not matter.

Clocks, resets and modes
------------------------

===== ================== ======== ================================
clock period in func     in shift source
===== ================== ======== ================================
clk   8.695 ns (115 MHz) 40 ns    chip clock pad, southwest corner
pclk  20 ns (50 MHz)     40 ns    APB clock, north edge
===== ================== ======== ================================

In shift both clocks come from one tester source on the same edge. Both
clocks carry a setup uncertainty of 0.26 ns and a hold uncertainty of
0.05 ns in both modes, and cell and net delays are derated by 5% early and
late. The constraints hold scan_en and test_mode at 0 in func and at 1 in
shift.

In func, clk and pclk are asynchronous. Every path between them goes through
a ``sync_2ff`` synchronizer or a request and acknowledge handshake. Each such
path is bounded by set_max_delay of 8 ns with clock latency ignored, and
set_false_path -hold removes its hold check. 8 ns is less than the shorter
period, so a crossing value is stable at the synchronizer within one cycle
of either clock. No clock group is declared, because a clock group would
also remove the 8 ns bound.

rst_n and presetn assert asynchronously and are released through
``reset_sync``, a two-stage ``sync_2ff`` in their own domain. When test_mode
is high, ``reset_sync`` passes the reset port straight to the registers, so
the tester controls reset in shift and capture. Paths from the reset ports
are bounded by set_max_delay of 8 ns, without a hold check.

Every register bank with an enable is clocked through the wrapper
``clock_gate`` (sg13g2_slgcp_1) with scan_en on its test enable, so all
flops are clocked in shift. All flops are scan flops. The layout flow swaps
and stitches them into eight chains whose lengths differ by at most one
flop, since the longest chain sets the shift time. With about 7,000 flops a
chain is about 875 flops long and shifts in 875 x 40 ns = 35 us. As built,
9,360 flops give chains of 1,170 flops that shift in 46.8 us. A chain
crosses between clk and pclk at most once, through a lockup latch
(sg13g2_dllrq_1), because the two trees are not balanced against each other
in shift. No chain ends on the first stage of a synchronizer, because that
stage samples the other domain in capture and the tester could not predict
its value. The SRAM wrapper holds A_MEN, A_WEN and A_REN low while scan_en
is high, so shift does not read or write a macro.

The block is implemented as one level, so there is no hierarchy across which
flat timing would have to be checked.

Clock distribution
------------------

The clk pin is on the west edge within 60 um of the south end. The tree root
is placed near the centroid of the clk sinks, which is expected in the gap
between the two macro columns at mid-height. A buffered trunk with double
width and double spacing runs from the pin to the root, east on Metal5 along
the south band below the line-memory column and then north on TopMetal1 in
the gap. pclk has a separate small tree from the north edge to the
register block.

In the floorplan below (core 2,428 x 1,609 um, measured from its southwest
corner) the gap is centered at x = 309 + 784 + 120 = 1,213 um and the root
is near y = 805 um. The pin is near y = 30 um, so the trunk is about
1,213 + 775 = 2.0 mm long, 1.2 mm on Metal5 and 0.8 mm on TopMetal1. At
double width the technology LEF gives 0.26 ohm/um and about 0.09 fF/um on
Metal5 and 0.006 ohm/um and 0.12 fF/um on TopMetal1. The Metal5 leg then has
a wire delay of about 0.5 x 310 ohm x 0.11 pF = 17 ps, so the trunk delay is
that of its repeaters. An sg13g2_buf_8 with a 0.1 ns input slew drives
0.1 pF in about 0.19 ns at the slow corner, and two or three stages fit the
trunk budget.

Insertion delay at the slow corner is budgeted at 0.6 ns for the trunk and
1.8 ns from the root to the sinks, clock gates included. The total of 2.4 ns
is 0.3 ns under the limit of 2.7 ns.

Skew is counted over every clk sink, the nine A_CLK pins included, against
0.6 ns. The A_CLK pins are scheduled 0.2 ns to 0.3 ns ahead of the
registers in their channels, which leaves 0.3 ns to 0.4 ns for the spread
of all other sinks.

Floorplan
---------

The die is a rectangle of 3:2, width to height, sized for a starting
utilization of 52%, counted as cell and macro area over core area after
scan insertion. The first estimate follows. Each figure is replaced by the
first synthesis, and the floorplan script computes the final outline from
the synthesized netlist, counting each flop at the area of its scan
equivalent. The outline is fixed at RTL freeze.

=================== ================================ ==========
quantity            arithmetic                       value
=================== ================================ ==========
macros              9 x 784.48 x 191.34 um           1.351 mm2
scan flops          7,000 x 63.5 um2                 0.445 mm2
other cells         23,600 x 10 um2                  0.236 mm2
total               1.351 + 0.445 + 0.236            2.032 mm2
core area           2.032 / 0.52                     3.907 mm2
die                 3:2, core margin 15.12 um        2,459 x 1,639 um
core                die less the margins             2,428 x 1,609 um
=================== ================================ ==========

63.5 um2 is the smallest scan flop (sg13g2_sdfrbpq_1), so the flop area is
a lower bound. With 25,000 other cells the core grows to about
2,437 x 1,614 um.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The first synthesis at four lanes gave 26,642 cells, 9,360 of them flops,
and 0.622 mm2 of standard cells. The floorplan script adds the growth of
every flop to its scan equivalent and the tie cells, and sizes the core for
52% with the macros. The RTL was frozen with this outline:

================= ============================
quantity          value
================= ============================
die               2,545.92 x 1,697.22 um
core              2,515.20 x 1,666.98 um
die area          4,320,986 um2
core area         4,192,788 um2
utilization       52.06% after scan insertion
================= ============================

From RTL freeze on, a change of the RTL needs a reason from a report, a
review or a failing test, named in its commit.

Macro columns
~~~~~~~~~~~~~

The line memory stands in a column in the center-west and the strip buffer
in a column in the center-east. The macros are placed in R0 (pins south) or
MX (pins north) only, and each pair faces across a pin channel of at least
80 um. Edges without pins stand 20 um apart, and since rows are cut 10 um
around each macro, that gap holds no cells.

====== ========================== ========================== ============
column banks, south to north      spaces, south to north     height
====== ========================== ========================== ============
line   0 MX, 1 R0, 2 MX, 3 R0     channel, gap, channel      945.4 um
strip  0 R0, 1 MX, 2 R0, 3 MX,    channel below 0, gap,      1,236.7 um
       4 R0                       channel, gap, channel
====== ========================== ========================== ============

The heights are 4 x 191.34 + 2 x 80 + 20 = 945.4 um and 5 x 191.34 +
3 x 80 + 2 x 20 = 1,236.7 um. The strip column leaves 372 um of the
1,609 um core height, about 186 um above and below it.

The width of a channel is set by the cells that it holds and the wires that
run along it. Pin access does not limit it, because the 348 pins of a macro
take 348 of the 1,634 Metal2 tracks (pitch 0.48 um) along its edge. Each
channel holds the registers at the pins of its two macros (write data,
address, enables and read capture), two hold cells for each driven input,
and one tie cell for every eight tied pins. A scan flop is 16.8 um long in a
row of 3.78 um, a delay cell 4.32 um and a tie cell 1.92 um.

============================================ ================ ================
one channel, two macros                      line memory      strip
============================================ ================ ================
registers at the pins                        2 x 150          2 x 140
hold cells                                   2 x 152          2 x 144
tie cells                                    2 x 26           2 x 27
row length of these cells                    6,450 um         6,050 um
full rows of 784 um                          8.2              7.7
rows in 80 um, less two 10 um halos          15               15
wires along the channel                      about 210        about 280
Metal3 and Metal5 tracks in 80 um            2 x 190          2 x 190
============================================ ================ ================

The cells fill about half of the rows, which leaves room for repair buffers
at the 62% placement density. The second entry of each strip write queue does
not drive the macro and is not counted, since it can sit west of the column.
Wires that do not fit along a channel cross over the macros on Metal5.

The line-memory channels open to the east, toward vlift, for both write and
read data. The strip channels take write data from the west and send read
data east. Soft blockages 25 um deep on each side of each channel mouth
keep repair buffers out of the way of these buses.

Pins are placed by edge as the integration notes state, on Metal3 on the
west and east edges and on Metal2 on the north and south edges. The west
edge holds 84 pins (clk and rst_n at its south end, then 82 ``coef_*``
pins), the east edge 68, the north edge 84 and the south edge 18. Signals
are routed on Metal1 to TopMetal1. TopMetal2 belongs to the chip, and the
flow draws nothing on it.

Placement bands
~~~~~~~~~~~~~~~

The width left beside the two columns, 2,515.20 - 2 x 784.48 = 946.24 um on
the frozen outline, is split 0.42, 0.33 and 0.25 (``west_band_share`` and
``middle_band_share`` of the settings) into a west band of 397.44 um, a gap
of 312.32 um between the columns and an east band of 236.48 um, after
snapping to sites. The line-memory column then stands at x = 412.80 um and
the strip column at x = 1,509.60 um.

=================================================== ===================== ===========================
unit                                                band                  next to
=================================================== ===================== ===========================
hsynth                                              west band             ``coef_*`` pins
vlift, strip write path                             gap between columns   line-memory channel mouths,
                                                                          strip write mouths
strip read and bank select, chroma, raster and FIFO east band             strip read mouths, ``vid_*``
regs                                                north, above columns  ``apb_*`` pins
=================================================== ===================== ===========================

The placer is given no hard regions. The pins and the channel mouths draw
each unit into its band, and the placed layout picture is checked against
this table.

Power grid
----------

The block's supply pins are TopMetal1 stripes of VDD and VSS, 2.2 um wide,
running north to south at a pitch of 75.6 um (20 rows), which gives 33
stripes of VDD and 34 of VSS across the core. The Metal1 rails of the rows, 0.44 um
wide, join each stripe that they cross through a via stack from Metal1 to
TopMetal1. Metal1 and Metal5 both run east to west, so Metal5 stripes could
not reach the rails (finding R9 of the design review).

Metal5 straps 3.0 um wide at a pitch of 30 um run over each macro and join
its Metal4 pins VDD!, VDDARRAY! and VSS! up to the TopMetal1 stripes that
cross it. VDD! and VDDARRAY! both connect to VDD. VDD! covers only the
38.8 um band at the pin edge, so the strap pitch must stay below 38.8 um for
a VDD strap to cross it on each macro.

Static IR drop is limited to 2.5% per rail, which is 30 mV at the 1.2 V
nominal supply. The drops of the block and of the chip's grid add. The
block's share is 1.0% (12 mV) on each rail, measured by the sign-off IR run
with ideal supplies at the block's TopMetal1 pins and the activity of the
workload run. That leaves 1.5% (18 mV) for the chip's grid from its supply
pads to those pins. The run records give the measured drop of each routed
run against this share.

The macros' part of the current can be estimated from their slow model (L),
which gives 55.9 pJ a read and 66.3 pJ a write. At full rate the line memory
makes one read and one write a cycle, 122 pJ x 115 MHz = 14.1 mW, and the
strip buffer 2/3 of each, 9.4 mW. That is 23.4 mW, or about 22 mA at 1.08 V.
The current of the logic comes from the sign-off power run.

Timing budgets
--------------

Port budgets are measured from the mean clock arrival at the port registers.
The margin is what remains of the period after the outside delay, the setup
uncertainty and, for inputs, a setup time of 0.33 ns.

=============================== ================================ ==========================
path                            budget at the slow corner        margin left
=============================== ================================ ==========================
SRAM read to capture register   6.6 ns access, 0.35 ns OCV,      1.15 ns for wire and skew,
                                0.33 ns setup, 0.26 ns           0.2 ns to 0.3 ns more with
                                uncertainty (L)                  A_CLK early
SRAM hold at A_DIN              1.08 ns (L)                      +0.25 ns with two delay
                                                                 cells, +0.45 ns to 0.55 ns
                                                                 with A_CLK early
lifting stage                   two 18-bit additions and a       from the first synthesis
                                saturation
``coef_*`` inputs               3.5 ns outside                   4.60 ns to the register
coef_ready                      3.5 ns outside                   4.94 ns from the register
vid_tready                      4.4 ns outside                   3.71 ns to the register
``vid_*`` outputs               4.4 ns outside                   4.04 ns from the register
``apb_*`` inputs                9 ns outside                     10.41 ns to the register
``apb_*`` outputs, irq          9 ns outside                     10.74 ns from the register
clk and pclk crossings          8 ns set_max_delay               about 7 ns, since a crossing
                                                                 is one register output and
                                                                 a wire of at most 2 mm
=============================== ================================ ==========================

The first placed netlist, with scan flops, clock gates, 5% OCV and the
uncertainty, must reach a worst setup slack of -0.43 ns or better at the
slow corner. That is 5% of the period (0.05 x 8.695 ns), the part that
repair after placement is expected to recover. A path that misses it is cut
in the RTL.

Size
----

LANES (3 or 4) sets the size. The plan estimated about 31,000 cells at four
lanes, hold cells, ties and trees included. The first synthesis at four
lanes replaces that estimate as the planned size: 26,633 cells without the
nine SRAMs, 9,360 of them flops. The sign-off ceiling of 54,000 cells is
about twice that. LANES stays 4, since three lanes gave a larger netlist
(27,023 cells) and a slower one (1,203 cycles a line against 977).

The table gives the estimate, the planned size by unit from the first
synthesis (each unit synthesized alone with the whole design's script), and
the classes of cells that the layout adds, counted in the released layout by
``make cell-classes``.

=============================== ========= ========= ===================================================
part                            estimate  measured  cause of the difference
=============================== ========= ========= ===================================================
hsynth                          10,000    13,165    its sample buffers and column queues are flops,
                                                    5,271 in all
vlift and line-memory control   5,500     3,631     one six-stage lifting pipeline serves all three
                                                    components; 1,411 flops
strip                           6,000     7,786     five bank queues on the write side and a 64-bit
                                                    selection of five banks on the read side;
                                                    1,899 flops
chroma                          1,500     668       the fixed filter needs adders and shifts only;
                                                    157 flops
raster                          3,000     1,170     a seven-entry FIFO and the port register, no line
                                                    count; 520 flops
regs and crossings              1,000     405       198 flops
units together                  27,000    26,825    the whole-design run shares constants across units
                                                    and counts 26,633
tie cells                       250       3,056     1,883 at SRAM pins, one for each pin, because the
                                                    repair keeps each macro pin on its own tie, and
                                                    1,173 for flops without a reset and other pins,
                                                    up to eight pins each
hold cells                      1,350     1,252     91 at SRAM inputs (31 at the clock tree stage,
                                                    60 after global routing), 105 for scan shift,
                                                    and 1,056 on register-to-register and port
                                                    paths, most of them padded at the clock tree
                                                    stage
clock trees                     2,000     1,894     clk and pclk trees; the scan_en and reset trees
                                                    are built by repair and counted below
repair buffers and gates        0         6,418     5,125 setup buffers, 871 fanout and slew
                                                    buffers (scan_en and the resets among them), 231
                                                    port buffers, 187 replaced gates and 4 others
lockup latch, scan-out buffers  0         7         one chain changes clock; six outputs are buffered
total                           30,600    37,426    placed standard cells, fillers left out
=============================== ========= ========= ===================================================

The measured rows add up to more than the total, because the placement step
removes 1,443 buffers, the 1,283 of synthesis among them, before its own
repairs, and the repairs replace some synthesized gates.

The estimate of hold cells counted only the SRAM inputs
(4 x 76 x 2 + 5 x 72 x 2 = 1,328). The SRAM clocks are scheduled ahead of
the registers in their channels, so the macro inputs need few, and most hold
cells serve short register-to-register paths.
The estimate of tie cells assumed one tie cell for every eight tied pins,
(4 x 207 + 5 x 211) / 8 = 235, and no flop without a reset.

Release 1.1 adds 85 cells to the placed layout and removes 24 (the ECO's own
record gives the classes), so the layout of 1.1 has 37,487 placed cells, and
its synthesis 26,711 cells with 9,365 registers.

135 MHz grade
-------------

Release 1.2 is the function of release 1.1 laid out anew for a clk period of
7.407 ns (135 MHz), for 1080p120 monitors. A 1080p120 line lasts 7.407 us,
which is 1,000 cycles, against the 977 cycles that the block takes for a line
of 1920. The grade keeps release 1.1's outline, ports, pin positions and pin
order, and release 1.0's macro placement, which follows from the outline.
pclk, the port budgets, the uncertainties, scan shift at 25 MHz and every
other target are those of release 1.0. Every set_max_delay of the grade, in
either mode, is 7.0 ns, below one clk period, which a two-stage synchronizer
needs of a crossing wire. The outline is not resized for the new netlist, so
utilization is recorded rather than held to 52% (53.31% on the layout).

Read budget at 135 MHz
~~~~~~~~~~~~~~~~~~~~~~

The read is the floor of the grade. The rule is stated on the sign-off
report, for the worst read path of each macro at the slow corner with the 5%
derates: the capture register's clock arrival minus the macro's, plus the
reconvergence credit, must be at least the A_CLK-to-D time plus setup plus
the setup uncertainty minus the period, with 0.05 ns to spare.

=========================================================== =========
read path at the slow corner, sign-off report                ns
=========================================================== =========
A_CLK to D, no buffer on A_DOUT (5% late, nine macros)       6.777 to 6.785
capture register setup                                       0.325
setup uncertainty                                            0.26
to spare                                                     0.05
clock period                                                 -7.407
offset plus credit needed                                    0.005 to 0.011
=========================================================== =========

A buffer on A_DOUT (sg13g2_buf_8, 0.185 ns on the released worst path) would
raise the need to about 0.2 ns, so the capture registers stay at the pins and
no buffer is placed there.

Let M and C be the arrivals of A_CLK and of the capture register in the tree
without derates, and S that of the last clock pin that their paths share.
With 5% late on the macro's path and 5% early on the register's, offset plus
credit is 0.95 (C - S) - 1.05 (M - S), or 0.95 L - 0.10 (M - S) with the tree
lead L = C - M. Every nanosecond of clock path that the macro does not share
with its capture register costs 0.1 ns. A macro that leaves the tree at the
trunk (S about 0.7 ns, M about 2.0 ns) gives up 0.13 ns, and one that
shares the branch of its capture registers down to 1.6 ns gives up 0.04 ns.

Each A_CLK is therefore taken from the deepest clock net that all its
capture registers share above their capture clock gate, and delayed by
sg13g2_buf_1 cells until it leads the mean arrival of its channel registers
by about 0.3 ns. A lead of 0.3 ns keeps the A_DIN hold margin of release 1.0
(A_CLK 0.2 ns to 0.3 ns early), costs nothing on A_ADDR and A_DIN, whose setup
is negative in the slow model and which keep 4 ns of slack, and leaves room
in the skew limit. The register clock pins and the A_CLK pins together
spread over 0.41 ns at the slow corner, against 0.6 ns. The capture
registers are clocked at their unit's arrival, so the paths behind
them need no budget for the offset.

Release 1.2's read offsets on its sign-off parasitics, in ns (``make
checks-135``, sign-off run 3 of the grade):

=================== ========== ========== ========= ========= =========
macro               A_CLK      capture    common    credit    margin
                                          latency
=================== ========== ========== ========= ========= =========
strip bank 0        1.989      2.103      1.639     0.156     0.263
strip bank 1        2.068      2.132      1.639     0.156     0.209
strip bank 2        2.069      2.133      1.632     0.155     0.209
strip bank 3        1.978      2.092      1.632     0.155     0.259
strip bank 4        1.977      2.090      1.632     0.155     0.263
line memory bank 0  2.075      2.134      1.649     0.157     0.205
line memory bank 1  2.074      2.147      1.649     0.157     0.220
line memory bank 2  1.995      2.048      1.571     0.150     0.198
line memory bank 3  2.001      2.038      1.571     0.150     0.177
=================== ========== ========== ========= ========= =========

The arrivals are the report's, derated, so A_CLK carries 5% late and the
capture register 5% early.

Other paths at 135 MHz
~~~~~~~~~~~~~~~~~~~~~~

The period is 1.288 ns shorter than release 1.0's. The port budgets then
leave the margins below, and the logic paths that had the least slack at
115 MHz are watched in every layout run of the grade.

=============================== ================================ ==========================
path                            budget at the slow corner        margin left
=============================== ================================ ==========================
``coef_*`` inputs               3.5 ns outside                   3.32 ns to the register
coef_ready                      3.5 ns outside                   3.65 ns from the register
vid_tready                      4.4 ns outside                   2.42 ns to the register
``vid_*`` outputs               4.4 ns outside                   2.75 ns from the register
clk and pclk crossings          7 ns set_max_delay               about 6 ns, as in release
                                                                 1.0
hsynth align to the line-memory 7.407 ns                         +0.754 ns (+0.446 ns to
address registers                                                +1.297 ns over five runs)
hsynth column-order lookahead   7.407 ns                         +0.878 ns
strip write queue clock-gate    7.407 ns                         +0.788 ns
enables
=============================== ================================ ==========================

The three watched paths are given routed, at the slow corner on the flow's
own extraction, for the release 1.2 layout (layout run 5 of the grade).

The address registers sit in the pin channel between line-memory banks 2
and 3 and above bank 3, and the placer puts the align stage's output
registers (hv_valid, hv_abort and the rest) at the north end of the
line-memory column, 75 um to 611 um from them, without a placement region.
A layout run that held the whole align stage in a region at the west mouth
of the bank 2/3 channel drew the address registers to the column's far end
and lost 0.44 ns of routed worst slack, so the released layout has no such
region (run records, release 1.2, run 6).
The watched paths are closed by synthesis at the new period, placement and
sizing, never by a timing exception, and a path that three well-founded
layout attempts miss stays open with its best figure, since an RTL change
would make another release.

Spare cells
-----------

The 135 MHz grade (release 1.2) carries 32 groups of spare gates for later
metal-only changes, and they take no part in the function. Every input is
tied low by a tie cell of the group, every output is left open, the gates,
tie cells and tie nets are kept from repair and removal, and there are no
spare flops. The groups are spread evenly over the rows outside the two
macro columns and their pin channels, about one for each 300 um square of
rows, and are fixed once placed. The table below is written by ``flow/spare_table.py`` from the
grade's placed layout and gives each group's cells and the lower-left corner
of its first gate, which the floorplan check holds to within 10 um.

.. spare table, written by flow/spare_table.py from the grade's layout

===== ========= ========= ======================================================================
group x (um)    y (um)    cells, each master with its instance suffixes
===== ========= ========= ======================================================================
g01   510.24    86.94     sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g02   1110.24   86.94     sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g03   148.32    117.18    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g04   1410.24   147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g05   1710.24   147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g06   2040.00   147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g07   840.00    177.66    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g08   2370.24   207.90    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g09   629.28    268.38    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g10   360.00    302.40    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g11   1080.00   298.62    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g12   119.52    389.34    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g13   1350.24   419.58    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g14   213.12    623.70    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g15   1320.00   684.18    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g16   2396.16   691.74    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g17   1438.08   812.70    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g18   177.12    899.64    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g19   1320.00   926.10    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g20   2400.00   1107.54   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g21   1317.12   1168.02   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g22   209.28    1198.26   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g23   1320.00   1379.70   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g24   1020.00   1436.40   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g25   719.52    1493.10   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g26   148.80    1527.12   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g27   450.24    1527.12   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g28   2370.24   1527.12   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g29   1260.00   1587.60   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g30   1620.00   1587.60   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g31   1980.00   1587.60   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g32   960.00    1617.84   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
===== ========= ========= ======================================================================

.. end of the spare table

Release 1.3 uses two gates of group g32 for the ID term, and the other spares
stay tied. The tables below give the net of every pin of the two gates and the
loads that their new nets must reach, and the floorplan check of release 1.3
holds the layout to them.

.. used spares, release 1.3

=========== ============== ==== ==================
cell        master         pin  net
=========== ============== ==== ==================
spare_g32_7 sg13g2_inv_2   A    _02957_
spare_g32_7 sg13g2_inv_2   Y    eco13_id_select
spare_g32_6 sg13g2_or2_2   A    _02955_
spare_g32_6 sg13g2_or2_2   B    eco13_id_select
spare_g32_6 sg13g2_or2_2   X    eco13_read_low_8
=========== ============== ==== ==================

================ ============================ ====
net              load                         pin
================ ============================ ====
eco13_read_low_8 u_regs.read_low[8]$_DFF_PP0_ D
================ ============================ ====

.. end of the used spares

Release 1.3
-----------

Release 1.3 is release 1.2 with ID version 0x03. It is made on release 1.2's
routed layout as a metal-only change. No cell is added, removed, moved or
resized, every base layer and every mask from Via3 up stay, and the chip
takes the change on a respin of five masks (Metal1, Via1, Metal2, Via2 and
Metal3).

In the RTL the change is one constant of the register block's read value.
Synthesis of the 1.3 sources at 7.407 ns differs from that of release 1.2
only in the next state of read_low[8] (apb_prdata[8]), which now also goes
high when ID is read. The term "ID selected with a valid address" is true only
at offset 0x000, so it is found in the 1.2 netlist by its truth table over
apb_paddr[11:0]. Only its inverse exists, as net _02957_, which feeds the ID
bits of four read flops. The change therefore takes two spare gates of group
g32, the group nearest to read_low[8] (60 um from the flop, 104 um from the
apb_prdata[8] pin):

- spare_g32_7 (sg13g2_inv_2) inverts _02957_ into eco13_id_select, which
  takes _02957_ from 4 to 5 loads.
- spare_g32_6 (sg13g2_or2_2) joins eco13_id_select with the old D logic of
  read_low[8] (net _02955_) and drives the D pin on eco13_read_low_8.

The tables under the spare table give every pin of both gates. The other
spares of g32 and the 31 other groups stay tied.

The released wiring stays, that of the touched nets included. The old D net is
cut only where it drops from Metal3 into the D pin (Via2, its Metal2 patch and
Via1), and the tie net of g32 only at the drops into the three inputs that it
no longer drives. The new branches are routed on Metal1 to Metal3 and start
from a pin or a segment of the tapped net. The new term has 8.13 ns of setup
slack at the slow corner and 0.46 ns of hold slack at the fast one on the
change's own extraction (``runs/eco_release_1_3.rst``), so the group's spare
buffer is not needed as a hold delay.

Compact outline (release 1.4)
-----------------------------

Release 1.4 is the 135 MHz grade of release 1.3, with the same RTL, synthesis
and constraints, laid out again on a smaller die. compact/settings.tcl is read
after the flow's and the grade's settings. It changes the target utilization
from 0.52 to 0.70 and the spare groups from 32 to 18, and it places the
line-memory column on the south edge of the core. The figures below are those
of layout run 2 of release 1.4 (build/compact), from its floorplan, its placed
layout and, for the pin channels, its layout after the ECO, and are measured
again on a rerun.

Outline
~~~~~~~

The margin of 15.12 um is snapped to the site (0.48 um) across and to the
row (3.78 um) up, and the die height h solves (1.5 h - 2 m) (h - 2 m) = core
area, with m the mean of the two margins.

================ ===================================================== ==================
quantity         arithmetic                                            value
================ ===================================================== ==================
standard cells   synthesized netlist with tie cells                    696,189 um2
scan growth      9,365 flops to their scan equivalents                 135,935 um2
macros           9 x 784.48 x 191.34 um                                1,350,922 um2
placed area      696,189 + 135,935 + 1,350,922                         2,183,045 um2
core area        2,183,045 / 0.70                                      3,118,636 um2
core margins     32 x 0.48 um across, 4 x 3.78 um up                   15.36 um, 15.12 um
die height       root of the equation above, m = 15.24 um              1,467.31 um
core height      1,467.31 - 2 x 15.12 = 1,437.07, down to 380 rows     1,436.40 um
die height       1,436.40 + 2 x 15.12                                  1,466.64 um
die width        1.5 x 1,466.64 = 2,199.96, down to 4,583 sites        2,199.84 um
core width       2,199.84 - 2 x 15.36, 4,519 sites                     2,169.12 um
die area         2,199.84 x 1,466.64                                   3,226,373 um2
core area        2,169.12 x 1,436.40                                   3,115,724 um2
utilization      2,183,045 / 3,115,724                                 70.07%
================ ===================================================== ==================

The core height and the die width both round down, so the core is 2,912 um2
short of the target. The die area lies inside the release 1.4 sign-off limits of 3,213,000 to 3,245,000 um2.

============== ========================= ========================= =========
quantity       release 1.3               release 1.4               1.4 / 1.3
============== ========================= ========================= =========
die            2,545.92 x 1,697.22 um    2,199.84 x 1,466.64 um    0.864
core           2,515.20 x 1,666.98 um    2,169.12 x 1,436.40 um    0.862
die area       4,320,986 um2             3,226,373 um2             0.747
core area      4,192,788 um2             3,115,724 um2             0.743
utilization    52.06%                    70.07%
============== ========================= ========================= =========

Macro columns and regions
~~~~~~~~~~~~~~~~~~~~~~~~~

The columns keep the banks, orientations and spaces of the Macro columns
table, each space rounded up to whole rows from the macro below it. Since
191.34 um is not a whole number of rows, a pin channel becomes 80.82 um, a gap
20.34 um and the channel under strip bank 0, which starts on the row grid,
83.16 um. The line-memory column is then 4 x 191.34 + 2 x 80.82 + 20.34 =
947.34 um high and the strip column 5 x 191.34 + 83.16 + 2 x 80.82 +
2 x 20.34 = 1,242.18 um, against 945.4 um and 1,236.7 um. The strip column is
centred in the core height, with (1,436.40 - 1,242.18) / 2 = 97.11 um rounded
up to 98.28 um below it.

The line-memory column stands on the south edge of the core. The floorplan
puts the share ``linemem_south_share`` of the height left beside the column
south of it, rounded up to whole rows, and the compact settings set it to 0.0,
so all of the 1,436.40 - 947.34 = 489.06 um lies north of the column.
Centred, the column split hsynth into rows north and south of it, and the
lanes reached the align stage through the rows under the column. The south
placement was adopted in layout run 2 of release 1.4 because it took 6% of
the routed wire and 1.0 mW of power off run 1.

============ ======================== ======================== ========== ==========
column       macros in x (um)         macros in y (um)         core left  core left
                                                               south      north
============ ======================== ======================== ========== ==========
line memory  267.84 to 1,052.32       15.12 to 962.46          0 um       489.06 um
strip        1,250.40 to 2,034.88     196.56 to 1,355.58       181.44 um  95.94 um
============ ======================== ======================== ========== ==========

The core spans y = 15.12 um to 1,451.52 um, and line-memory bank 0 rests on
its south edge. South of the strip macros lie 98.28 um of rows and the
channel of bank 0, open to them.

The flow settings give the west band 0.42 and the gap 0.33 of the free width
(west_band_share and middle_band_share), each rounded up to whole sites.

=================== ====================================================== =========
band                arithmetic                                             width
=================== ====================================================== =========
free width          2,169.12 - 2 x 784.48                                  600.16 um
west band           0.42 x 600.16 = 252.07, up to 526 sites                252.48 um
gap                 784.48 + 0.33 x 600.16 = 982.53, up to 2,047 sites,    198.08 um
                    less 784.48
east band           600.16 - 252.48 - 198.08                               149.60 um
=================== ====================================================== =========

The columns thus start at x = 267.84 um and 1,250.40 um, as placed. Below,
each region has the rows left after the cut around the macros and the placed
cells whose centres it holds. The bands run the full core height, and the
other regions lie within a column's width. No rows lie south of the line
memory. Units are identified by instance-name prefix, which synthesized gates
and repair buffers lack, so 67% to 84% of a region's cell area is named (75%
over the core).

======================= ========= ========= ======= ==============================
region                  rows      cells     density leading units, share of the
                        (um2)     (um2)             region's cell area
======================= ========= ========= ======= ==============================
west band               354,127   180,741   0.510   u_hsynth 79%
north of line memory    373,632   205,209   0.549   u_hsynth 75%
line-memory channels    88,960    49,488    0.556   u_vlift 84%
between the columns     264,933   124,929   0.472   u_vlift 30%, u_hsynth 23%,
                                                    u_strip 16%
south of strip          133,440   69,956    0.524   u_strip 59%
north of strip          65,237    35,085    0.538   u_regs 37%, u_hsynth 30%
strip channels          88,960    50,177    0.564   u_strip 67%
east band               203,760   100,957   0.495   u_strip 33%, u_raster 29%,
                                                    u_chroma 9%
all rows                1,573,050 816,542   0.519
======================= ========= ========= ======= ==============================

As placed, hsynth takes the west band and the rows north of the line memory.
Its lanes lie 66% in the west band and 34% north of the column, and its align
stage (u_hsynth.u_align, 90,203 um2) lies 89% north of the column and 10% in
the gap beside it. vlift fills the line-memory channels and leads the gap, and
the strip read path (72%), chroma (96%) and raster (89%) lie in the east band.
The register block sits at the north edge above the strip column. Two units
depart from this. The strip write path (u_strip.u_write, 16,126 um2) lies 45%
in the south part of the gap and 54% in the rows south of the strip column,
next to bank 0, whose pins face south. With 22% of the strip read path and
the banks' own logic there, the strip takes 59% of those rows. The order
stage of hsynth (u_hsynth.u_order, 21,111 um2) lies 55% at the north end of
the gap and 38% in the rows north of the strip column, which gives hsynth 23%
of the gap and 30% of the rows north of the strip. The pin channels are the
densest regions at 0.556 and 0.564, against 0.472 to 0.549 elsewhere and the
placement density of 0.62.

Channels
~~~~~~~~

The grade's channels of 80 um and gaps of 20 um become 80.82 um and
20.34 um, and a gap has no rows. A channel has 15 rows of 784.48 um
(11,767 um) and 354 Metal1, Metal3 and Metal5 tracks after the router's
adjustment. The cells within the column's width are counted after the ECO,
fillers left out, and the wires are taken from the crossing report below.

================================ ========== ========== ========== ==========
one channel, two macros          line       line       strip      strip
                                 banks 0, 1 banks 2, 3 banks 1, 2 banks 3, 4
================================ ========== ========== ========== ==========
registers                        272        300        251        195
hold cells                       118        137        185        130
tie cells                        467        463        455        458
buffers, gates and clock gates   802        388        936        1,062
row length of these cells        8,107 um   7,585 um   8,311 um   7,337 um
share of the 15 rows             69%        64%        71%        62%
wires across the centre line     152        82         103        156
share of the 354 tracks          43%        23%        29%        44%
================================ ========== ========== ========== ==========

The channels hold, with about a third of the row length and more than half of
the tracks left. Registers, hold cells and tie cells take 4,710 um to
6,521 um of row, up to about the length planned for release 1.0, since fewer
registers and hold cells make up for a tie cell at each tied macro pin (414
in a line-memory channel, 421 in a strip channel). Buffers and gates take the
other 1,064 um to 2,627 um. The channel between strip banks 3 and 4 has the
most wires, and the fullest channel tiles of the congestion map
(0.57 horizontal) lie at its east mouth and at the east mouth of the channel
between line-memory banks 0 and 1. Bank 0 of the strip buffer faces the
rows south of the column, and the tie cells, registers and hold cells on its
pin nets are placed there, but for a few in the gap and the east band.

Routing across the macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block Metal1 to Metal4, and TopMetal1 runs north to south, so a
net that crosses a column takes Metal5 over a macro, a channel or gap, or the
rows north or south. Over a macro, 104 of the 456 Metal5 tracks lie under the
straps, which leaves 352, or 299 after the router's adjustment of 0.15.

flow/column_crossings.py counts on the global route of the placed layout
(``make compact-congestion``) the nets with pins both west and east of a
column, following them through buffers, inverters and delay cells, and the
wires of all nets that pass the column's centre line. The tracks are the free
Metal1, Metal3 and Metal5 tracks after the router's adjustment.

================= ======= ======= ======= ======= ======= =======
path              line    line    line    strip   strip   strip
                  nets    wires   tracks  nets    wires   tracks
================= ======= ======= ======= ======= ======= =======
rows south        0       0       82      18      260     819
over the macros   13      38      1,197   7       29      1,496
pin channels      10      234     709     12      259     709
20 um gaps        2       7       113     1       8       226
rows north        2       483     2,052   1       113     481
all paths         27      762     4,152   39      669     3,731
================= ======= ======= ======= ======= ======= =======

A net is counted on each path it takes, so the line memory has 26 crossing
nets (48 connections) and the strip 26 (51). South of the line memory only
the core margin of 15.12 um is left, and no net crosses there. Of the line
memory's 48 connections, 13 run from the lanes of hsynth to its align stage,
and all 13 cross in the rows north of the column. Another 10 run from vlift to
the line memory, 8 of them over bank 0. At the strip, 20 run from the write
path to the banks and 20 from bank to bank, and 35 of these cross in the rows
south of the column, next to the write path. The wires over the macros use
3.2% and 1.9% of their free Metal5, no path uses more than 44%, and all paths
together use 18.4% and 17.9% of the tracks.

flow/congestion_map.py spreads the same guides over tiles of 50 um and sets
the demand against the free track length of each layer after the router's
adjustment. Over the die, Metal2 carries 48.2% of its capacity, Metal3
38.8%, Metal4 27.3%, TopMetal1 15.8% and Metal5 12.6%.

========================= ======= ========== ========= ========= =========
region                    area    horizontal vertical  tiles     tiles
                          (mm2)                        over 0.6  over 0.8
========================= ======= ========== ========= ========= =========
west of the line memory   0.393   0.12       0.37      20.4%     0.9%
line-memory channels      0.143   0.27       0.15      0         0
between the columns       0.291   0.11       0.45      33.0%     5.9%
east of the strip         0.242   0.11       0.47      31.0%     4.1%
whole die                 3.226                        8.8%      1.0%
========================= ======= ========== ========= ========= =========

The tile shares are of the region's area, in the worse direction. The
channels of both columns and the rows north and south of the strip column
have no tile over 0.6, and no tile is over 0.9. The fullest, at 0.83
vertical, lie along both sides of the gap (x = 1,050 um to 1,100 um and
1,200 um to 1,250 um) and just east of the strip column (x = 2,050 um to
2,100 um).

Pins of the compact layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the pins of release 1.1, whose floorplan placed them, while
release 1.4 places its pins anew on the compact die. Each edge takes the same
ports as before (``west_pins``, ``east_pins``, ``north_pins`` and
``south_pins`` of the settings, with clk and rst_n in the west edge's
southern 60 um). The ports of an edge form one group in dictionary order, so
their order along the edge stays that of release 1.3. The pin placer runs
in the floorplan stage, before the cells are placed, and chooses where each
group stands on its edge. On the compact die it put the ``vid_*`` group at
the south end of the east edge (76.86 um to 133.14 um above the die's south
edge), where release 1.3 has it in the middle of the edge (981.54 um to
1,037.82 um). The integration notes give the first and last pin of each edge
in both releases.

Spare cells of the compact layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact layout carries 18 groups of the grade's spare gates, about one
group for each 300 um square of its rows, placed as in the grade. The table
below is written by ``flow/spare_table.py`` from the compact layout's
placement (``make spares-compact``) and compared with it by the floorplan
check.

.. spare table, written by flow/spare_table.py from the compact layout

===== ========= ========= ======================================================================
group x (um)    y (um)    cells, each master with its instance suffixes
===== ========= ========= ======================================================================
g01   1588.80   86.94     sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g02   1196.16   147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g03   2012.16   147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g04   120.00    207.90    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g05   1139.52   593.46    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g06   120.00    627.48    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g07   2098.56   687.96    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g08   149.28    986.58    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g09   1108.32   1020.60   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g10   446.40    1077.30   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g11   778.56    1081.08   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g12   2067.84   1258.74   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g13   119.52    1288.98   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g14   359.52    1319.22   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g15   630.24    1315.44   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g16   894.24    1319.22   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g17   1170.24   1345.68   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g18   1618.08   1409.94   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
===== ========= ========= ======================================================================

.. end of the compact spare table

Low-power drop-in (release 1.5)
-------------------------------

Release 1.5 is release 1.4 with the write data of its rarely clocked
register groups held at zero while their clock gates are off. Function,
registers, ID (0x4944_0304), outline, ports, pin positions, pin order and
clock tree are those of release 1.4, so the chip places 1.5 where 1.4 stands.
Its power on the workload must be 49.3 mW or less at 135 MHz at the typical
corner, 10% below release 1.4's 54.795 mW, with every limit of the compact
grade held.

A gated flop holds its clock pin low, which leaves its master latch
transparent, so every toggle on its D pin costs about 0.04 pJ (0.0402 pJ for
sg13g2_sdfrbpq_1 in the typical Liberty) whether the flop loads or not. An
AND cell on the group's shared write data, selected by the enable of the
group's own clock gate, removes these toggles. The held zero is never
loaded, because the group's clock runs in exactly the cycles in which the
AND passes the data, in scan capture as in functional mode. In scan shift
the flops take their scan input.

Flop power of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flop_power.py`` splits the flop power of a sign-off run's
per-instance report by the share of cycles in which each flop's clock pin
toggles, and charges the D toggles of the cycles in which it is not clocked
at the Liberty's D-pin energy, from the activity of the power check's
workload run (``make power-split-1-4``). The activity holds only mean rates,
so the toggles in unclocked cycles are taken as the D toggles times one
minus the clocked share, which is exact for a flop that is never clocked. The
write rate of a group is the share of cycles in which one of its clock gates
is enabled. The tables below are written by the script from release 1.4's
sign-off run 3 (``build/signoff/neenah_idwt_135_compact``).

.. flop power tables of release 1.4, written by scripts/flop_power.py

.. table:: Flop power by clocked share

   =============  =====  ========  =================  ==============
   clocked share  flops  power mW  D toggles a cycle  D unclocked mW
   =============  =====  ========  =================  ==============
   90% or more      546      3.19               0.05            0.00
   50% to 90%     1,587     11.17               0.27            0.52
   5% to 50%      2,266      5.41               0.20            1.95
   under 5%       4,966      7.98               0.27            7.14
   all flops      9,365     27.75               0.24            9.61
   =============  =====  ========  =================  ==============

.. table:: Flop power by register group

   ================  =====  =============  ===============  ========  ==============  =========
   register group    flops  clocked share       write rate  power mW  D unclocked mW  isolation
   ================  =====  =============  ===============  ========  ==============  =========
   level_buffers     2,048           1.2%   10.2% to 19.4%      3.55            3.33      input
   align_queues      1,280           4.1%    4.2% to 40.6%      2.46            2.02      group
   raster_entries      441           0.0%             0.0%      0.66            0.66      input
   ll5_buffer          256           0.3%             1.3%      0.49            0.48      input
   l1_buffer           128          10.1%            20.2%      0.33            0.22      input
   strip_data_0        300          10.8%   10.8% to 53.8%      0.69            0.40      input
   strip_data_1        300           4.7%    4.7% to 23.6%      0.50            0.38      input
   linemem_data_in     256          20.2%   20.2% to 80.8%      0.79            0.36      input
   hsynth_context      192           9.9%  20.3% to 100.0%      0.46            0.30       none
   hsynth_beat         160          40.4%   40.4% to 80.9%      0.75            0.21       none
   strip_captured      300          10.8%   10.8% to 53.8%      0.44            0.08       none
   linemem_captured    256          20.2%   20.2% to 80.8%      0.60            0.09       none
   other flops       3,448          56.3%                      16.02            1.09
   all flops         9,365          24.5%                      27.75            9.61
   ================  =====  =============  ===============  ========  ==============  =========

.. table:: Power by category

   =================  =========  ========  =========
   category           instances  power mW  report mW
   =================  =========  ========  =========
   flops and latches      9,366    27.749     27.749
   clock tree cells       2,071     9.630      9.630
   macros                     9     9.301      9.301
   combinational         95,173     8.115      8.115
   total                106,619    54.795     54.795
   =================  =========  ========  =========

.. table:: Isolated points

   ========================================================  ==========  ====  ===========  ==============  =======  =========  ============
   isolated point                                            write rate  ANDs  flops a bit  D unclocked mW  cost mW  saving mW  ones only mW
   ========================================================  ==========  ====  ===========  ==============  =======  =========  ============
   u_hsynth.u_lanes.gen_level_buffer[0].u_buffer.sample[*]        10.2%   128            4            0.82     0.59       0.23          0.55
   u_hsynth.u_lanes.gen_level_buffer[1].u_buffer.sample[*]         5.2%   128            4            0.83     0.30       0.53          0.69
   u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[*]         2.7%   128            4            0.84     0.15       0.68          0.77
   u_hsynth.u_lanes.gen_level_buffer[3].u_buffer.sample[*]         1.3%   128            4            0.84     0.08       0.76          0.80
   u_hsynth.u_align.u_high_queue.gen_group[0].u_gate.u_cell        4.2%   128            1            0.20     0.07       0.13          0.17
   u_hsynth.u_align.u_high_queue.gen_group[1].u_gate.u_cell        4.0%   128            1            0.20     0.06       0.14          0.17
   u_hsynth.u_align.u_high_queue.gen_group[2].u_gate.u_cell        4.0%   128            1            0.20     0.06       0.14          0.17
   u_hsynth.u_align.u_high_queue.gen_group[3].u_gate.u_cell        4.0%   128            1            0.20     0.06       0.14          0.17
   u_hsynth.u_align.u_high_queue.gen_group[4].u_gate.u_cell        4.0%   128            1            0.20     0.06       0.14          0.17
   u_hsynth.u_align.u_low_queue.gen_group[0].u_gate.u_cell         4.2%   128            1            0.20     0.07       0.13          0.17
   u_hsynth.u_align.u_low_queue.gen_group[1].u_gate.u_cell         4.0%   128            1            0.20     0.06       0.14          0.17
   u_hsynth.u_align.u_low_queue.gen_group[2].u_gate.u_cell         4.0%   128            1            0.20     0.06       0.14          0.17
   u_hsynth.u_align.u_low_queue.gen_group[3].u_gate.u_cell         4.0%   128            1            0.20     0.06       0.14          0.17
   u_hsynth.u_align.u_low_queue.gen_group[4].u_gate.u_cell         4.0%   128            1            0.20     0.06       0.14          0.17
   u_raster.entry[*].value[*]                                      0.0%    63            7            0.66     0.00       0.66          0.66
   u_hsynth.u_lanes.u_ll5_buffer.sample[*]                         1.3%    64            4            0.48     0.04       0.44          0.46
   u_hsynth.u_lanes.u_l1_buffer.sample[*]                         20.2%    64            2            0.22     0.30      -0.09          0.10
   u_strip.bank[0].u_queue.data_0[*]                              10.8%    60            1            0.08     0.08       0.00          0.05
   u_strip.bank[1].u_queue.data_0[*]                              10.8%    60            1            0.08     0.08       0.00          0.05
   u_strip.bank[2].u_queue.data_0[*]                              10.8%    60            1            0.08     0.08       0.00          0.05
   u_strip.bank[3].u_queue.data_0[*]                              10.8%    60            1            0.08     0.08       0.00          0.05
   u_strip.bank[4].u_queue.data_0[*]                              10.8%    60            1            0.08     0.08       0.00          0.05
   u_strip.bank[0].u_queue.data_1[*]                               4.7%    60            1            0.08     0.04       0.04          0.06
   u_strip.bank[1].u_queue.data_1[*]                               4.7%    60            1            0.08     0.04       0.04          0.06
   u_strip.bank[2].u_queue.data_1[*]                               4.7%    60            1            0.08     0.04       0.04          0.06
   u_strip.bank[3].u_queue.data_1[*]                               4.7%    60            1            0.08     0.04       0.04          0.07
   u_strip.bank[4].u_queue.data_1[*]                               4.7%    60            1            0.08     0.04       0.04          0.06
   u_vlift.u_linemem.bank[0].data_in[*]                           20.2%    64            1            0.09     0.16      -0.07          0.02
   u_vlift.u_linemem.bank[1].data_in[*]                           20.2%    64            1            0.09     0.16      -0.07          0.02
   u_vlift.u_linemem.bank[2].data_in[*]                           20.2%    64            1            0.09     0.16      -0.07          0.02
   u_vlift.u_linemem.bank[3].data_in[*]                           20.2%    64            1            0.09     0.16      -0.07          0.02
   ========================================================  ==========  ====  ===========  ==============  =======  =========  ============

.. table:: Expected saving of the isolation

   ===============  =========  =====  ==============  =======  =========  ============
   register group   isolation   ANDs  D unclocked mW  cost mW  saving mW  ones only mW
   ===============  =========  =====  ==============  =======  =========  ============
   level_buffers        input    512            3.33     1.12       2.21          2.81
   align_queues         group  1,280            2.02     0.65       1.37          1.72
   raster_entries       input     63            0.66     0.00       0.66          0.66
   ll5_buffer           input     64            0.48     0.04       0.44          0.46
   l1_buffer            input     64            0.22     0.30      -0.09          0.10
   strip_data_0         input    300            0.40     0.41      -0.01          0.26
   strip_data_1         input    300            0.38     0.18       0.20          0.32
   linemem_data_in      input    256            0.36     0.65      -0.29          0.06
   total                       2,839            7.84     3.34       4.50          6.41
   ===============  =========  =====  ==============  =======  =========  ============


.. end of the flop power tables of release 1.4

Isolation points
~~~~~~~~~~~~~~~~

Forcing a bit to zero costs two toggles on each write in which the bit is
one (from zero to the value and back), on every D pin that the isolated
point loads. A point written in a large share of cycles therefore gains
little. A buffer that is written rarely as a whole is isolated once at its
write input, one AND a bit shared by its groups. Where groups are written in
turn, as the five groups of each align queue (the queue is written in 20% of
cycles, each group in 4%), each group's write data is isolated on its own
gate's enable, one AND a flop. The savings in the last table above charge
the forced toggles on every write (the saving column) or only while the bit
is one (the last column), so the saving on the workload is expected between
4.5 mW and 6.4 mW for 2,839 ANDs, against the 5.5 mW that the target needs.
The l1 buffer, the first strip entries and the line-memory banks are written
in 10% to 20% of cycles and gain little or nothing on this estimate. They are
isolated all the same, as the release's scope names them, and their measured
saving is recorded with the layout's.

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 20 10 6

   * - group
     - instances
     - select (the clock-gate enable)
     - isolated at
     - write rate
     - ANDs
   * - level buffers
     - ``u_hsynth.u_lanes.gen_level_buffer[0..3].u_buffer``
     - write_enable, the OR of the buffer's four group gate enables
     - write input, 128 bits, 4 flops a bit
     - 10.2%, 5.2%, 2.7%, 1.3%
     - 512
   * - ll5 buffer
     - ``u_hsynth.u_lanes.u_ll5_buffer``
     - write_enable, the OR of its four group gate enables
     - write input, 64 bits, 4 flops a bit
     - 1.3%
     - 64
   * - l1 buffer
     - ``u_hsynth.u_lanes.u_l1_buffer``
     - write_enable (l1_write), the OR of its two group gate enables
     - write input, 64 bits, 2 flops a bit
     - 20.2%
     - 64
   * - align queues
     - ``u_hsynth.u_align.u_low_queue`` and ``u_high_queue``, groups 0 to 4
     - group_enable[g] of ``gen_group[g].u_gate``
     - each group's write data, 128 bits
     - 4.0% to 4.2%
     - 1,280
   * - raster entries
     - ``u_raster``
     - the OR of entry_load of the seven ``entry[e].u_gate``
     - the entries' shared input (arriving), 63 bits, 7 flops a bit
     - 0.0%
     - 63
   * - strip queues
     - ``u_strip.bank[0..4].u_queue``
     - load_0 of ``u_entry_0_gate``, load_1 of ``u_entry_1_gate``
     - each entry's write input, 60 bits
     - 10.8% and 4.7%
     - 600
   * - line-memory data_in
     - ``u_vlift.u_linemem.bank[0..3]``
     - write_request[i] of ``u_data_gate``
     - each bank's write input, 64 bits
     - 20.2%
     - 256
   * - total
     -
     -
     -
     -
     - 2,839

Each isolating AND is an instance of the kit wrapper ``data_gate``
(``rtl/ihp/data_gate.sv``, one sg13g2_and2_1 a bit, and the sky130 wrapper
with sky130_fd_sc_hd__and2_1), instantiated as ``u_isolate`` beside the
group's clock gate, so synthesis keeps one cell for each isolated bit. No
register is added or removed, and the 9,365 registers keep their names.
The luma and chroma size registers, whose clock runs every cycle for a value
that changes once a frame, and any change to the clock tree are left to a
release that is laid out anew, because both would rebuild part of the tree
that release 1.5 keeps.

The patch to the sources, ``eco/release_1_5/rtl.patch``, is applied after
those of releases 1.1 and 1.3. Each isolating module asserts on every clock
that its isolated data is zero while its clock gates are disabled and equals
the unisolated data while one is enabled. The equivalence checker proves the
1.5 synthesis against release 1.3's register for register, with a gated
register's next state taken as its D in cycles in which its clock gate is
enabled and its own value otherwise (``make r15-proof``), and refuses a copy
with the raster entries' select inverted (``make r15-proof-bad``).

Power eco on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of release 1.5 is release 1.4's routed database with the
isolating cells added by an ECO stage (``flow/power_eco.tcl``), as release 1.1
was made on release 1.0. ``flow/isolation_plan.py`` takes each isolating cell
of the 1.5 synthesis, the registers that it feeds and its select, and writes
the patch for the database (``make r15-plan``). An AND takes as its data the
net that its registers' D pins carry in release 1.4, and as its select the
GATE net of the clock gate whose enable it repeats, or else a copy of the
select's cone from the 1.5 synthesis down to registers and ports (161 gates
for the 15 selects that synthesis built apart from the gate's enable). Its
output drives the D pins of its registers. The ANDs start at the centre of
the registers that they feed and are legalized into free sites with every
released cell locked, and the new nets are buffered, repaired and routed
incrementally. The clock tree's nets and the cells that drive them are held
unchanged, so the clock arrivals at the port registers stay those of release
1.4. The macros, power grid, pins and the 18 spare groups stay in place.

The 2,839 ANDs and 161 cone gates add about 27,000 um2 of cells to the 70.07%
of the compact floorplan, about 70.9% counted the same way. With the buffers
that repair adds to the selects' new loads, the layout's 3,779 added cells
give 71.13%, inside the compact floorplan check's 1.5 points of 70% (``make
utilization-r15`` counts every cell that the eco added into the compact
floorplan).

4K derivative (release 2.0)
---------------------------

Release 2.0 is the function of release 1.5 (the frame start event of release
1.1 and the write-data isolation of release 1.5) for pictures of even width
from 64 to 3840 samples, on nine RM_IHPSG13_1P_1024x64_c2_bm_bist macros, at
115 MHz with the constraints of release 1.1 (``constraints/func.sdc`` and
``constraints/shift.sdc``, clk period 8.695 ns) and every other target of
release 1.0. It decodes 3840x2160 at 25 and 24 frames a second and every
format that release 1.1 decodes. It is not a drop-in: the coef_pos port, the
SIZE register, ID, the outline, the pins and the layout are new. Releases 1.0
to 1.5 are still built and signed off from the same checkout.

The RTL of release 2.0 is ``eco/release_2_0/rtl.patch``, applied after the
patches of releases 1.1, 1.3 and 1.5 to a copy of the released sources
(``build/r20/src``), and the released ``rtl/`` is not changed. Its sign-off
level is ``neenah_idwt_4k``. The figures below are those of the release 2.0
flow (``build/r20``), from its first synthesis, floorplan, placement and
clock tree stage, and are measured again on a rerun.

What changes
~~~~~~~~~~~~

Every counter, address, tag and bound that depends on the width is widened,
and the memory wrappers become ``sram_1024x64``. The IHP wrapper ties A_BM,
the BIST inputs and A_DLY as ``sram_512x64`` does. A start-of-frame beat with
a width above 3840 raises size error.

============================ ==================================== ====================================
item                         releases 1.0 to 1.5                  release 2.0
============================ ==================================== ====================================
picture width                even, 64 to 1920                     even, 64 to 3840
coef_pos                     10 bits                              11 bits, band positions up to 1,916
SIZE                         width in 10:0, height in 27:16       width in 11:0, height in 27:16
ID                           0x4944_0104 to 0x4944_0304           0x4944_0404 (version 0x04)
memories                     nine 512x64, 1.351 mm2               nine 1024x64, 2.376 mm2
line memory at full width    1,920 of 2,048 words at 1920         3,840 of 4,096 words at 3840
strip buffer                 four slots of 640 words in 2,560     four slots of 1,280 words in 5,120
line time target             1080p60 at 115 MHz (1,703 cycles),   4Kp25 (2,044 cycles) and 1080p60
                             and from release 1.2 1080p120 at     (1,703 cycles) at 115 MHz
                             135 MHz (1,000 cycles)
sustained rate               lane_line_cycles 4,000 or less       7,987 or less at 3840 and 4,000 or
                                                                  less at 1920
============================ ==================================== ====================================

Everything else is that of release 1.5 (the units and their pipelines, the
bank interleave of both memories and its rates a cycle, the queues, the
raster latency of 8 cycles, the register map apart from the width field and
the ports apart from coef_pos), with the clocks, modes and port budgets of
release 1.1.

At 3840 every band length is a multiple of four, so a precinct takes 3,840
beats and the input bound is 1,920 cycles a line. The sustained rate of
LANES/2 pixels a clock is held, as in releases 1.0 to 1.5, within 4% of the
input bound at every width of 1280 or more: at most 1,997 cycles a line at
3840 and 1,000 at 1920, which the sign-off goals lane_line_cycles (7,987) and lane_line_cycles_1920 (4,000)
hold at four lanes. The testbench's workload run decodes a 3840-wide frame of
16 lines at full rate, and the full-rate run goes on to a 1920-wide frame. In
the sign-off run of release 2.0 (``build/signoff/neenah_idwt_4k``) they
measured 1,937 cycles a line at 3840, 0.9% above the input bound
(lane_line_cycles 7,748), and 977 at 1920 (3,908).

========= ===== ============== ================= ============ ===============
format    width line time (us) cycles at 115 MHz input bound  four lanes at
                                                 (cycles)     115 MHz
========= ===== ============== ================= ============ ===============
4Kp24     3840  18.52          2,129             1,920        yes
4Kp25     3840  17.78          2,044             1,920        yes
4Kp30     3840  14.81          1,703             1,920        no
1080p60   1920  14.81          1,703             961          yes
========= ===== ============== ================= ============ ===============

A 4Kp30 line is as short as a 1080p60 line and twice as wide, so four lanes
would need at least 1,920 cycles in 14.81 us, a clock of about 130 MHz. At
135 MHz a 4Kp30 line lasts 2,000 cycles, but the 135 MHz grade cannot take
the 1024x64 macro, whose read alone exceeds that period (see the read budget
below). A 4Kp30 grade would need a read of two cycles, which is not part of
release 2.0.

Memories at 3840
~~~~~~~~~~~~~~~~

The 1024x64 macro's LEF abstract gives 784.48 x 336.46 um, 0.2639 mm2 a
macro and 2.376 mm2 for nine. Its pins lie on the same long edge as those of
the 512x64, with A_ADDR and A_BIST_ADDR one bit wider (350 signal pins), and
it has the Metal4 supply pins of the 512x64, with VDD! in the 38.8 um band
at the pin edge. The wrapper uses 142 pins and ties 208.

================================ =================================== ===== ============== ==============
instance                         contents                            banks words at 3840  words at 1920
================================ =================================== ===== ============== ==============
``u_vlift.u_linemem.bank[0..3]`` H and even of the previous precinct 4     3,840 of 4,096 1,920 of 4,096
``u_strip.bank[0..4]``           four output lines                   5     5,120 of 5,120 2,560 of 5,120
================================ =================================== ===== ============== ==============

The line-memory word is that of releases 1.0 to 1.5, and a picture of width
``W`` takes ``W/2 + 2*ceil(W/4)`` words, 1,920 + 960 + 960 = 3,840 at 3840.
The address is 12 bits wide. Word ``a`` is in bank ``a mod 4`` at row
``floor(a/4)``, which is address bits 11:2, so a 3840-wide picture takes
rows 0 to 959 of each bank. Reads still run through the addresses in order,
one bank after the next, and the flush pass still reads two words that lie
in two banks.

A strip slot holds 1,280 words, and a line of width ``W`` takes
``4*ceil(W/12)`` words, 1,280 at 3840 and 640 at 1920. Word ``w`` of slot
``s`` has address ``1280s + w`` and is in bank ``(1280s + w) mod 5`` at row
``256s + floor(w/5)``. The 10-bit row of a bank is the 2-bit slot above an
8-bit row within the slot, 256 rows a slot. Since 1,280 is a multiple of 5,
the two lines of a pass still hit the same bank, and any four consecutive
words still lie in four banks. The words that the reader issues at each beat
and the checks of the writer against the reader are those of releases 1.0 to
1.5.

Read budget of the 1024x64 at 115 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow model of the 1024x64 (L) gives A_CLK to A_DOUT of 7.27 ns to
7.58 ns rising and 7.16 ns to 7.44 ns falling over its table. At a clock slew
of 0.19 ns and a load of 10 fF it gives 7.36 ns rising, 0.87 ns more than
the 512x64, and at 0.35 ns and 34 fF it gives 7.45 ns, the budget below. The
setup and hold tables of its inputs span the same ranges as those of the
512x64 at both corners, so the A_DIN hold budget of releases 1.0 to 1.5
stands.

========================================================== =======
read path at the slow corner, 115 MHz                      ns
========================================================== =======
clock period                                               8.695
A_CLK to A_DOUT, slews to 0.35 ns, loads to 34 fF (L)      -7.45
OCV, 5% of the access                                      -0.37
capture register setup (sg13g2_sdfrbpq_1)                  -0.33
setup uncertainty                                          -0.26
left for the A_DOUT wire and clock skew                    0.28
========================================================== =======

The read therefore keeps the grade's rules. The capture registers stand at
the pin edge, no buffer drives A_DOUT (a sg13g2_buf_8 would take 0.185 ns of
the 0.28 ns), and each A_CLK is taken from the deepest clock net that it
shares with its capture registers and leads them by about 0.3 ns. In the
tree stage's estimate the nine A_CLK pins lead their channel registers by
0.267 ns to 0.322 ns at the slow corner, and the read margins are 0.562 ns
to 0.623 ns.

Release 2.0's read offsets on the parasitics of its sign-off run
(``build/signoff/neenah_idwt_4k``), in ns, are given below (``make
read-offsets-r20``). The arrivals are the report's, derated, so A_CLK carries
5% late and the capture register 5% early. The margin is what the read rule
of the 135 MHz grade leaves after its 0.05 ns to spare.

=================== ======= ======= ======= ======== ======= ======
macro               A_CLK   capture A_CLK   common   credit  margin
                                    to D    latency
=================== ======= ======= ======= ======== ======= ======
strip bank 0        1.940   2.042   7.687   1.482    0.141   0.623
strip bank 1        1.979   2.053   7.691   1.553    0.148   0.591
strip bank 2        1.978   2.051   7.694   1.553    0.148   0.585
strip bank 3        1.947   2.013   7.687   1.521    0.145   0.585
strip bank 4        1.948   2.053   7.687   1.521    0.145   0.623
line memory bank 0  2.019   2.059   7.688   1.538    0.146   0.565
line memory bank 1  1.967   2.062   7.692   1.579    0.150   0.614
line memory bank 2  2.001   2.103   7.689   1.559    0.148   0.628
line memory bank 3  1.982   2.073   7.690   1.359    0.129   0.591
=================== ======= ======= ======= ======== ======= ======

At 135 MHz the period of 7.407 ns, less the uncertainty and the capture
setup, leaves 6.82 ns, which holds an access of at most 6.49 ns with its 5%
OCV. The smallest entry of the table, 7.16 ns, is over that by 0.67 ns, and
the access reaches 7.58 ns, more than the period itself. The 135 MHz grade
can therefore not take the 1024x64 with a read of one cycle.

Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of release 1.0: 3:2, width to height, sized for
52% utilization after scan insertion from the first synthesis, and fixed at
RTL freeze. The floorplan script counts a tie cell for each tied pin and the
growth of each flop to its scan equivalent, and solves the die height as for
release 1.4.

================ ===================================================== ==================
quantity         arithmetic                                            value
================ ===================================================== ==================
standard cells   synthesized netlist with a tie cell for each tied pin 738,356 um2
scan growth      9,486 flops to their scan equivalents, 14.515 um2     137,691 um2
                 each
macros           9 x 784.48 x 336.46 um                                2,375,515 um2
placed area      738,356 + 137,691 + 2,375,515                         3,251,562 um2
core area        3,251,562 / 0.52                                      6,253,004 um2
core margins     32 x 0.48 um across, 4 x 3.78 um up                   15.36 um, 15.12 um
die height       root of the equation, m = 15.24 um                    2,067.14 um
core height      2,067.14 - 2 x 15.12 = 2,036.90, to 539 rows          2,037.42 um
die height       2,037.42 + 2 x 15.12                                  2,067.66 um
die width        1.5 x 2,067.66 = 3,101.49, down to 6,461 sites        3,101.28 um
core width       3,101.28 - 2 x 15.36, 6,397 sites                     3,070.56 um
die area         3,101.28 x 2,067.66                                   6,412,393 um2
core area        3,070.56 x 2,037.42                                   6,256,020 um2
utilization      3,251,562 / 6,256,020                                 51.97%
================ ===================================================== ==================

The core height rounds up to whole rows, so the core is 3,016 um2 larger
than the target. The die area lies inside the release 2.0 sign-off limits of
6,316,000 to 6,508,000 um2, and the utilization check (``make
utilization-r20``) holds the floorplan to 52% within 1.5 points. The routed
layout, with its repair, hold and clock tree cells, is at 52.75%. Against release 1.1, the other release at 115 MHz and
52% (die 2,545.92 x 1,697.22 um, 4,320,986 um2), the die is 1.22 times as
wide and tall and 1.48 times the area.

Planned size
~~~~~~~~~~~~

The plan estimated about 30,000 synthesized cells for release 2.0, from
release 1.3's netlist, the 2,839 isolating cells of release 1.5 and the wider
counters. The first synthesis replaces that estimate as the planned size:
30,837 cells, the nine SRAMs among them (30,828 without them, the count that
sign-off holds to its ceiling), and 9,486 registers. That is 2.8% above the
estimate, and 522 cells and 121 registers more than release 1.5's
synthesis (30,315 and 9,365). The count is recorded at RTL freeze and held
by ``make r20-synth-count``, which also checks that the 2,839 isolating cells
of release 1.5 are kept. The ceiling of 60,000 cells is 1.95 times the
count.

================= =========== ===========
unit              registers,  registers,
                  release 1.5 release 2.0
================= =========== ===========
u_hsynth          5,270       5,336
u_strip           1,899       1,926
u_vlift           1,314       1,337
u_raster          521         521
u_regs            202         207
u_chroma          155         155
resets            4           4
all               9,365       9,486
================= =========== ===========

Columns of the 1024x64 macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The columns keep the banks, orientations and spaces of the Macro columns
table, each space rounded up to whole rows from the macro below it. Since
336.46 um is not a whole number of rows, a pin channel becomes 83.12 um, a
gap 22.64 um and the channel under strip bank 0, which starts on the row
grid, 83.16 um.

====== ============================================ =========== ================
column height                                       unrounded   left at the ends
====== ============================================ =========== ================
line   4 x 336.46 + 2 x 83.12 + 22.64 = 1,534.72 um 1,525.84 um 502.70 um north
strip  5 x 336.46 + 83.16 + 2 x 83.12 +             1,962.30 um 30.24 um south,
       2 x 22.64 = 1,976.98 um                                  30.20 um north
====== ============================================ =========== ================

The line-memory column stands on the south edge of the core, as in release
1.4, with all of the 502.70 um left beside it to the north. The strip column
is centred, with (2,037.42 - 1,976.98) / 2 = 30.22 um rounded up to 30.24 um
below it. About 30 um is thus left at each end of the strip column. These
rows, across the column and its 10 um halos, are hard placement blockages,
so no cell stands north or south of the strip column, and the nets of the
east band cross the column only through its three pin channels and on Metal5
over the macros.

============ ======================== ======================== ===============
column       macros in x (um)         macros in y (um)         orientation,
                                                               south to north
============ ======================== ======================== ===============
line memory  792.96 to 1,577.44       15.12 to 1,549.84        MX R0 MX R0
strip        1,925.76 to 2,710.24     128.52 to 2,022.34       R0 MX R0 MX R0
============ ======================== ======================== ===============

The core spans y = 15.12 um to 2,052.54 um. South of the strip macros lie the
30.24 um of blocked rows and the 83.16 um channel of bank 0.

Bands and regions
~~~~~~~~~~~~~~~~~

Rather than by the base share of 0.42, the west band is sized by the share of
``u_hsynth`` and ``u_regs`` in the area of the named cells of the floorplan's
netlist, 326,075 of 569,270 um2 or 57.28%, with the rows north of the line
memory (784.48 x 502.70 = 394,358 um2) counted as part of it. The east band
keeps its base share of 1 - 0.42 - 0.33 = 0.25 of the free width, and the gap
between the columns takes the rest. Each width is rounded up to whole sites.

=============== ============================================================== =========
band            arithmetic                                                     width
=============== ============================================================== =========
free width      3,070.56 - 2 x 784.48                                          1,501.60 um
west band       (0.5728 x (1,501.60 x 2,037.42 + 394,358) - 394,358) /         777.60 um
                2,037.42 = 777.42, up to 1,620 sites
east band       0.25 x 1,501.60 = 375.40, with the column 1,159.88, up to      375.68 um
                2,417 sites less 784.48
gap             1,501.60 - 777.60 - 375.68                                     348.32 um
=============== ============================================================== =========

The columns thus start at x = 15.36 + 777.60 = 792.96 um and
3,085.92 - 1,160.16 = 1,925.76 um, as placed. ``flow/regions.py`` takes the
regions below from the placed layout (``make r20-regions``). Each region has
the rows left after the cut around the macros and the placed cells whose
centres it holds. The bands run the full core height, and the other regions
lie within a column's width. Units are identified by instance-name prefix,
which synthesized gates and repair buffers lack, so 63% to 85% of a region's
cell area is named (75% over the core).

=========================== ========= ========= ======= ==============================
region                      rows      cells     density leading units, share of the
                            (um2)     (um2)             region's cell area
=========================== ========= ========= ======= ==============================
west band                   1,569,933 485,844   0.309   u_hsynth 74%
north of line memory        385,493   26,156    0.068   u_vlift 53%, u_regs 16%,
                                                        u_hsynth 6%
line-memory channels        94,891    50,048    0.527   u_vlift 85%
between the columns         676,263   149,784   0.221   u_strip 48%, u_vlift 15%
channel under strip bank 0  56,341    6,314     0.112   u_strip 83%
strip channels              94,891    45,485    0.479   u_strip 74%
east band                   746,253   91,268    0.122   u_raster 37%, u_strip 27%,
                                                        u_chroma 11%
strip column ends (blocked) 39,532    0         0
all rows                    3,663,598 854,900   0.233   u_hsynth 42%, u_strip 16%,
                                                        u_vlift 11%
=========================== ========= ========= ======= ==============================

As placed, hsynth lies entirely in the west band, and the register block 69%
there and 30% in the rows north of the line memory. The line-memory banks'
own logic (``u_vlift.u_linemem``) lies 87% in the line-memory channels, and
the rest of vlift lies 38% in the gap, 31% in the west band and 26% north of
the line memory. The strip write path lies entirely in the gap, the strip
bank queues 55% in the gap and 45% in the strip channels, and the strip read
path 77% in the east band, with chroma and the raster. The rows north of the
line memory, which the sizing of the west band counts for hsynth, hold cells
on 0.068 of their area, because the placer keeps all of hsynth in the west
band at 0.309. The pin channels are the densest regions at 0.527 and 0.479,
against 0.068 to 0.309 elsewhere and the placement density of 0.62.

Routing across the strip column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the ends of the strip column closed to cells, the nets between the gap
and the east band (strip read data and bank selects, the configuration,
resets, scan and clock) cross the column in its three pin channels and its
two 22.64 um gaps, or on Metal5 over the macros. The macros block Metal1 to
Metal4, and TopMetal1 runs north to south with the supply stripes, so it
crosses nothing eastward. Over each macro, 802 Metal5 tracks cross the
336.46 um height, the straps (3.0 um at a pitch of 30 um) cover 192 of them,
and 610 are left, or 518 after the router's adjustment of 0.15.

``flow/column_crossings.py`` counts the crossing nets and wires on the
global route of the placed layout (``make r20-congestion``), as for release
1.4. At the strip column 35 nets cross (43 connections, following nets
through buffers, inverters and delay cells), and the wires of all nets that
pass the column's centre line are set against the free Metal1, Metal3 and
Metal5 tracks after the router's adjustment. A net is counted on each path
it takes.

================================ ==================== ==== ===== ====== =====
path across the strip column     y (um)               nets wires tracks use
================================ ==================== ==== ===== ====== =====
rows south, with bank 0 channel  0 to 128.52          0    31    547    5.7%
over bank 0                      128.52 to 464.98     0    7     518    1.4%
gap, banks 0 and 1               464.98 to 487.62     0    0     125    0.0%
over bank 1                      487.62 to 824.08     1    8     518    1.5%
channel, banks 1 and 2           824.08 to 907.20     2    190   360    52.8%
over bank 2                      907.20 to 1,243.66   31   37    518    7.1%
gap, banks 2 and 3               1,243.66 to 1,266.30 1    5     125    4.0%
over bank 3                      1,266.30 to 1,602.76 0    9     518    1.7%
channel, banks 3 and 4           1,602.76 to 1,685.88 0    78    360    21.7%
over bank 4                      1,685.88 to 2,022.34 1    3     518    0.6%
rows north                       2,022.34 to 2,067.66 0    0     215    0.0%
all paths                                             36   368   4,324  8.5%
================================ ==================== ==== ===== ====== =====

Of the 43 crossing connections, 12 run within the strip read path and 14
between the read path and the banks or line entries. The other 17 carry the
clock, scan, the core reset and single controls of the raster and chroma.
Over the five macros the wires take 64 of 2,590 free Metal5 tracks (2.5%),
and the fullest path, the channel between banks 1 and 2, uses 52.8% of its
tracks. At the line-memory column 93 nets cross (99 connections, 65 of them
within vlift), 50 of them over bank 1, and all its paths together carry 407
wires on 5,104 tracks (8.0%).

``flow/congestion_map.py`` spreads the same guides over tiles of 50 um
against the free track length of each layer after the router's adjustment.
Over the die, Metal2 carries 23.6% of its capacity, Metal3 18.1%, Metal4
13.1%, TopMetal1 10.3% and Metal5 6.0%.

========================== ======= ========== ========= ========= =========
region                     area    horizontal vertical  tiles     tiles
                           (mm2)                        over 0.6  over 0.8
========================== ======= ========== ========= ========= =========
west of the line memory    1.640   0.09       0.19      2.0%      0
line-memory channels       0.148   0.25       0.15      0         0
between the columns        0.720   0.06       0.24      16.2%     1.0%
strip channels             0.166   0.26       0.14      0         0
rows south of the strip    0.101   0.05       0.03      0         0
rows north of the strip    0.036   0.00       0.00      0         0
east of the strip          0.809   0.02       0.06      0         0
whole die                  6.412                        2.5%      under 0.1%
========================== ======= ========== ========= ========= =========

The tile shares are of the region's area, in the worse direction. The worst
tile, at 0.81 vertical, lies on the west edge of the strip column beside the
top of bank 3, just south of the west mouth of the channel between banks 3
and 4 (x = 1,900 um to 1,950 um, y = 1,550 um to 1,600 um). The next ones,
at 0.80, lie along the gap at x = 1,800 um to 1,850 um. No tile of either
column's channels or of the east band is over 0.6, and no tile is over 0.9.
The fullest strip channel tiles (0.54 horizontal) lie along the channel
between banks 1 and 2.

Clock tree
~~~~~~~~~~

The clock enters on the west edge within 60 um of its south end, as in
releases 1.0 to 1.5, while the die is 1.22 times as large each way. The tree
keeps the grade's methods and has a budget of its own at the slow corner:
0.8 ns from the port to the root, 1.65 ns below the root and 0.25 ns of the
2.7 ns limit kept for extraction, since estimated wires have read 0.13 ns to
0.26 ns below extracted ones. The layout goes on to routing only when the
tree's estimate is 2.45 ns or less of insertion and 0.45 ns or less of skew
(``make r20-clock-budget``). The split between trunk and tree is a plan, and
a share over its part is reported without stopping the flow.

The root stands at the centroid of the clk sinks, computed on the placement:
9,337 sinks with their centroid at (1,070.0, 1,107.7) um, over line-memory
bank 2 rather than in the gap. The trunk of three sg13g2_buf_16 runs north
along the west edge and then east to the root. The tree builder first put a
root buffer of its own on the clock port's net, ahead of the trunk. The
port's net is held so that the trunk starts at the port, which took 0.1 ns
off the arrival at the root.

========================= ========= ==================== ===================
slow corner, estimated    budget    before, root buffer  as built, port net
wires (ns)                          on the port net      held
========================= ========= ==================== ===================
port to root              0.80      0.751                0.652
root to the latest sink   1.65      1.773                1.772
insertion                 2.45      2.524                2.424
skew                      0.45      0.351                0.350
========================= ========= ==================== ===================

The tree below the root takes 0.12 ns more than its share and the trunk
0.15 ns less, so the insertion passes with 0.026 ns to spare and the skew
with 0.10 ns. At the fast corner the estimate is 1.017 ns of insertion and
0.191 ns of skew.

The clock check (``make clock-check-r20``) holds the routed layout to 2.7 ns
and 0.6 ns on the extracted wires of its sign-off run
(``build/signoff/neenah_idwt_4k``). Over the 9,346 clk sinks, the nine A_CLK
pins included, it measured the following.

============== ============= ============= ========================================
corner         insertion     skew          earliest and latest sink
============== ============= ============= ========================================
slow           2.347 ns      0.407 ns      strip bank 0 A_CLK at 1.940 ns, a
                                           line-memory bank 3 capture register
fast           1.036 ns      0.185 ns      strip bank 0 A_CLK at 0.851 ns
============== ============= ============= ========================================

The routed insertion is 0.077 ns below the tree's estimate, so the 0.25 ns
kept for extraction was not needed on this layout. The skew counts the A_CLK
pins, which lead their registers by design. The sign-off run gives a mean
clk arrival of 2.127 ns at the port registers at the slow corner, with a
spread of 0.091 ns among them.

Spare cells of the release 2.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 2.0 layout carries 40 groups of the grade's spare gates, about
one group for each 300 um square of its 3.66 mm2 of rows, placed as in the
grade. The table below is written by ``flow/spare_table.py`` from the release
2.0 placement and compared with it by the floorplan check (``make
place-check-r20``).

.. spare table, written by flow/spare_table.py from the release 2.0 layout

===== ========= ========= ======================================================================
group x (um)    y (um)    cells, each master with its instance suffixes
===== ========= ========= ======================================================================
g01   2340.00   56.70     sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g02   600.00    117.18    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g03   120.00    147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g04   360.00    147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g05   1770.24   147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g06   2880.00   238.14    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g07   600.00    359.10    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g08   150.24    389.34    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g09   390.24    449.82    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g10   1740.00   506.52    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g11   599.04    627.48    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g12   119.04    653.94    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g13   2880.00   687.96    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g14   359.52    744.66    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g15   1736.16   808.92    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g16   568.80    926.10    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g17   147.84    960.12    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g18   1740.96   1081.08   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g19   2880.00   1107.54   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g20   360.00    1164.24   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g21   630.24    1168.02   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g22   146.88    1288.98   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g23   1739.52   1319.22   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g24   539.04    1409.94   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g25   2880.00   1496.88   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g26   1740.00   1527.12   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g27   210.24    1591.38   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g28   599.52    1644.30   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g29   930.24    1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g30   1260.00   1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g31   1530.24   1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g32   1770.24   1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g33   150.24    1890.00   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g34   420.00    1890.00   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g35   2880.00   1890.00   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g36   749.28    1916.46   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g37   1080.00   1946.70   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g38   1440.00   1946.70   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g39   1770.24   1946.70   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g40   2334.72   1670.76   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
===== ========= ========= ======================================================================

.. end of the release 2.0 spare table

4Kp30 grade (release 2.1)
-------------------------

Release 2.1 is release 2.0 closed at 135 MHz (clk period 7.407 ns) with every
read of the nine RM_IHPSG13_1P_1024x64_c2_bm_bist macros taking two cycles.
It decodes 3840x2160 at 30 and 29.97 frames a second, 1920x1080 at 120, and
every format that release 2.0 decodes. It is a drop-in for release 2.0: the
outline (3,101.28 x 2,067.66 um), the ports, the pin positions and pin order
and the register map are those of release 2.0, and ID reads 0x4944_0504
(version 0x05). Releases 1.0 to 2.0 are still built and signed off from the
same checkout.

The RTL of release 2.1 is ``eco/release_2_1/rtl.patch``, applied after the
patches of releases 1.1, 1.3, 1.5 and 2.0 to a copy of the released sources
(``build/r21/src``). The released ``rtl/`` and the 2.0 patch are not changed.
Its constraints are ``constraints/func_4k_135.sdc`` (those of the 135 MHz
grade with the nine two-cycle reads) and ``constraints/shift_135.sdc``, its
settings ``eco/release_2_1/settings.tcl``, read after those of the base, the
grade and release 2.0, and its sign-off level is ``neenah_idwt_4k_135``.

Line times at 135 MHz
~~~~~~~~~~~~~~~~~~~~~

A 4Kp30 line (4,400 pixel times at 297 MHz) lasts 14.815 us, which is 1,703
cycles at 115 MHz, below the input bound of 1,920 cycles at four lanes, and
2,000 cycles at 135 MHz. The bench's workload run measured 1,937 cycles a
line at 3840 on release 2.0, and the design's cycle counts do not depend on
the clock, so 135 MHz holds 4Kp30 with 3.2% to spare.

========= ===== ============== ================= ============ ================
format    width line time (us) cycles at 135 MHz input bound  measured (cycles)
========= ===== ============== ================= ============ ================
4Kp30     3840  14.815         2,000             1,920        1,937
1080p120  1920  7.407          1,000             961          977
========= ===== ============== ================= ============ ================

The sustained rate stays within 4% of the input bound at every width of 1280
or more (lane_line_cycles 7,748 and 3,908 against 7,987 and 4,000).

Read budget at 135 MHz
~~~~~~~~~~~~~~~~~~~~~~

The access of the 1024x64 at the slow corner is that of the 2.0 budget,
7.45 ns at slews up to 0.35 ns and loads up to 34 fF (7.27 ns to 7.58 ns over
the Liberty table). One period of 7.407 ns is shorter than the access itself.

============================================== =========== ============
read path at the slow corner, 135 MHz          one cycle   two cycles
============================================== =========== ============
time from the read edge to the capture edge    7.407       14.814
A_CLK to A_DOUT (L)                            -7.45       -7.45
OCV, 5% of the access                          -0.37       -0.37
capture register setup (sg13g2_sdfrbpq_1)      -0.33       -0.33
setup uncertainty                              -0.26       -0.26
left for the A_DOUT wire and clock skew        -1.00       6.40
============================================== =========== ============

A macro clock lead of the 1.2 grade's kind would have to be about 1.3 ns to
close the one-cycle read, more than the 0.6 ns of core skew that the macro
clock pins are held to. Every read therefore takes two cycles, and the macro
clocks get no lead: they are balanced with the other sinks.

Two-cycle read
~~~~~~~~~~~~~~

A bank read at edge N is captured at edge N+2, and the bank is not accessed,
read or write, at edge N+1. Each memory wrapper (``sram_1024x64``, IHP and
sky130) holds the rule in one place:

- the macro clock (A_CLK, or clk0 of the sky130 macros) passes a clock gate
  enabled by the bank's access, so the macro sees no clock edge in a cycle
  without an access, and none in the cycle after a read;
- two registers (``read_done``, ``capture_load``) follow the read, and the
  capture registers ``captured`` load through a clock gate enabled by
  ``capture_load``, at N+2 and at no other edge;
- the wrapper's output is ``captured``, so a held word stays there until the
  next read of that bank, and a stalled consumer never causes a second read;
- an assertion fires when the bank is accessed in the cycle after a read,
  and another when ``captured`` loads without a read two cycles before or
  misses one.

The gate covers the Liberty's A_CLK to A_DOUT arc, which has no condition,
and the kit's behavioural model, which changes A_DOUT only on a read. The
clock gates' test enable is scan_en, so in shift the macros see the clock
with A_MEN low, as in release 2.0. The constraints give the nine paths from
each A_CLK to the ``captured`` registers of its own wrapper
set_multicycle_path -setup 2 and -hold 1, named by instance, and no other
path gets an exception. The strip buffer captures the low 60 bits of a word,
the line memory all 64.

Strip reader
~~~~~~~~~~~~

The reader of release 2.0 read one bank in two consecutive cycles in two
places. At group 0, beat 0 reads words 0, 2 and 3 (banks 0, 2 and 3) and beat
1 the look-ahead words 6 and 7 (banks 1 and 2). Where lines join at widths
with ``W mod 12`` of 2 or 8 (80, 86, 1280 and others), the last beat of a line
reads bank 0 and the next line's first beat reads bank 0 again. In release
2.1 the reader issues the reads as follows, with ``b`` the bank of word
``4g``.

===== ========== ======================================================== ==============
phase beat       words read                                               banks
===== ========== ======================================================== ==============
0     ``6g``     ``4g``, and words 2 and 3 when ``g = 0``                 ``b``, 2, 3
1     ``6g+1``   ``4g+6`` when the line has a group ``g+1``               ``b+1``
2     ``6g+2``   ``4g+7`` when the line has a group ``g+1``               ``b+2``
3     ``6g+3``   ``4g+1``                                                 ``b+1``
===== ========== ======================================================== ==============

Word 7's data is not needed before phase 4, so its read moves to beat 2. A
line's first beat always reads words 0, 2 and 3 of its slot (banks 0, 2 and
3). The last beat of a line lets the next line start in the next cycle only
when it reads none of those banks. Otherwise the strip shows the next line
ready one cycle later, and the raster's request, and the latency counted
from it, start one cycle later. The reads of the next beat of a line are
worked out from registers alone, and the request, which arrives late from
the raster, only selects the fixed first-beat reads. A queued write is not
issued to a bank in the cycle after that bank's read. The writer's checks
against the reader are those of release 2.0 with the new beat of word 7.

Raster
~~~~~~

The read pipeline gains one cycle, so the first beat of a requested line is
valid at the port exactly 8 cycles after the request, at the limit with no
cycle to spare. Issue to arrival at the raster becomes seven cycles, so the
output FIFO grows from seven entries to eight, with its room threshold at 8
and 4-bit counts. With seven entries the reader would stop one cycle in
eight, about 2,194 cycles a line at 3840 and 1,097 at 1920. The raster's
assertion now checks the first beat of a line seven cycles after its
request.

The cycle-by-cycle latency of a line start was read from the line-latency
check's testbench with the strip's and raster's signals printed each cycle
(``make latency-table-r21``, ``scripts/latency_probe.sv``), on the 2.1 and
the 2.0 copies. Cycle 0 is the cycle in which the raster's
line_request is high, and a macro reads at the edge that ends the cycle in
which its bank's read enable is high.

===== =============================================== ===============================================
cycle release 2.1                                     release 2.0
===== =============================================== ===============================================
0     request, the reader issues beat 0 (banks 0,     request, the reader issues beat 0 (banks 0,
      2, 3)                                           2, 3)
1     read enables of banks 0, 2, 3, the macros read  read enables of banks 0, 2, 3, the macros read
2     read_done, A_DOUT settles, no access of those   capture registers load at the end
      banks
3     capture_load, ``captured`` loads at the end     captured words at the reader
4     captured words at the reader                    unpack_valid with the first-beat flag
5     unpack_valid with the first-beat flag           chroma
6     chroma                                          pixel_valid at the raster
7     pixel_valid at the raster                       first beat at vid_tvalid (7 cycles)
8     first beat at vid_tvalid (8 cycles)
===== =============================================== ===============================================

The check (``make line-latency-r21``) measured 8 cycles on each of its 24
lines, with a ready and a stalling sink, against its limit of 8.

Line memory
~~~~~~~~~~~

Reads and writes interleave over the four banks as in release 2.0. Each
item's words are read once. A write is not issued to a bank in the cycle
after a read of it, and the write stream, which trails the read by six
items, lands on a free cycle. The flush reads two words a cycle, so every
bank is read every second cycle and no write could land. The flush therefore
starts only when the last pass's items and queued writes have drained,
about 8 cycles a frame, inside the bench's flush limit of 1.25 line times.
A stalled item keeps its word: the word stays in ``captured``, and when a
later read of the same bank lands before the item takes it (two items on in
a flush, three at a pass join) it moves to the bank's ``held`` register. The
vertical step gains one stage (stage c) for the extra read cycle, and the
stages after it are renamed d to f.

The bank select of release 2.0 ran from vlift over the 1.5 mm line-memory
column to the word muxes in its channels. Each bank now has a pair of select
registers (``first_select`` and ``second_select``) in its own channel,
loaded from vlift's stage c when an item moves, and the word is picked by an
AND-OR of registered terms, so no single-cycle select path crosses the
column.

sky130 reference
~~~~~~~~~~~~~~~~

The sky130 macro model sets dout0 to X after every rising clk0, accessed or
not, so a capture at N+2 of a macro clocked every cycle takes X. The sky130
wrapper therefore gates clk0 of its four macros with the access, as the IHP
wrapper gates A_CLK, registers its depth select at the read, and holds the
same capture registers and assertions. The register comparison of the two
netlists compares the wrappers' ``captured``, ``read_done`` and
``capture_load`` by name, and the nine depth selects ``u_sram.read_upper``
remain the only registers of the reference alone.

Paths at 135 MHz
~~~~~~~~~~~~~~~~

Release 2.0 had +0.614 ns at 8.695 ns, so any path with less than 1.288 ns
there fails at 7.407 ns. Before the RTL was changed, release 2.0's copy was
synthesized at 7.407 ns and placed on 2.0's floorplan with the reads
constrained as two-cycle (``make r21-trial``, ``eco/release_2_1/trial.sdc``).
Synthesis gave 30,886 cells. The worst path to each of 400 endpoints was
sorted by the units at its ends (``flow/trial_paths.py``), at global
placement before any repair and after the flow's two placement repairs, with
ideal clocks at the slow corner with 5% OCV and 0.26 ns of uncertainty.

========================================= ========= ======== ===== ======= ===============================================
class (from, to)                          endpoints slack ns cells wire um fix in release 2.1
========================================= ========= ======== ===== ======= ===============================================
raster line request to strip bank         48        -0.309   23    1,799   next beat's reads from registers, the request
address                                                                    only selects the first beat's reads
hsynth column-order lookahead             10        -0.030   42    216     none needed, +0.655 ns after placement repair
line-memory bank select (vlift tag to the 5         +0.020   15    2,920   select registers in each bank's channel
channel muxes and back)
========================================= ========= ======== ===== ======= ===============================================

The first placement repair also left -1.356 ns on the strip write data into
bank 4's queue, where repair buffers were legalized far across the strip
column. The second repair on the legal placement, which release 2.0 added,
took the trial to +0.642 ns with no path over the period. On the 2.1 RTL
two endpoints of the 400 worst are below +0.37 ns (5% of the period) at
global placement before repair, the raster's line request at +0.270 ns and
a line-memory select into vlift at +0.312 ns, and none after the
placement's repairs (``make r21-trial-paths``). The placed slack is given
with the layout runs.

Floorplan of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

The outline and the 255 signal pins are release 2.0's, written from its
layout into ``eco/release_2_1/floorplan_2_0.txt`` (``make
r21-floorplan-file``, compared with the layout by ``make
r21-floorplan-check``). The macro columns are those of release 2.0. The west
band of release 2.0 is sized from the share of hsynth and the registers in
the named cells, which is 54.7% in the 2.1 netlist against 57.3% in 2.0,
because the new registers lie in vlift, the line memory and the raster. That
share would move the line-memory column 42.7 um west, and no report showed a
reason to move it, so the 2.1 settings keep the band at release 2.0's
777.60 um and all nine macros stand where they stood in release 2.0.

Clock tree of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps release 2.0's trunk, which runs north along the west edge and
then east, its budget (0.8 ns to the root, 1.65 ns below it, estimated
insertion of 2.45 ns or less and skew of 0.45 ns or less at the slow corner
before routing, ``make r21-clock-budget``) and its held port net. The 9,809
clk sinks of the 2.1 placement have their centroid at (1,098.0, 1,123.8) um,
over the line-memory column. With the root there, the builder placed its
first buffer in the gap between the columns, 750 um east of the root, and on
the first 2.1 netlist the estimate came to 2.608 ns. The root therefore
stands at the centroid's height on the west edge of the gap, at (1,627.4,
1,123.8) um, 40 um clear of the macro halo, as in releases 1.0 to 1.5.

The latest sinks stand behind clock gates whose 64 to 128 registers spread
over up to 500 um: the line memory's capture registers and held words, the
strip queues and hsynth's level buffers. At the builder's own slew aim of
84 ps a leaf drives eight registers, so each of these branches has three
buffer levels below its gate (0.56 to 0.64 ns). The leaves of the 2.1 tree
are aimed at 150 ps and drive up to sixteen registers, which takes a level
off those branches (path depth 9 to 10 against 10 to 14).

============================= ========= ====================== ======================
slow corner, estimated wires  budget    leaves of eight at     leaves of sixteen at
(ns)                                    84 ps                  150 ps (release 2.1)
============================= ========= ====================== ======================
port to root                  0.80      0.750                  0.773
root to the latest sink       1.65      1.783                  1.557
insertion                     2.45      2.533                  2.330
skew                          0.45      0.308                  0.347
============================= ========= ====================== ======================

The insertion passes with 0.120 ns to spare and the skew with 0.103 ns. The
nine A_CLK pins stand behind their wrappers' clock gates and have no lead,
so they are balanced like any other sink.

The repairs after the tree and after routing, and the ECO stage, aim at
0.3 ns of setup slack rather than the 0.05 ns of earlier releases. vid_tready
arrives 4.4 ns into the period and reaches the raster FIFO's entry clock
gates, which the tree clocks about 0.85 ns ahead of the mean arrival, and at
0.05 ns these paths were left at +0.054 ns behind a weak gate on a long wire.

Spare cells of the release 2.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 2.1 layout carries 40 groups of the grade's spare gates, placed
as in release 2.0. The table below is written by ``flow/spare_table.py``
from the release 2.1 placement and compared with it by the floorplan check
(``make place-check-r21``).

.. spare table, written by flow/spare_table.py from the release 2.1 layout

===== ========= ========= ======================================================================
group x (um)    y (um)    cells, each master with its instance suffixes
===== ========= ========= ======================================================================
g01   2340.00   56.70     sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g02   600.00    117.18    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g03   120.00    147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g04   360.00    147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g05   1770.24   147.42    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g06   2880.00   238.14    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g07   600.00    359.10    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g08   150.24    389.34    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g09   390.24    449.82    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g10   1740.00   506.52    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g11   599.04    631.26    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g12   120.00    657.72    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g13   2880.00   687.96    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g14   360.48    748.44    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g15   1737.12   808.92    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g16   569.76    929.88    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g17   149.76    956.34    sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g18   1739.52   1077.30   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g19   2877.60   1107.54   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g20   360.00    1168.02   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g21   626.40    1168.02   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g22   146.40    1288.98   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g23   1738.56   1319.22   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g24   539.04    1409.94   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g25   2880.00   1496.88   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g26   1740.00   1527.12   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g27   210.24    1587.60   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g28   599.52    1651.86   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g29   930.24    1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g30   1260.00   1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g31   1530.24   1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g32   1770.24   1708.56   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g33   150.24    1890.00   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g34   420.00    1890.00   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g35   2880.00   1890.00   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g36   750.24    1916.46   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g37   1080.00   1946.70   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g38   1440.00   1946.70   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g39   1770.24   1946.70   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
g40   2338.08   1670.76   sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4, sg13g2_and2_2 5,
                          sg13g2_or2_2 6, sg13g2_inv_2 7 8, sg13g2_mux2_2 9, sg13g2_buf_2 10,
                          sg13g2_tielo tie1 tie2 tie3
===== ========= ========= ======================================================================

.. end of the release 2.1 spare table
