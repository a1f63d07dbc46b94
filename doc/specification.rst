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

Synthesis order
---------------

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
vs_has_even        1     the pass emits line ``2k`` (every pass but the flush)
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
