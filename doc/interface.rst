NEENAH-IDWT interface
=====================

This document specifies what is seen at the ports and registers of
``neenah_idwt``. The transform and the units are given in the specification.

Ports
-----

================ ===== ====== ======= ===============================================
port             bits  dir    clock   function
================ ===== ====== ======= ===============================================
clk              1     in             core clock, 115 MHz
rst_n            1     in             core reset, active low, asynchronous assertion
coef_valid       1     in     clk     coefficient beat valid
coef_ready       1     out    clk     coefficient beat accepted when both are high
coef_data        64    in     clk     four 16-bit coefficients, slot 0 in 15:0
coef_band        5     in     clk     component in 4:3, band code in 2:0
coef_pos         10    in     clk     band position of slot 0
coef_sof         1     in     clk     first beat of a frame
vid_tvalid       1     out    clk     AXI4-Stream valid
vid_tready       1     in     clk     AXI4-Stream ready
vid_tdata        64    out    clk     two pixels
vid_tuser        1     out    clk     first beat of a frame
vid_tlast        1     out    clk     last beat of a line
pclk             1     in             APB clock, 50 MHz, asynchronous to clk
presetn          1     in             APB reset, active low, asynchronous assertion
apb_psel         1     in     pclk    APB3 select
apb_penable      1     in     pclk    APB3 enable
apb_pwrite       1     in     pclk    APB3 write
apb_paddr        12    in     pclk    byte address
apb_pwdata       32    in     pclk    write data
apb_prdata       32    out    pclk    read data
apb_pready       1     out    pclk    transfer done
apb_pslverr      1     out    pclk    transfer error
irq              1     out    pclk    level interrupt, high while an enabled IRQ_STATUS bit is set
scan_en          1     in             scan shift enable, 0 in functional mode
scan_in          8     in             scan chain inputs
scan_out         8     out            scan chain outputs
test_mode        1     in             bypasses the reset synchronizers, 0 in functional mode
================ ===== ====== ======= ===============================================

coef_ready, apb_prdata, apb_pready, apb_pslverr, irq and every vid output come
straight from registers. The coef inputs go straight into a register.

Coefficient stream
------------------

A beat moves when coef_valid and coef_ready are both high. coef_valid must
not fall and the beat must not change until it is accepted. The beats of a
frame follow the synthesis order below for the latched width
and height, precinct by precinct. The first beat of a frame has coef_sof
set.

coef_ready comes from a register and the beats enter a two-entry input
buffer, so while the last beats of a frame are taken, the next frame's
start-of-frame beat and at most one more beat can enter the buffer before
the block has seen the frame end. A start-of-frame beat starts its frame only
while the core's snapshot has enable set. With enable low it waits in the
buffer, coef_ready stays low, and the frame starts when a snapshot with
enable set arrives. Between frames, with enable low, coef_ready is low.

Coefficient order
-----------------

Band lengths
~~~~~~~~~~~~

For a component line of width ``N1`` (the picture width for Y, half of it for
Cb and Cr), level ``j`` splits a signal of length ``Nj`` into a low band of
``lj = ceil(Nj/2)`` samples and a high band of ``hj = floor(Nj/2)`` samples,
and ``N(j+1) = lj``. The vertical-low line carries the bands LL5 (``l5``
samples), H5, H4, H3, H2 and H1 (``h5`` to ``h1``). The vertical-high line
carries L1 (``l1``) and H1 (``h1``). A band of length ``n`` takes
``ceil(n/4)`` beats.

Band codes (``coef_band[2:0]``):

===== ================================ ==========
code  band                             line
===== ================================ ==========
0     LL5                              vertical-low
1     H5                               vertical-low
2     H4                               vertical-low
3     H3                               vertical-low
4     H2                               vertical-low
5     H1                               vertical-low
6     L1                               vertical-high
7     H1                               vertical-high
===== ================================ ==========

``coef_band[4:3]`` is the component (0 Y, 1 Cb, 2 Cr; 3 is never valid).

Synthesis order
~~~~~~~~~~~~~~~

The dequantizer sends each precinct component by component (Y, Cb, Cr), and
each component as a sequence of beats whose order is fixed by the procedure
below. The block computes the same sequence and checks every beat's tags
against it. A beat carries four coefficients of one band at consecutive
positions: slot ``i`` (``coef_data[16i+15:16i]``) holds position
``coef_pos + i``, and ``coef_pos`` is four times the beat's index in its
band. Slots past the band's end are zero and are not used.

For the current component, ``c[b]`` counts the beats of band ``b`` sent so
far and ``B[b]`` is the band's beat count. Before each beat, the target
counts of the vertical-low bands are::

    t[H1]  = min(c[H1] + 1, B[H1])
    t[Hj+1] = B[Hj+1]                          if t[Hj] = B[Hj]
            = min(floor(t[Hj]/2) + 2, B[Hj+1])  otherwise          j = 1 .. 4
    t[LL5] = B[LL5]                            if t[H5] = B[H5]
           = min(t[H5] + 1, B[LL5])             otherwise

