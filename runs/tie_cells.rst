Tie cells
=========

Synthesis hangs the RESET_B pin of every flop without a reset, and every
tied macro pin, on one tie cell, and ``repair_tie_fanout`` in the floorplan
step gives each of these pins a tie cell of its own. That is 10,122 tie
cells in 36,000 placed cells, about 73,000 um2 that the floorplan counts in
its area.

The detailed placement step now removes them after global placement and
shares them by place. Loads are taken in serpentine order along bands of
37.8 um (ten rows), and a tie cell takes at most 8 loads within 40 um of the
first, at the mean position of its loads. Tied output ports keep their own
tie cell. ``repair_design`` then splits the macro pins off again, one tie
cell each, and says why::

    tie cells: 10114 before sharing, 1868 after
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1572, moved 0, removed 0 buffers behind them.

A shared tie net would run along the macro's pin edge between A_DIN, A_ADDR
and A_DOUT wires that switch every cycle, and a glitch on a tied pin such as
A_BIST_EN or A_BM would corrupt an access. Holding the shared ties with
``set_dont_touch`` kept them, with a warning for each of the 315 nets.
The split was accepted, so macro pins keep one tie cell each. A tie cell at
standard cells now serves 7.0 loads on average.

Band height and span were judged on the tie count after ``repair_design``:

=============== ========== ===================== ==============================
band (um)       span (um)  after sharing         after ``repair_design``
=============== ========== ===================== ==============================
18.9            40         1,868                 3,304
18.9            80         1,430                 3,051
37.8            40         1,459                 3,054
37.8            80         1,333                 2,994
=============== ========== ===================== ==============================

37.8 um and 40 um were kept, since 80 um gains 60 cells for twice the wire.

Result on the routed layout of the second sign-off run:

=========================================== ========== =========
tie cells                                   before     after
=========================================== ========== =========
flop and other standard-cell pins           8,230      1,171
macro pins (A_BM, A_DLY, A_BIST_*, A_DIN)   1,883      1,883
output ports                                9          9
total                                       10,122     3,063
=========================================== ========== =========

The specification's size table budgets 235 tie cells, one for every eight
macro pins. With one tie cell for each macro pin the count is 2,828 above
that, and the design still has 25,400 of its 62,000 planned cells.
