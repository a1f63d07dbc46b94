First synthesis and the lane count
==================================

The whole design was synthesized at the slow corner with the functional
constraints, once with four lanes and once with three (the LANES default of
``neenah_idwt`` set to 3 in a scratch copy). Each unit was also synthesized
on its own with the same script and library, to give the counts by unit. The
counts include clock gates and the nine SRAMs and exclude the ties and hold
cells that the layout adds. Logic cells leave out buffers and tie cells.

============== ================ ================
figure         LANES 4          LANES 3
============== ================ ================
all cells      26,642           27,023
logic cells    25,340           25,770
buffers        1,283            1,234
flip-flops     9,360            9,216
cell area      1.973 mm2        1.971 mm2
============== ================ ================

========== ================== ==================
unit       LANES 4            LANES 3
           (cells, flops)     (cells, flops)
========== ================== ==================
hsynth     13,165  5,271      13,593  5,129
vlift      3,631   1,411      3,631   1,411
strip      7,786   1,899      7,786   1,899
chroma     668     157        668     157
raster     1,170   520        1,170   520
regs       405     198        405     198
========== ================== ==================

The unit counts add up to about 200 cells more than the whole design, since the
whole-design run shares constants and drops logic across unit boundaries.

Both lane counts pass the testbench once. The workload run printed
``FIGURE line_cycles 977`` at four lanes and ``FIGURE line_cycles 1203`` at
three (``lane_line_cycles`` 3,908 and 3,609, both within 4,000).

Choice
------

Both counts lie about 13% below the estimate of 31,000. Three lanes come out
larger than four, because the gearbox that splits four-coefficient beats
into three-wide ops, its leftover-sample registers and the wider op index
cost more than the lane that it saves, and they are 23% slower. The
estimate of 31,000 counts hold cells, ties and clock, scan-enable and reset
trees as well (about 4,000 cells). On that basis the placed design, 34,051
cells at four lanes in the first placement, is the figure to compare, and
three lanes would add about 400 to it. LANES stays at 4.