The next beat is the first band in the list LL5, H5, H4, H3, H2 whose count
is below its target. If there is none, the level-1 bands take turns in
rounds, round ``m`` sending high-line L1 beat ``m``, then low-line H1 beat
``m``, then high-line H1 beat ``m``, each only where the band has a beat
``m``. The component ends when every count has reached its beat count. The
first beat of a frame (precinct 0, component Y, which is always LL5 beat 0)
carries ``coef_sof``; no other beat does.

The targets give every high-band beat its low-band samples at least one op
ahead, counting the one-sample lag of the odd output, so horizontal
synthesis never waits for data in the planned order. ``model/order.py``
generates the order and the beat count of a precinct for any width.

Input bound
~~~~~~~~~~~

A precinct takes the sum over all bands of both lines and all three
components of ``ceil(length/4)`` beats. At 1920 wide this is 1,922 beats for
two lines, or 961 cycles a line at one beat a cycle; at 1280 it is 1,280
beats, 640 a line.

Raster stream
-------------

Each beat holds two pixels, pixel ``2i`` in bits 29:0 and pixel ``2i+1`` in
bits 61:32. A pixel has Y in its low 10 bits, then Cb, then Cr. Bits 31:30
and 63:62 are zero. An 8-bit sample is placed in the upper 8 bits of its
10-bit field, with zeros below. A line is ``width/2`` beats, the last with
vid_tlast set. vid_tuser marks the first beat of line 0 of a frame. Once a
line has started, its beats follow on consecutive cycles while vid_tready is
high. The raster unit issues a line request when a complete line is in the
strip buffer and its output FIFO has room for every beat in flight, and the
first beat of the line is valid at the port at most 8 cycles after the
request.

Registers
---------

Every register is 32 bits wide in the pclk domain. Unused bits read 0 and
ignore writes. An access to any other offset completes with apb_pslverr
high, returns 0 and changes nothing.

====== =========== ====== ==================================================
offset register    access contents
====== =========== ====== ==================================================
0x00   ID          RO     31:16 block code 0x4944, 15:8 version (0x01 in
                          release 1.0, 0x02 in 1.1 and 1.2, 0x03 in 1.3),
                          7:0 LANES
0x04   CTRL        RW     0 enable
0x08   SIZE        RW     10:0 width, 27:16 height
0x0C   FORMAT      RW     0 8-bit samples, 1 chroma repetition
0x10   STATUS      RO     0 busy, 1 core in reset, 2 snapshot pending,
                          31:16 frame count
0x14   IRQ_STATUS  RW1C   0 frame done, 1 order error, 2 size error,
                          3 frame start (release 1.1)
0x18   IRQ_ENABLE  RW     bits as IRQ_STATUS
====== =========== ====== ==================================================

Reset values are 0. Width must be even, 64 to 1920; height even, 2 to 4094.
A width or height that is odd or outside its range sets size error. A write
to ID or STATUS changes nothing and completes without apb_pslverr.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

Writing SIZE or FORMAT changes only the register. A write to CTRL commits
CTRL, SIZE and FORMAT together as one snapshot and sets STATUS.pending. The
snapshot is carried to the core through a request and acknowledge handshake
and is latched by the next start-of-frame beat that the core accepts, which
clears STATUS.pending. A frame uses the snapshot latched at its
start-of-frame beat from its first beat to its last output line, so frames
of different sizes and formats follow each other without a gap. The core
starts a frame only while its snapshot has enable set. Only a CTRL write
sets STATUS.pending; a snapshot sent after either reset leaves it as it is.

Interrupts and status
~~~~~~~~~~~~~~~~~~~~~

frame done is set when the last beat of a frame's last line leaves the
port. frame start (release 1.1) is set when a beat with vid_tuser high is
accepted at the port, that is with vid_tvalid and vid_tready both high. It
lets a display timing generator lock to the output frames. order error is set when a beat's tags differ from the expected order.
size error is set when a start-of-frame beat is accepted with a snapshot
whose width or height is out of range. STATUS.frame_count counts frame done
events since presetn, modulo 65536. STATUS.busy is high while any unit holds
part of a frame. A start-of-frame beat waiting for enable, and beats dropped
after an error, are not part of a frame. STATUS.core_in_reset is high while
the core logic is held in reset.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds frame start as bit 3 of IRQ_STATUS and IRQ_ENABLE, and ID
reads version 0x02. Frame start follows the rules of the other bits: it is
cleared by writing one, a new event wins over a clear in the same pclk
cycle, events merge while the event channel is busy, events of different
kinds raised in one clk cycle are set in the same pclk cycle, and nothing
raised before the APB logic left reset is reported. No port, no other
register bit and no timing of the raster stream changes.

In release 1.0 bit 3 of both registers reads 0 and ignores writes. In 1.1 a
write to IRQ_ENABLE bit 3 takes effect, so software that does not use frame
start must write that bit 0. A 1.0 driver that writes all ones to IRQ_ENABLE
and clears IRQ_STATUS with 0x7 would otherwise get an interrupt that it
never clears.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the 135 MHz grade (release 1.2) with ID version 0x03, so ID
reads 0x4944_0304. Release 1.2 reads 0x4944_0204 like release 1.1, and a
driver can only tell the 135 MHz grade from the 115 MHz part on 1.3. Every
other register bit, every port and the timing of both streams are those of
release 1.2. An offset that differs from 0x000 in one bit of
``apb_paddr[11:5]`` or ``apb_paddr[1:0]`` is not an alias of ID: the access
completes with ``apb_pslverr`` and reads zero, as for every offset outside
the register map.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0, the 4K derivative, takes pictures of even width from 64 to
3840 at 115 MHz. It is not a drop-in for any release 1.x. The changes are
these:

=============== ==================================== ==============================================
item            releases 1.0 to 1.5                  release 2.0
=============== ==================================== ==============================================
coef_pos        10 bits                              11 bits, band positions up to 1,916
SIZE            10:0 width, 27:16 height             11:0 width, 27:16 height
width           even, 64 to 1920                     even, 64 to 3840; a wider one raises size error
ID              0x4944_0104 to 0x4944_0304           0x4944_0404
=============== ==================================== ==============================================

At 3840 wide a precinct takes 3,840 beats, or 1,920 cycles a line at one
beat a cycle, and the band lengths are 120, 120, 240, 480, 960, 1920, 1920
and 1920 for Y and half of each for Cb and Cr. Every other register bit,
the other ports, the interrupt bits of release 1.1, the raster stream and
its latency are those of release 1.5, with the clocks of release 1.1. A
driver tells the derivative from release 1.x by the ID version 0x04, and it
must write the width into SIZE bits 11:0.

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1, the 4Kp30 grade, is release 2.0 at 135 MHz and a drop-in for
it: the ports, pins, register map and every bit of it are those of release
2.0. It decodes 3840x2160 at 30 and 29.97 frames a second and 1920x1080 at
120. The changes are these:

=================================== ============================ ============================
item                                release 2.0                  release 2.1
=================================== ============================ ============================
clk                                 115 MHz (8.695 ns)           135 MHz (7.407 ns)
ID                                  0x4944_0404                  0x4944_0504
line request to first beat at vid   7 clk                        8 clk
=================================== ============================ ============================

A driver tells the grade by the ID version 0x05. A line request is still
answered within the 8 cycles that the raster stream allows, now with no
cycle to spare, and the stream stays gapless within a line.

Errors and aborts
~~~~~~~~~~~~~~~~~

A beat whose tags differ from the expected order sets order error and is
dropped. The frame in progress is aborted: an abort marker follows its last
good data through every unit, so all earlier frames, including their last
lines, complete first. hsynth then clears its contexts, vlift abandons its
pass, and the strip frees the slots of the open pass, which discards its
lines. A frame aborted in precinct p sends lines 0 to 2p-2, all of whose
coefficients were taken.
vid_tuser travels with line 0 of each frame, so the next frame's first beat
carries it. Frame done is not set for an aborted frame. In release 1.1 an aborted
frame sets frame start exactly when its line 0 was complete in the strip
buffer when the abort reached the strip, however long vid_tready holds that
line's first beat at the port. Otherwise the aborted frame sets neither bit,
and the next frame's first beat sets frame start once. Beats are then
accepted and dropped until a start-of-frame beat. A start-of-frame beat
that arrives inside a frame sets order error, aborts that frame the same
way and starts the new frame; it is not dropped. A beat without coef_sof while no frame is in
progress sets order error and is dropped.

A start-of-frame beat with an out-of-range size sets size error alone,
whatever its tags. That beat and the frame's later beats are dropped until
the next start-of-frame beat.

Simultaneous requests
---------------------

Requests that meet on one address or resource are resolved as follows.
Where the order is free, either outcome is correct and the testbench must
accept both.

================================================ ==============================================
requests                                         outcome
================================================ ==============================================
line-memory bank read and write in one cycle     The read wins. The write waits in the bank's
                                                 queue and goes in at the first cycle without a
                                                 read of that bank.
strip bank read and a queued write               The read wins, and the write goes in a cycle
                                                 later. Around the start of a line a bank can be
                                                 read in two consecutive cycles, and a write to
                                                 it then waits two cycles.
write to a strip word not yet read               The item waits until the reader has issued the
                                                 beat that reads the word.
two words of one item for one strip bank         Both are queued in one cycle. They lie in
                                                 different slots, so their order is free.
IRQ_STATUS write-one-to-clear and a new event    The event wins and the bit stays set.
of that bit in one pclk cycle                    This holds for frame start too.
events of different kinds in one clk cycle       Both bits are set in the same pclk cycle.
events of one kind while the event channel is    They merge into one bit, and the frame count
busy                                             counts one frame done. Frame start and frame
                                                 done of consecutive frames that meet while
                                                 the channel is busy are both set.
CTRL write and a snapshot latched event in one   The commit wins and STATUS.pending stays set.
pclk cycle
APB read while the register changes              apb_prdata holds the value at the end of the
                                                 setup phase.
SIZE or FORMAT write during a frame              Only the register changes.
CTRL write during a frame                        The snapshot is sent and the next start-of-frame
                                                 beat latches it. The running frame keeps its
                                                 configuration to its last output line.
two commits before a start-of-frame beat         The newest is sent and latched. STATUS.pending
                                                 clears only when the newest is latched.
APB access while the core is in reset            Served normally, with no wait on clk.
                                                 STATUS.core_in_reset reads 1, and a commit is
                                                 delivered once the core leaves reset.
start-of-frame beat inside a frame               Order error and abort, then the beat starts the
                                                 next frame once hsynth holds no frame.
start-of-frame beat while hsynth still holds     The beat waits in the input buffer until the
the previous frame                               previous frame has drained.
beat with wrong tags inside a frame              Order error and abort, and the beat is dropped.
start-of-frame beat with tags other than LL5     The snapshot is latched, order error is set and
beat 0 of Y                                      beats are dropped until a start-of-frame beat.
beat without coef_sof outside a frame            Order error for each such beat, and the beat
                                                 is dropped. After an abort, a size error or a
                                                 start-of-frame beat with wrong tags, beats are
                                                 dropped without an event until a start-of-frame
                                                 beat.
event raised during presetn or within about      The event is dropped.
3 pclk + 2 clk after the APB logic leaves reset
================================================ ==============================================

A commit with enable 0 is never latched, because the core then accepts no
start-of-frame beat. STATUS.pending therefore stays set after such a commit
until a later commit with enable 1 has been latched by a start-of-frame
beat.

hsynth holds one frame configuration, so it takes a start-of-frame beat
only when it holds no frame. That is once vlift has taken the previous
frame's last column pair or abort marker, about 20 cycles after the
previous frame's last beat at full rate.

Latencies
~~~~~~~~~

The figures below are for an idle crossing and hold to within a cycle of
the synchronizer phase. The APB logic leaves reset two pclk cycles after
presetn rises. Either clock may run slower than its rated frequency, in any
ratio and phase to the other. An event handshake takes 4 to 6 pclk plus 4 to
6 clk, and a figure in ns holds at the rated clocks.

=========================================== ===========================================
path                                        latency
=========================================== ===========================================
CTRL write to snapshot held in the core     about 1 pclk + 3 clk, plus one event handshake
                                            for each event word in flight or raised before
                                            the snapshot is held
delivery handshake, before the next commit  4 to 6 pclk plus 4 to 6 clk
can be sent
event in the core to IRQ_STATUS and frame   about 2 clk + 3 to 4 pclk, plus one event
count                                       handshake when the channel is busy
IRQ_STATUS bit to irq                       1 pclk
start-of-frame beat to STATUS.pending clear as an event
unit busy to STATUS.busy                    1 clk + 2 to 3 pclk
rst_n to STATUS.core_in_reset               2 to 3 pclk
line request to first beat at vid           7 clk (8 clk in release 2.1)
=========================================== ===========================================

Resets
------

rst_n alone resets the core: hsynth, vlift, strip, chroma and raster lose
their frame, coef_ready and vid_tvalid are low from the assertion until the
core holds a configuration snapshot again, and the register block keeps its
contents. While the core is in reset STATUS.core_in_reset reads 1. After the
core leaves reset it requests a snapshot and holds that request until it is
served, so a reset of any length is followed by the current CTRL, SIZE and
FORMAT. Events in flight from the core are lost and no event is reported for
them.

presetn alone resets the register block: registers return to their reset
values, IRQ_STATUS and the frame count clear, and apb_pready is low until the
block leaves reset. The reset values are then sent to the core as a new
snapshot, which takes effect at the next start-of-frame beat, so a frame in
progress completes and later frames are refused until software enables the
block again. No event that the core raised before the APB logic left reset,
or within about 3 pclk + 2 clk after, is reported.

An APB access never waits on clk. An access that the APB logic first sees in
its access phase, as happens right after reset, is served with one wait
state. Every other access completes with no wait state.
