# NEENAH-IDWT

NEENAH-IDWT is the inverse wavelet transform and raster output reorderer of a
JPEG XS decoder. It takes dequantized coefficients of 4:2:2 video (10 or 8 bits,
up to 1920 wide in releases 1.0 to 1.5 and up to 3840 wide in releases 2.0 and 2.1,
precincts of two lines, five horizontal levels and one vertical) and returns
4:4:4 pixels on a 64-bit AXI4-Stream, two pixels a beat. It is one flat block,
`neenah_idwt`, on IHP SG13G2 at 115 MHz (releases 1.0, 1.1 and 2.0) and at
135 MHz (releases 1.2 to 1.5 and 2.1), with four horizontal lifting lanes and nine
single-port SRAMs (four for the line memory of the vertical step, five for the
strip buffer), 512x64 in releases 1.x and 1024x64 in releases 2.0 and 2.1.

![placed and routed layout](doc/layout.png)

The picture is the release 1.2 layout, generated from its signed DEF by `make picture`; release 1.3 differs from it only in a few wires on Metal1 to Metal3.

## Release 2.1

Release 2.1 is the 4Kp30 grade of the 4K derivative: release 2.0 closed at
135 MHz, with every read of the nine 1024x64 SRAMs taking two cycles (a
clock gate per macro enabled by its access, capture registers that load only
two edges after the read). It decodes 3840x2160 at 30 and 29.97 frames a
second, 1920x1080 at 120 and everything that release 2.0 decodes, and it is a
drop-in for 2.0: the outline, ports, pin positions, pin order and register
map are 2.0's, and ID reads 0x4944_0504. The line latency is 8 cycles, at
the limit. A frame aborted in precinct p sends lines 0 to 2p-2, which
releases 1.0 to 2.0 can lose. The RTL is a patch on the 2.0 copy
(`eco/release_2_1/rtl.patch`), the testbench the 2.0 bench with the expected
ID changed and the abort trials added to its errors run, and the layout a
new one on 2.0's outline, pins and macro places (`runs/grade_2_1.rst`). The
figures below come from sign-off run 6 of release 2.1
(`signoff/neenah_idwt_4k_135.toml`, `--record`, working tree on 00b2a76)
and the project's own checks of 2.1 on that layout, unless the source
column says otherwise.

![release 2.1 layout](doc/r21_layout.png)

The picture is the routed release 2.1 layout; `doc/r21_placement.png` and
`doc/r21_congestion.png` show its placement and congestion map (`make
r21-doc-pictures`).

| target | limit | release 2.1 | source |
|---|---|---|---|
| core clock, setup | 7.407 ns, slow corner, 5% OCV, 0.26 ns uncertainty | +0.530 ns | 2.1 sign-off run 6 |
| hold, slow and fast | 0 ns | +0.201 ns (slow), +0.048 ns (fast) | 2.1 sign-off run 6 |
| reset recovery and removal, func | 0 ns | +2.536 and +0.849 ns | 2.1 sign-off run 6 |
| scan shift | 25 MHz, 8 chains within one flop | setup +4.308, hold +0.048, reset bound +2.066 ns; 6 chains of 1,245 and 2 of 1,244 shift cleanly | 2.1 sign-off run 6, `make scan-shift-r21` |
| set_max_delay bounds | at most 7.0 ns | 7.0 ns | 2.1 sign-off run 6 |
| two-cycle SRAM reads | exceptions only from the nine A_CLK to their capture registers | 18 exceptions by instance; least read slack 6.153 ns beyond 0.05 ns; wrapper assertions hold in every run and fire on three faulty copies | `make read-offsets-r21`, `make wrapper-faults-r21` |
| read rule over every width | every even width 64 to 3840, back to back | 1,889 frames exact, no access or clock edge in the cycle after a read, 52 s | `make width-sweep-r21` |
| clock insertion and skew, SRAM clock pins in | 2.7 ns and 0.6 ns | 2.246 and 0.456 ns (slow), 1.006 and 0.225 ns (fast) | `make clock-check-r21` |
| clock tree estimate before routing | 2.45 ns and 0.45 ns | 2.330 and 0.347 ns | `make r21-clock-budget` |
| raster latency | 8 cycles | 8 | `make line-latency-r21` |
| aborted frames | lines 0 to 2p-2 of a frame aborted in precinct p | 154 abort trials in the errors run pass; on the unmended RTL, which releases 1.0 to 2.0 share, 14 checks of the first 30 fail | 2.1 sign-off run 6 (bench) |
| 4Kp30 line time at 3840 | 2,000 cycles | 1,937 | 2.1 sign-off run 6 (goals) |
| 1080p120 line time at 1920 | 1,000 cycles | 977 | 2.1 sign-off run 6 (goals) |
| sustained rate, lanes times line cycles | 7,987 at 3840, 4,000 at 1920 | 7,748 and 3,908 | 2.1 sign-off run 6 (goals) |
| die, outline, ports, pins, pin order | release 2.0's, 6,412,000 to 6,413,000 um2 | unchanged, 6,412,393 um2 | 2.1 sign-off run 6 (frozen, goals) |
| utilization | 52% at the floorplan, within 1.5 points | 52.62% (53.28% routed) | `make utilization-r21` |
| cells | at most 60,000 synthesized | 32,017 (32,026 with the macros; 2.0: 30,828) | 2.1 sign-off run 6 (size), `make r21-synth-count` |
| DRC, LVS, antennas | none | none | 2.1 sign-off run 6 |
| static IR drop | 1.0% per rail, the block's share | 0.096% VDD, 0.074% VSS | 2.1 sign-off run 6 (goals) |
| power, typical | about 50 mW | 43.032 mW at 3840 (2.0: 42.745 mW at 115 MHz); 45.142 mW over the 1920 frame alone (2.0: 44.557 mW) | 2.1 sign-off run 6, `make r21-power-1920-frame` |
| testbench | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.2% and 99.5%; 27 of 30 and 18 of 20 | 2.1 sign-off run 6 |
| bench time | 40 s for all runs | 7.6 s on the RTL, 15.4 s a start on the synthesized netlist | 2.1 sign-off run 6 |

## Release 2.0

Release 2.0 is the 4K derivative: release 1.5's function (the frame start
event of 1.1 and the write-data isolation of 1.5) for even picture widths of
64 to 3840, on nine 1024x64 SRAMs at 115 MHz. It decodes 3840x2160 at 25 and
24 frames a second and every format that release 1.1 decodes. It is a new
product, not a drop-in: coef_pos has 11 bits, the SIZE width field is 11:0,
ID reads 0x4944_0404, and the outline, pins and layout are new. The RTL is a
patch on the 1.5 copy (`eco/release_2_0/rtl.patch`), the testbench a patch
on the released one, and the layout a new one on an outline that the
floorplan script computed from the first synthesis (`runs/derivative_2_0.rst`).
The figures below come from sign-off run 2 of release 2.0
(`signoff/neenah_idwt_4k.toml`, `--record`, working tree on commit 5097455)
and the project's own checks of 2.0 on that layout, unless the source column
says otherwise.

![release 2.0 layout](doc/r20_layout.png)

The picture is the routed release 2.0 layout; `doc/r20_placement.png` and
`doc/r20_congestion.png` show its first placement and congestion map (`make
r20-doc-pictures`).

| target | limit | release 2.0 | source |
|---|---|---|---|
| core clock, setup | 8.695 ns, slow corner, 5% OCV, 0.26 ns uncertainty | +0.614 ns | 2.0 sign-off run 2 |
| hold, slow and fast | 0 ns | +0.064 ns (fast) | 2.0 sign-off run 2 |
| reset recovery and removal, func | 0 ns | +2.232 and +0.842 ns | 2.0 sign-off run 2 |
| scan shift | 25 MHz, 8 chains within one flop | setup +4.785, hold +0.088, recovery +1.428 ns; 6 chains of 1,186 and 2 of 1,185 shift cleanly | 2.0 sign-off run 2, `make scan-shift-r20` |
| set_max_delay bounds | at most 8.0 ns | 8.0 ns | 2.0 sign-off run 2 |
| clock insertion and skew, SRAM clock pins in | 2.7 ns and 0.6 ns | 2.347 and 0.407 ns (slow), 1.036 and 0.185 ns (fast) | `make clock-check-r20` |
| clock tree estimate before routing | 2.45 ns and 0.45 ns | 2.424 and 0.350 ns | `make r20-clock-budget` |
| SRAM read rule | 0.05 ns to spare | least margin 0.565 ns beyond it | `make read-offsets-r20` |
| raster latency | 8 cycles | 7 | `make line-latency-r20` |
| 4Kp25 line time at 3840 | 2,044 cycles | 1,937 | 2.0 sign-off run 2 (goals) |
| 1080p60 line time at 1920 | 1,703 cycles | 977 | 2.0 sign-off run 2 (goals) |
| sustained rate, lanes times line cycles | 7,987 at 3840, 4,000 at 1920 | 7,748 and 3,908 | 2.0 sign-off run 2 (goals) |
| die | 6,316,000 to 6,508,000 um2 | 3,101.28 x 2,067.66 um, 6,412,393 um2 | 2.0 sign-off run 2 (goals) |
| utilization | 52% at the floorplan, within 1.5 points | 51.97% (52.75% routed) | `make utilization-r20` |
| cells | at most 60,000 synthesized | 30,828 (30,837 with the macros; plan 30,000) | 2.0 sign-off run 2 (size), `make r20-synth-count` |
| DRC, LVS, antennas | none | none | 2.0 sign-off run 2 |
| static IR drop | 1.0% per rail, the block's share | 0.099% VDD, 0.113% VSS | 2.0 sign-off run 2 (goals) |
| power, typical | - | 42.745 mW at 3840, 41.278 mW on the 1920 run (1.1: 47.088 mW) | 2.0 sign-off run 2, `make r20-power-1920` |
| testbench | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.6% and 99.7%; 27 of 30 and 17 of 20 (drawn at 3f0b5fd) | 2.0 sign-off run 2 |
| bench time | 40 s for all runs | 6.3 s on the RTL, 9.7 s a start on the synthesized netlist | `runs/derivative_2_0.rst` |

## Release 1.5

Release 1.5 is a low-power drop-in for release 1.4: the same function,
registers, ID (0x4944_0304), outline, ports, pin positions, pin order and
clock tree, with 2,839 AND cells that hold the write data of rarely clocked
register groups at zero while their clock gates are off (level, ll5 and l1
buffers, the align queues' groups, raster entries, strip bank queues and
line-memory data_in). A gated flop's master latch is transparent, so every
toggle on its D pin cost power whether it loaded or not. The RTL change is a
patch on the 1.3 copy (`eco/release_1_5/rtl.patch`), proved against release
1.3 register for register with clock gates taken as enables, and the layout
is a power ECO on release 1.4's routed database followed by the release
flow's repair stage (`runs/power_eco_1_5.rst`). The figures below come from
sign-off run 4 of release 1.5 (`signoff/neenah_idwt_135_lp.toml`,
`--record`, working tree on commit 2635dde) and the project's own checks of
1.5 on that layout, unless the source column says otherwise.

![release 1.5 layout](doc/lp_layout.png)

The picture is the routed release 1.5 layout; `doc/lp_eco_cells.png` marks
the cells that the ECO added (red) and moved (blue), and
`doc/lp_placement_cells.png` the first ECO placement (`make
r15-doc-pictures`).

| target | limit | release 1.4 | release 1.5 | source |
|---|---|---|---|---|
| power, workload at 135 MHz, typical | at most 49.3 mW | 54.795 mW | 48.757 mW (-11.0%) | 1.5 sign-off run 4 (goals) |
| function, registers, ID | those of 1.4 | - | proved against 1.3 register for register; 9,365 registers equal to 1.3's routed netlist; ID 0x4944_0304 | `make r15-proof`, `make registers-r15`, 1.5 sign-off run 4 (bench) |
| outline, ports, pins, pin order, clock tree | those of 1.4 | - | unchanged | 1.5 sign-off run 4 (frozen), `make handoff-r15-ports` |
| clock arrivals at the port registers | within 0.02 ns of 1.4's at each corner | - | within 0.011 ns | `make arrivals-r15` |
| core clock, setup | 7.407 ns, slow corner, 5% OCV, 0.26 ns uncertainty | +0.243 ns | +0.153 ns | 1.5 sign-off run 4 |
| hold, slow and fast | 0 ns | +0.061 ns | +0.061 ns (fast) | 1.5 sign-off run 4 |
| reset recovery and removal, func | 0 ns | +2.081 and +0.310 ns | +2.016 and +0.311 ns | 1.5 sign-off run 4 |
| scan shift | 25 MHz, 8 chains within one flop | setup +3.636, hold +0.089, recovery +1.535 ns | setup +3.636, hold +0.095, recovery +1.483 ns; 5 chains of 1,171 and 3 of 1,170 shift cleanly | 1.5 sign-off run 4, `make scan-shift-r15` |
| clock insertion and skew, SRAM clock pins in | 2.7 ns and 0.6 ns | 2.312 and 0.470 ns (slow) | 2.346 and 0.497 ns (slow), 1.060 and 0.255 ns (fast) | `make clock-check-r15` |
| SRAM read rule | 0.05 ns to spare | least margin 0.192 ns | least margin 0.194 ns | `make read-offsets-r15` |
| raster latency | 8 cycles | 7 | 7 | `make line-latency-r15` |
| 1080p120 line time | 1,000 cycles | 977 | 977 | 1.5 sign-off run 4 (bench) |
| DRC, LVS, antennas | none | none | none | 1.5 sign-off run 4 |
| static IR drop | 1.0% per rail, the block's share | 0.109% | 0.108% | 1.5 sign-off run 4 (goals) |
| utilization | 70% at the floorplan, within 1.5 points | 70.07% (71.61% routed) | 71.13% with the ECO's cells (72.68% routed) | `make utilization-r15` |
| ECO size | at most 4,200 added, 60 removed, 250 moved, 9,000 nets | - | 3,779 added, 31 removed, 128 moved, 238 resized, 7,931 nets rerouted | 1.5 sign-off run 4 (goals) |
| testbench | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | 99.6% and 99.7%; 26 of 30 and 17 of 20 (drawn at 3596289, before layout) | `make bench-r15`, 1.5 sign-off run 4 |

Power by category and by the flops of the isolated groups, from the sign-off
runs' per-instance reports (`make power-split-1-4`, `make power-split-r15`):

| category | release 1.4 (mW) | release 1.5 (mW) |
|---|---|---|
| flops and the lockup latch | 27.749 | 21.043 |
| clock tree cells | 9.630 | 9.665 |
| macros | 9.301 | 9.301 |
| other cells (the ECO's 0.839 mW included) | 8.115 | 8.748 |
| total | 54.795 | 48.757 |
| flops clocked in 90% of cycles or more | 3.19 | 3.19 |
| flops clocked in 50% to 90% | 11.17 | 11.19 |
| flops clocked in 5% to 50% | 5.41 | 4.80 |
| flops clocked in under 5% | 7.98 | 1.86 |
| flops of the eight isolated groups | 9.47 | 2.75 |

## Release 1.4

Release 1.4 is release 1.3 (same RTL, synthesis, constraints, registers and
ID 0x4944_0304) laid out anew on a compact outline that the floorplan script
computes at 70% utilization: 2,199.84 x 1,466.64 um, 25% less area than
release 1.3. The ports keep their edges and their order along each edge, but
the outline and every pin position are new, so 1.4 is not a drop-in for 1.3
(`doc/integration.rst`, Release 1.4). The line-memory column stands on the
south edge of the core, which keeps hsynth in one region and took 1 mW of
wire power off the centred floorplan (`runs/compact_1_4.rst`). The figures
below come from sign-off run 3 of release 1.4
(`signoff/neenah_idwt_135_compact.toml`, `--record`, working tree on commit
20040df) and the project's own checks of 1.4 (`make checks-compact`) on that
layout, unless the source column says otherwise.

![compact layout, release 1.4](doc/compact_layout.png)

The picture is the routed release 1.4 layout, generated by `make compact-pictures`, which also draws the first placement and its congestion map (`doc/compact_placement.png`, `doc/compact_congestion.png`).

| target | limit | release 1.3 | release 1.4 | source |
|---|---|---|---|---|
| die area | 3,213,000 to 3,245,000 um2 | 4,320,986 um2 | 3,226,373 um2 (2,199.84 x 1,466.64 um) | 1.4 sign-off run 3 (goals) |
| utilization | 70% at the floorplan, within 1.5 points | 52.06% (53.31% routed) | 70.07% (71.61% routed) | `make utilization-compact` |
| ports and pin order | those of 1.3 on each edge | - | kept | 1.4 sign-off run 3 (frozen), `make handoff-compact-ports` |
| core clock, setup | 7.407 ns, slow corner, 5% OCV, 0.26 ns uncertainty | +0.228 ns | +0.243 ns | 1.4 sign-off run 3 |
| hold, slow and fast | 0 ns | +0.059 ns | +0.061 ns (fast) | 1.4 sign-off run 3 |
| reset recovery and removal, func | 0 ns | +2.363 and +0.340 ns | +2.081 and +0.310 ns | 1.4 sign-off run 3 |
| scan shift | 25 MHz, 8 chains within one flop | setup +4.128, hold +0.064, recovery +2.125 ns | setup +3.636, hold +0.089, recovery +1.535 ns (removal is not timed in shift, where the tester holds the resets); 5 chains of 1,171 and 3 of 1,170 shift cleanly | 1.4 sign-off run 3, `make scan-shift-compact` |
| clock insertion and skew, SRAM clock pins in | 2.7 ns and 0.6 ns | 2.387 and 0.409 ns (slow) | 2.312 and 0.470 ns (slow), 1.042 and 0.240 ns (fast) | `make clock-check-compact` |
| SRAM read rule | 0.05 ns to spare | least margin 0.177 ns | least margin 0.192 ns | `make read-offsets-compact` |
| raster latency | 8 cycles | 7 | 7 | `make line-latency-compact` |
| 1080p120 line time | 1,000 cycles | 977 | 977 | 1.4 sign-off run 3 (bench) |
| DRC, LVS, antennas | none | none | none | 1.4 sign-off run 3 |
| static IR drop | 1.0% per rail, the block's share | 0.104% | 0.109% | 1.4 sign-off run 3 (goals) |
| power | at most 55.2 mW | 55.188 mW | 54.795 mW | 1.4 sign-off run 3 (goals) |
| registers | those of 1.3 | - | 9,365 and 1 lockup latch, equal to 1.3's routed netlist | `make registers-compact` |
| spare groups | about one for each 300 um square of rows | 32 | 18, in their own table of the specification | `make compact-place-check` |
| testbench | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | 99.6% and 99.7%; 26 of 30 and 18 of 20 | 1.4 sign-off run 3 |

## Release 1.3

Release 1.3 is the 135 MHz grade with ID version 0x03 (ID reads 0x4944_0304),
so that software can tell it from the 115 MHz part, and nothing else
changes. It is a metal-only change on release 1.2's routed layout: the ID
select term (found by its truth table in the 1.2 netlist, where only its
inverse exists) goes through two spare gates of group g32, spare_g32_7
(sg13g2_inv_2) and spare_g32_6 (sg13g2_or2_2), into read_low[8]'s D pin. No
cell is added, removed, moved or resized, every released wire stays but the
drops into the three pins that left their nets, and the new branches lie on
Metal1 to Metal3. The chip takes 1.3 on a respin of five masks: Metal1,
Via1, Metal2, Via2 and Metal3 (`runs/eco_release_1_3.rst`). The figures
below come from sign-off run 1 of release 1.3
(`signoff/neenah_idwt_135_eco.toml`, `--record`, commit 995065f) and the
project's own checks of 1.3 (`make checks-r13`) on that layout, unless the
source column says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| ID | 0x4944_0304 | read by the 1.3 testbench; release 1.2's netlists fail it at the ID read in every run | 1.3 sign-off run 1 (bench, gatesim), `make bench-r13-on-1-2` |
| masks against 1.2 | Metal1, Via1, Metal2, Via2, Metal3 only | exactly those five (6, 4, 24, 10 and 14 differing shapes) | `make r13-masks` |
| base layers, Via3 to TopMetal1, ports, pins, outline, clock tree | kept from 1.2 | 0 changes | 1.3 sign-off run 1 (frozen) |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 1.3 sign-off run 1 (goals) |
| nets rerouted | 5, derived before the first run | 5 | 1.3 sign-off run 1 (goals) |
| synthesis against 1.2 | only read_low[8] differs | only read_low[8] differs; registers equal to 1.2's | `make r13-compare`, `make checks-r13` |
| new term | setup and hold met at slow and fast | +8.13 ns setup (slow), +0.46 ns hold (fast); spare buffer not needed | ECO stage timing, `runs/eco_release_1_3.rst` |
| core clock, setup | 7.407 ns (135 MHz), slow corner with 5% OCV | +0.228 ns worst slack, as in 1.2 | 1.3 sign-off run 1 |
| hold, slow and fast | 0 ns | +0.059 ns worst (func, fast), as in 1.2 | 1.3 sign-off run 1 |
| DRC, LVS, antennas | none, with no new diode | none | 1.3 sign-off run 1 |
| static IR drop | 2.5% per rail, 1.0% of it the block's | 0.104% | 1.3 sign-off run 1 |
| power | about 55 mW planned | 55.2 mW on the workload at 135 MHz, typical corner | 1.3 sign-off run 1 |
| testbench | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | 1.3 sign-off run 1 |

## Release 1.2

Release 1.2 is the 135 MHz speed grade: the function of release 1.1 (its RTL
and testbench, unchanged) laid out anew for a clk period of 7.407 ns, so
that a 1920-wide line fits the 1,000 cycles of a 1080p120 line. It keeps
release 1.1's outline, ports, pin positions and pin order, so it drops into
the chip's floorplan in place of 1.1, and it carries 32 groups of spare gates
for later metal-only changes (`doc/specification.rst`, 135 MHz grade and
Spare cells). The layout runs are recorded in `runs/grade_1_2.rst`. The
figures below come from sign-off run 3 of the grade
(`signoff/neenah_idwt_135.toml`, `--record`) on the layout that commit
13beddf builds, and from the project's own checks of the grade
(`make checks-135`) on that layout, unless the source column says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 7.407 ns (135 MHz), slow corner with 5% OCV | +0.228 ns worst slack (line memory bank 3 read) | 1.2 sign-off run 3 |
| hold, slow and fast | 0 ns | +0.059 ns worst (func, fast) | 1.2 sign-off run 3 |
| SRAM read rule, every macro | offset plus credit at least A_CLK-to-D plus setup plus 0.26 ns minus 7.407 ns, with 0.05 ns to spare | 0.177 ns or more beyond the rule; no A_DOUT buffer; each A_CLK shares 1.57 to 1.65 ns of clock path with its capture registers | `make checks-135` (read offsets) |
| scan shift | 25 MHz, 8 chains | setup +4.348 ns, hold +0.064 ns, recovery +2.125 ns (removal is not timed in shift, where the tester holds the resets); 5 chains of 1,171 and 3 of 1,170 shift cleanly; reset recovery +2.363 ns and removal +0.340 ns in func | 1.2 sign-off run 3 (recovery and removal read from `make signoff` on commit 3bf933c, same layout), `make checks-135` |
| clock insertion delay | 2.7 ns | 2.387 ns slow, 1.075 ns fast, on extracted wires | `make checks-135` |
| core skew, SRAM clock pins included | 0.6 ns | 0.409 ns slow, 0.220 ns fast, on extracted wires | `make checks-135` |
| port budgets | coef 3.5 ns, vid 4.4 ns, APB 9 ns | met at every corner; vid outputs keep +1.48 ns | 1.2 sign-off run 3 (sdc, slack) |
| set_max_delay, both modes | 7.0 ns | 7.0 ns for every bound | 1.2 sign-off run 3 (sdc) |
| static IR drop | 2.5% per rail, 1.0% of it the block's | 0.104% | 1.2 sign-off run 3 |
| DRC, LVS, antennas | none | none | 1.2 sign-off run 3 |
| outline, ports, pins, pin order of 1.1 | kept | 0 changes | 1.2 sign-off run 3 (frozen) |
| 1080p120 line time | 1,000 cycles | 977 cycles a line (3,908 lane cycles, limit 4,000) | bench `test=workload` |
| raster line latency | 8 cycles | 7 cycles on every one of 24 lines | `make checks-135` |
| cells | 54,000 (size check on cells other than buffers and ties) | 25,479 counted by the size check, 38,504 placed, 1,374 of them hold cells, 320 spare gates and 96 spare tie cells | 1.2 sign-off run 3, `make cell-classes` on the grade |
| utilization | recorded, the outline being kept | 52.06% after scan insertion, 53.31% on the layout | `make checks-135` |
| power | about 55 mW planned | 55.2 mW on the workload at 135 MHz, typical corner | 1.2 sign-off run 3 |
| testbench | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | 1.2 sign-off run 3 |

## Release 1.1

Release 1.1 adds the start-of-frame interrupt: IRQ_STATUS bit 3 is set when a
beat with vid_tuser is accepted at the port, IRQ_ENABLE bit 3 enables it into
irq, and ID reads version 0x02 (`doc/interface.rst`). It is a functional ECO
on the routed layout of release 1.0. The frozen RTL, testbench and scripts
are unchanged. The RTL and testbench changes are patches in `eco/` that
`make` applies to a copy, and the ECO stage edits the released database
(`runs/eco_release_1_1.rst`). The figures below come from sign-off run 1 of
release 1.1 (`signoff/neenah_idwt_eco.toml`, `--record`, commit 74d414e) and
the project's own checks of 1.1 (`make checks-eco`) in the working tree,
unless the source column says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.695 ns (115 MHz), slow corner with 5% OCV | +1.145 ns worst slack | 1.1 sign-off run 1 |
| hold, slow and fast | 0 ns | +0.035 ns worst (func, fast) | 1.1 sign-off run 1 |
| scan shift | 25 MHz, 8 chains | setup +4.486 ns, hold +0.085 ns, recovery +1.823 ns (removal is not timed in shift, where the tester holds the resets); 5 chains of 1,171 and 3 of 1,170 shift cleanly; reset recovery +2.350 ns and removal +0.331 ns in func | `make signoff`, working tree on commit 3bf933c, layout equal to 1.1's; `make checks-eco` |
| clock insertion delay | 2.7 ns | 2.458 ns slow, 1.065 ns fast, on extracted wires (as in 1.0) | `make checks-eco` |
| core skew, SRAM clock pins included | 0.6 ns | 0.362 ns slow, 0.171 ns fast, on extracted wires | `make checks-eco` |
| port budgets | coef 3.5 ns, vid 4.4 ns, APB 9 ns | met at every corner | 1.1 sign-off run 1 (sdc, slack) |
| static IR drop | 2.5% per rail, 1.0% of it the block's | 0.142% | 1.1 sign-off run 1 |
| DRC, LVS, antennas | none | none | 1.1 sign-off run 1 |
| layout kept from 1.0 | ports, pins, outline, placement, clock tree | kept; 24 dead gates removed and 5 registers added, each listed | 1.1 sign-off run 1 (frozen) |
| ECO size | at most 140 cells added, 30 removed, 350 nets rerouted (ECO plan) | 85 added, 24 removed, 8 resized, 286 nets rerouted | 1.1 sign-off run 1 (goals) |
| sustained rate at 1920 wide | 961 cycles a line + 4% | 977 cycles a line | bench `test=workload` |
| raster line latency | 8 cycles | 7 cycles on every one of 24 lines | `make checks-eco` |
| cells | 54,000 (size check on cells other than buffers and ties) | 25,229 counted by the size check, 26,711 synthesized in all, 37,487 placed | 1.1 sign-off run 1 |
| power | none stated | 47.1 mW on the workload, typical corner | 1.1 sign-off run 1 |
| testbench | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | 1.1 sign-off run 1 |

## Release 1.0

Release 1.0 (tag `v1.0`, commit 8477c8b) is the layout of commit 14c092c. The figures below
come from sign-off run 8 (`runs/signoff.rst`), `signoff run --record` and the
project's own checks in the working tree at that commit, unless the source
column says otherwise. They stand for release 1.0 as released.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.695 ns (115 MHz), slow corner with 5% OCV | +1.145 ns worst slack | sign-off run 8 |
| hold, slow and fast | 0 ns | +0.035 ns worst (func, fast) | sign-off run 8 |
| scan shift | 25 MHz, 8 chains | setup +4.792 ns, hold +0.085 ns, recovery +1.833 ns (removal is not timed in shift, where the tester holds the resets); 8 chains of 1,170 flops shift cleanly; reset recovery +2.360 ns and removal +0.329 ns in func | `make signoff`, working tree on commit 3bf933c, layout equal to 1.0's; `make scan-shift` |
| clock insertion delay | 2.7 ns | 2.458 ns slow, 1.065 ns fast, on extracted wires | `make clock-check`, run 8 |
| core skew, SRAM clock pins included | 0.6 ns | 0.362 ns slow, 0.171 ns fast, on extracted wires | `make clock-check`, run 8 |
| port budgets | coef 3.5 ns, vid 4.4 ns, APB 9 ns | met at every corner | sign-off run 8 (sdc, slack) |
| static IR drop | 2.5% per rail, 1.0% of it the block's | 0.142% VDD, 0.094% VSS | sign-off run 8 |
| DRC, LVS, antennas | none | none; the kit's extra rules, run once, none | sign-off run 8, `make drc-extra` |
| sustained rate at 1920 wide | 961 cycles a line + 4% | 977 cycles a line (3,908 lane cycles, limit 4,000) | bench `test=workload` |
| 1080p60 line time | 1,703 cycles | 977 cycles | bench `test=workload` |
| raster line latency | 8 cycles | 7 cycles on every one of 24 lines | `make line-latency`; RTL assertion in every bench run |
| outline | 3:2, 52% starting utilization | 2,545.92 x 1,697.22 um die (4,320,986 um2), 52.06% after scan insertion | sign-off goals, `make utilization` |
| cells | 54,000 (size check on cells other than buffers and ties) | 25,331 counted by the size check (26,633 synthesized in all), 37,426 placed, 1,252 of them hold cells | size check with the current limits (`--only size`), sign-off run 8, `make cell-classes` |
| power | none stated | 47.1 mW on the workload, typical corner | sign-off run 8 |
| testbench | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | sign-off run 8 |

## Status

Release 2.1: sign-off run 6 of the 4Kp30 grade gave **SIGNOFF PASS** in the
working tree (30 passed, `--record`, working tree on 00b2a76), where the
locked limits of the grade are compared, with the `[frozen]` table holding
ports, pins, pin order and outline to the release 2.0 layout and the
configuration's own goal holding the static drop at 0.096% (at most 1.0%).
Release 2.1 sends lines 0 to 2p-2 of a frame aborted in precinct p, as the
table row says; the errors run tests it with 154 trials. No ECO or
metal-change script belongs to the 2.1 layout; its tree's leaves drive up to
sixteen registers at a 150 ps slew aim and its repairs aim at 0.3 ns of
setup slack (`runs/grade_2_1.rst`). The project's own checks of 2.1 (`make checks-r21`)
passed on the same layout and `make checks-r21-bad` refused every fault.
Closed for 2.1: the reader's look-ahead and the held line start (T1), the
eight-entry raster FIFO (T2), the line memory's flush and held words (T3)
and the sky130 wrapper's gated clocks (T4), each with the check that the
review names; the trial's paths and their fixes; the extra DRC decks on the
signed layouts of 1.4, 2.0 and 2.1 (no marker,
`runs/drc_extra.rst`); the five worst paths of the 2.0 and 2.1 sign-off runs
in their records; and the 1920 power of 2.0 and 2.1 over the 1920 frame
alone. `signoff/pending` is empty, and no locked limit was found to misstate
the requirements.

`make handoff-r21` wrote and checked the 2.1 views of this layout, and its
faulty-view and doc targets passed (`runs/signoff.rst`). The release run
(`signoff run signoff/neenah_idwt_4k_135.toml --release`, working tree on
1ef5ac3) gave **SIGNOFF PASS** (31 passed) with nothing pending, and CI
passed on a clone of 1ef5ac3 in 21 minutes. In a clean checkout of 1ef5ac3
(empty HOME), `make signoff` gave **SIGNOFF PASS** for all eight releases
with every own check passing, the 1.0 to 2.0 layouts byte for byte those of
their release commits and the 2.1 layout the signed one, and `make handoff`
and every faulty-view, doc and fault target passed there
(`runs/signoff.rst`). Release 2.1 is tagged `v2.1` at 1ef5ac3; later commits
change records, the specification's paragraph on the trial paths (70ecf12)
and the interface guide's latency figures given in cycles of both clocks,
documents that no check reads. Nothing is open for 2.1. Weaknesses of 2.1:
the leaves' 150 ps slew aim is the builder's option for this release alone;
the port registers' and the raster gates' paths from vid_tready are the worst
setup paths (+0.530 ns); the line latency is at its limit of 8 cycles; the
five mutant survivors are not visible at the ports; the width sweep runs each
width once, in heights of 4 and 6 lines, with fixed stall patterns; the
abort trials at the second beat of a precinct pass on the unmended RTL too,
and none of the trials holds a level-1 tail op on the column queue's room
check at the moment of an abort; sign-off's RTL check leaves 6 of 32,634
compare points on 20,000 random cycles rather than a proof, as in earlier
releases.

Release 2.0: sign-off run 2 of the 4K derivative gave **SIGNOFF PASS** in
the working tree (29 passed, `--record`, working tree on 5097455), where the
locked limits of the derivative are compared, with the configuration's own
goal holding the static drop at 0.113% (at most 1.0%). Sign-off run 1, the
first full pass in both modes, failed only for want of its record row, and
RTL freeze was declared after it. The project's own checks of 2.0 (`make
checks-r20`) passed on the same layout and `make checks-r20-bad` refused
every fault; `make handoff-r20` wrote and checked the 2.0 views. Closed for
2.0: the bench within twelve runs with its time recorded at RTL freeze (K1),
the strip column's ends free of cells with the crossings counted against
the channel and Metal5 tracks (K2), the tree's estimate held to 2.45 and
0.45 ns before routing and the extracted clock within 2.7 and 0.6 ns (K3),
and the sustained-rate goals at 3840 and 1920 (K4). `signoff/pending` is
empty, and no locked limit was found to misstate the requirements.

Release 2.0's release run (`signoff run signoff/neenah_idwt_4k.toml
--release`, working tree at 2b52559) gave **SIGNOFF PASS** (30 passed) with
nothing pending, and release 2.0 is tagged `v2.0` there. CI passed on a
clone of 2b52559 in 32 minutes. In a clean checkout of 2b52559 the 2.0
layout, its sign-off (**SIGNOFF PASS**) and its own checks were rebuilt
alone, to the signed DEF byte for byte. `make signoff` from a clean checkout of 2b52559 gave **SIGNOFF PASS** for
all seven releases with every own check passing, the 1.0 to 1.5 layouts
byte for byte those of their release commits and the 2.0 layout the signed
one; `make handoff` and every faulty-view target of the seven releases then
passed in the same checkout. The 2.0 doc checks there needed the 1920 power
run made first (`make r20-power-1920`) at 2b52559; 2945499 makes it their
prerequisite and was seen to pass there from a deleted power folder
(`runs/signoff.rst`). Later commits change records and that prerequisite
only.

Weaknesses of 2.0: the tree below the root takes 1.772 ns against its 1.65
ns share of the budget, which the trunk's 0.652 ns (budget 0.8) makes up;
the routed insertion read 0.077 ns below the estimate, so the 0.25 ns kept
for extraction was not needed here; the six mutant survivors of 1.5 survive
in 2.0 too, none visible at the ports; the power of the 1920 run was
averaged over the whole rate1280 run, whose first frame is 1280 wide (44.557
mW over the 1920 frame alone, `make r20-power-1920-frame`); and a flush at
half rate is not seen by the bench in a single frame.

Release 1.5: sign-off run 4 of the power ECO gave **SIGNOFF PASS** in the
working tree (30 passed, `--record`, working tree on 2635dde), where the
locked limits of the low-power level are compared, with the `[frozen]` table
holding ports, pins, pin order, outline and clock tree to the release 1.4
layout and the configuration's own goals holding power at 48.757 mW (at most
49.3), the block's static drop at 0.108% (at most 1.0%) and the ECO's size to
the plan's counts. The project's own checks of 1.5 (`make checks-r15`: scan
shift through every chain, the floorplan check with the compact settings and
spare table, four-state, line latency, clock on extracted wires, utilization
with the ECO's cells, registers equal to 1.3's, read offsets, the clock
arrivals at the port registers within 0.02 ns of 1.4's, the isolation proof
and the proof of the routed netlist, the sky130 reference bench and register
comparison) passed on the same layout, `make arrivals-r15-bad` and `make
r15-proof-bad` refused their faults, and `make handoff-r15` wrote and
checked the 1.5 views. Closed for 1.5: the power split of 1.4 and 1.5 with
the isolation points derived from the write rates (L1), the clock tree kept
with the arrival check (L2), the proof on clock gates as enables with its
faulty copy and the assertions (L3), the mutant draw before layout (L4) and
the utilization (L5). `signoff/pending` is empty, and no locked limit was
found to misstate the requirements.

Release 1.5's release run (`signoff run signoff/neenah_idwt_135_lp.toml
--release`, working tree at be53fc6) gave **SIGNOFF PASS** (31 passed) with
nothing pending, and release 1.5 is tagged `v1.5` there. `make signoff` and
`make handoff` from a clean checkout of be53fc6 gave **SIGNOFF PASS** for
releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 with every own check, hand-off
check and faulty-view check passing, in 180 minutes, with the 1.0 to 1.4
layouts byte for byte those of their release commits and the 1.5 layout
that of the signed working tree, and CI passed on a clone of be53fc6 in 28
minutes (`runs/signoff.rst`). Later commits change records only.

Release 1.4: sign-off run 3 of the compact layout gave **SIGNOFF PASS** in
the working tree (30 passed), where the locked limits of the compact grade
are compared, with the `[frozen]` table holding the ports and their order to
the release 1.3 layout and the configuration's own goals holding power at
54.795 mW (at most 55.2) and the block's static drop at 0.109% (at most
1.0%). The project's own checks of 1.4 (`make checks-compact`) passed on the
same layout and every fault of `make checks-compact-bad` was refused, and
`make handoff-compact` wrote and checked the 1.4 views from that sign-off
run. Closed for 1.4: the outline and floorplan with the specification's
derivation and the first placement judged on its congestion map, the
compact settings and spare table (D1), the power and drop goals (D2), every
limit of the grade on the compact layout, the hand-off views and the
integration notes. `signoff/pending` is empty, and no locked limit was found
to misstate the requirements.

Release 1.4's release run (`signoff run signoff/neenah_idwt_135_compact.toml
--release`, working tree at aabbf78) gave **SIGNOFF PASS** (31 passed) with
nothing pending, and CI passed on a clone of that commit. Commit 1ad7e1e
then corrected the ECO stage's port rule, which changes no layout, and
release 1.4 is tagged `v1.4` there. `make signoff` and `make handoff` from a
clean checkout of 1ad7e1e gave **SIGNOFF PASS** for releases 1.0, 1.1, 1.2,
1.3 and 1.4 with every own check and hand-off check passing, in 120 minutes,
with the 1.0 to 1.3 layouts byte for byte those of their release commits and
the 1.4 layout that of the signed working tree (`runs/signoff.rst`).

Release 1.3: sign-off run 1 of release 1.3 gave **SIGNOFF PASS** in the
working tree, with the lock judged, the `[frozen]` table holding the base
layers, ports, pins, pin order, outline, clock tree and every layer from Via3
up to the release 1.2 layout, and the goals holding the cell counts at 0 and
the rerouted nets at 5. The project's own checks of 1.3 (`make checks-r13`)
passed on the same layout, with the floorplan check tracing the scan chains
through the hold delay cells of the routed layout and holding the two used
spares to their new connections. `make handoff-r13`, `make handoff-r13-bad`
and `make handoff-r13-models-bad` wrote, checked and refused as planned.
`signoff/pending` is empty, and no locked limit was found to misstate the
requirements.

Release 1.3 is tagged `v1.3` at commit d51c470. Its release run gave
**SIGNOFF PASS** (31 passed) with nothing pending, and `make signoff` from a
clean checkout of that commit gave **SIGNOFF PASS** for releases 1.0, 1.1,
1.2 and 1.3 with every own check passing, in 47 minutes, with the 1.0, 1.1
and 1.2 layouts identical to those of their release commits
(`runs/signoff.rst`). `make handoff` was run in the working tree only.

Release 1.2: sign-off run 3 of the grade gave **SIGNOFF PASS** in the
working tree, where the locked limits of the grade are compared, with its
`[frozen]` table holding ports, pins, pin order and outline to the release
1.1 layout. The project's own checks of the grade (`make checks-135`: scan
shift through every chain with its lengths, the floorplan check with the
spare table, four-state, line latency, clock on extracted wires, utilization,
the register comparison against the release 1.1 sky130 netlist with no
register added, the next-state proof and the read offsets of every macro)
passed on the same layout, and `make handoff-135` wrote and checked its
views. `signoff/pending` is empty.

Release 1.2 is tagged `v1.2` at commit 5f80004. Its release run
(`signoff run signoff/neenah_idwt_135.toml --release`) gave **SIGNOFF PASS**
(31 passed) with nothing pending, and gave it again on a second machine.
`make signoff` from a clean checkout of
that commit rebuilt release 1.0, release 1.1 and the grade and gave
**SIGNOFF PASS** for each, with every own check of the three passing and the
grade's figures equal to those of its sign-off run 3, in 81 minutes on four
layout threads; `make handoff` and its faulty-view checks then passed in the
same checkout. The 1.0 and 1.1 layouts that it builds are identical to those
built from their release commits 8477c8b and b3eaba9 (DEF byte for byte, GDS
equal but for time stamps; `runs/signoff.rst`, Release 1.2). Later commits
change records only.

Closed in release 1.2: the grade's constraints with every bound at 7.0 ns
(G4), its layout on the release 1.1 outline and pins, the SRAM read rule on
sign-off terms with each macro clock tapped from its capture registers'
branch (G1), the watched paths recorded by layout (G2), the spare gates with
no spare flop (G3), and its hand-off views.

Release 1.1: sign-off run 1 of release 1.1 gave **SIGNOFF PASS** in the
working tree, where the locked limits are compared, with the same locked
limits as release 1.0, its own `[frozen]` table against the released layout
and its own goals on the cells added and removed and the nets rerouted. The
project's own checks of 1.1 (`make checks-eco`: scan shift through every
chain with the planned lengths, the floorplan check on the ECO layout,
four-state, line latency, clock on extracted wires, utilization, the
register comparison against a sky130 netlist built from the patched copy,
and that netlist under the patched testbench) passed on the same layout.
`signoff/pending` is empty.

Release 1.1 is tagged `v1.1` at commit b3eaba9. Its release run
(`signoff run signoff/neenah_idwt_eco.toml --release`) gave **SIGNOFF PASS**
with nothing pending, and `make signoff` and `make handoff` from a clean
checkout of that commit rebuilt both layouts identically and gave **SIGNOFF
PASS** for release 1.0 and for release 1.1, with every own check of both
passing and the same figures (`runs/signoff.rst`). Later commits change
documents and checks only.

Closed in release 1.1: the start-of-frame interrupt as a functional ECO with
its own sign-off, the review findings E1 to E5 (`doc/design_review.rst`), the
sign-off size bar at the 54,000 cells that the limits state, and the
hand-off views of both releases.

Release 1.0: the release run (`signoff run --release`, commit 8477c8b) gave
**SIGNOFF PASS** with nothing pending, and `make signoff` and `make handoff`
from a clean checkout of that commit passed with the same figures
(`runs/signoff.rst`). `make signoff` rebuilds and signs off release 1.0
before it applies the ECO, so every clean-checkout run signs off both.

Known weaknesses, none of which a limit measures:

- Release 1.5: power is 48.757 mW against the goal of 49.3 mW, 0.54 mW
  below it. The ECO keeps the clock tree, whose power moved by 0.035 mW
  against 1.4's, but a rebuild of release 1.4 with other tool versions would
  move the base under it.
- Release 1.5: seven mutants of the 1.5 draw survive (26 of 30 and 17 of 20
  caught, both bars met). Three are equivalent on legal streams, two change
  only power, one an unused read, and one shifts a line start by a cycle that
  the specification leaves free; none lies in the isolation, and the bench,
  at the design check's twelve runs, was not extended
  (`runs/power_eco_1_5.rst`).
- Release 1.5: the incremental route of the ECO moved released nets that the
  ECO did not touch onto other layers; the repair stage and sign-off judged
  the result, but no count of the moved nets was made. The clock tree's
  extracted insertion delay rose by 0.034 ns and its skew by 0.027 ns from the
  coupling of new wires, within the limits.
- Release 1.5: the l1 buffer, the first strip entries and the line-memory
  banks save 0.13 to 0.31 mW each against their flops' 0.33 to 0.79 mW,
  since they are written in 10% to 20% of cycles.
- Release 1.5: the flop power split takes the D toggles in unclocked cycles
  from mean activity, assuming toggles independent of the enable; the CI
  runs it on a hand-made sample, not on a sign-off run.
- Release 1.4: power is 54.795 mW against the goal of 55.2 mW, 0.7% below
  it. The clock tree's power moved by about 0.9 mW between layout runs whose
  changes did not touch the tree, so a rebuild with other tool versions may
  land above the goal (`runs/compact_1_4.rst`).
- Release 1.4: the placement departs from the planned regions in two places.
  About half of the strip write path sits in the rows south of the strip
  column beside bank 0, and hsynth's order stage sits at the north end of
  the gap and north of the strip column (specification, Compact outline).
- Release 1.4: the congestion map counts demand from the router's guides
  against a track model of its own (straps and macros taken off, cell pins
  on Metal1 not), so it is an estimate beside the router's own overflow
  count, which was 6 gcell edges over the adjusted capacity with free tracks.
- Release 1.4: the ECO stage's check for input ports without a buffer was
  seen to find presetn on layout run 2, but has no target of its own that
  feeds it a faulty layout; it takes a buffer or a delay cell by its master
  name as the port's buffer.
- Release 1.3: the LEF has every line of release 1.2's LEF, but the VDD and
  VSS pin blocks come first instead of last, because the change's layout is
  read from DEF; the hand-off check compares the pin blocks in name order.
- Release 1.3: the 1.3 testbench accepts 3 or 4 lanes in ID, as the released
  testbench does, and tests aliases of ID only at single-bit offsets.
- Release 1.3: the changed wiring is checked against the released DEF
  element by element; a released wire that the router extended (the old D
  net's Metal3 wire, 40 um further west) counts as kept because it lies
  inside the new one.
- Release 1.2: the plan keeps hsynth align and the line-memory address
  registers at the line-memory channel. The placer puts the address
  registers and the align stage's control registers there, 75 to 611 um
  apart, but no placement region holds the stage, whose 1,280 sample-queue
  flops stay by the lanes; the path kept +0.45 to +1.30 ns of routed slack
  over the five layout runs. A sixth run that held the whole stage in a
  region at the channel's west mouth missed by 0.209 ns routed and was not
  adopted (`runs/grade_1_2.rst`, run 6).
- Release 1.2 reads ID version 0x02 like release 1.1, since its RTL is that
  of 1.1, so software cannot tell the two apart. Release 1.3 mends this.
- Releases 1.0 to 1.2 run the floorplan check on their placed layouts only.
  Since release 1.3 the chain trace follows buffers, inverters and hold
  delay cells, and it passes on the routed layouts of 1.2 and 1.3.
- Release 1.2's hold slack is +0.059 ns at the fast corner, with 1,374 hold
  cells, and the layout has 3,157 tie cells, 1,883 of them on SRAM pins.

- Six mutants survive the testbench in both releases (the sign-off notes list
  them), all in modules that release 1.1 does not change; each changes only
  an idle SRAM read, an index that a full flag overrides, or a value that is
  reloaded before use, so no port shows it.
- Three checks that the 1.1 testbench adds have not been seen to fail on a
  faulty design: that an aborted frame sends its complete line 0, that irq is
  low while presetn is low, and the apb_pslverr check of the first write
  after presetn. Two released checks accept either value of bit 3 where rst_n
  falls within about 20 cycles of the frame's first beat, since the
  specification only says that events in flight are lost.
- The changed points of release 1.1 come from the equivalence checker's
  diagnosis, which the checker marks as unchecked; sign-off's equivalence of
  the ECO netlist against the patched synthesis is what shows the list
  complete.
- The three new clk registers of 1.1 sit 420 to 540 um from their fan-in,
  because every ungated clk leaf near the event sender already has 8 sinks;
  their paths keep about 1 ns of setup slack.
- The layout has 3,056 tie cells, 1,883 of them on fixed SRAM pins, where the
  plan estimated about 250, because the repair step gives each SRAM pin its
  own tie.
- Sign-off's RTL check still notes six compare points as resting on random
  cycles; the project's own proof (`make equiv-points`) closes them for next
  states on the synthesized netlist of release 1.0.
- Metal density is not checked, since the block draws no fill.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI run: model self-test, bench with mutants for releases 1.0, 1.1 and 1.3, flow through placement with its checks for 1.0 and for the 135 MHz grade, early sign-off of both, equivalence of the placed netlist, the release 1.1 register comparison with its faulty-report check, the release 1.3 synthesis comparison with its faulty case, the release 1.4 flow through placement with its report, congestion map, spare table, floorplan checks and early sign-off, and the release 1.5 bench with mutants, its synthesis with the count of isolating cells, the isolation proof with its faulty copy and the flop power split on a sample with its faulty inputs, and the release 2.0 bench and the cell count of its synthesis |
| `make signoff` | rebuilds every result from a clean checkout to GDS, signs off release 1.0 with its own checks, applies the ECO and signs off release 1.1 with its own checks, then lays out and signs off the 135 MHz grade (release 1.2) with its own checks, and makes and signs off the metal-only change of release 1.3 with its own checks, then lays out release 1.4 on the compact outline and runs its sign-off and own checks, then makes the power ECO of release 1.5 on the 1.4 layout and runs its sign-off and own checks, then lays out the 4K derivative (release 2.0), holds its clock tree to its budget before routing, and runs its sign-off and own checks |
| `make handoff` | after `make signoff`, writes the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains, sky130 reference, register comparison) of release 1.0 into `build/handoff`, of release 1.1 into `build/handoff_eco` and of release 1.2, with its spare cell list, into `build/handoff_135`, and of release 1.3, with its sky130 reference, spare list with the used gates marked and mask list, into `build/handoff_r13`, and of releases 1.4 and 1.5, with their port tables, into `build/handoff_compact` and `build/handoff_r15`, and of release 2.0 into `build/handoff_r20`, and checks each set against its DEF and its models against flat timing |
| `make handoff-views`, `make handoff-eco`, `make handoff-135`, `make handoff-r13`, `make handoff-compact`, `make handoff-r15`, `make handoff-r20` | the views of one release, 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 2.0 |
| `make r20-synth`, `make r20-place`, `make r20-clock-budget`, `make r20-route`, `make r20-gds`, `make r20-congestion`, `make r20-doc-pictures` | the release 2.0 layout flow in `build/r20` up to a stage, the tree's budget before routing, the congestion map and column crossings, and the pictures |
| `make checks-r20`, `make checks-r20-bad`, `make bench-r20`, `make handoff-r20` | the project's own checks of release 2.0 and their faults, its testbench with coverage and mutants, and its hand-off views |
| `make r15-plan`, `make r15-place`, `make r15-layout`, `make r15-gds`, `make r15-doc-pictures` | the release 1.5 power ECO in `build/r15`: the patch for the routed database, the first ECO placement judged at global route, the routed and repaired ECO, its GDS and pictures |
| `make power-split-1-4`, `make power-split-r15`, `make power-split-bad` | the flop power split of a sign-off run of release 1.4 or 1.5, and its faulty inputs |
| `make compact-place`, `make compact-gds`, `make compact-place-paths`, `make compact-congestion`, `make compact-pictures` | the release 1.4 layout flow in `build/compact` up to a stage, the worst placed paths, the congestion map and column crossings of the placement, and the pictures in `doc/` |
| `make checks-compact`, `make checks-compact-bad`, `make early-compact`, `make spares-compact` | the project's own checks of release 1.4 and their faults, its early sign-off on the placed layout, and its spare table in the specification |
| `make r13-eco`, `make checks-r13`, `make bench-r13` | the release 1.3 change (plan, connections, cut, routing, layout check, GDS and mask list in `build/r13`), its own checks, and its testbench with coverage and mutants |
| `make r13-eco-bad`, `make r13-compare-bad`, `make bench-r13-on-1-2`, `make checks-r13-bad` | the release 1.3 checks on faulty inputs, and the 1.3 testbench on release 1.2's netlists |
| `make grade-place`, `make grade-eco`, `make grade-gds`, `make grade-paths` | the grade's layout flow in `build/g135` up to a stage, and the slack of the path classes that its clock plan watches |
| `make checks-135`, `make early-135`, `make spares-135` | the project's own checks of the grade, its early sign-off on the placed layout, and the spare table of the specification written from its layout |
| `make eco-compare`, `make eco-layout`, `make eco-gds` | the release 1.1 ECO: register comparison of the two syntheses, the ECO stage, its GDS |
| `make checks-eco`, `make bench-eco` | the project's own checks of release 1.1, and its testbench with coverage and mutants |
| `make drc-extra` | the kit's extra DRC rules on the signed layout, once |
| `make eco` | the ECO stage, the last layout stage before the GDS |
| `make place`, `make route`, `make gds` | the layout flow up to a stage |
| `make checks` | scan shift, four-state, line latency, clock, utilization, register comparison, next-state proof and the sky130 bench |
| `make cell-classes`, `make macro-outputs` | cells of the signed layout by class, and the SRAM read paths |
| `make cases` | regenerates `tests/cases` from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, together with OpenROAD, KLayout, Verilator, Yosys and
Python 3. `build/` is a link to a scratch folder and is never committed.

## Documents

- `doc/specification.rst`: the transform, the synthesis order, the units, the
  memories, clocks, floorplan, power grid and budgets.
- `doc/interface.rst`: ports, registers, resets and the outcome wherever
  requests meet, for both releases.
- `doc/integration.rst`: what the chip must provide, and what changed for it
  in releases 1.1, 1.2 and 1.3.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/reference_build.rst`: the sky130 reference build and the register
  comparison.
- `runs/`: the run table and the records of the runs that decided something,
  `runs/eco_release_1_1.rst`, `runs/grade_1_2.rst` and
  `runs/eco_release_1_3.rst` and `runs/derivative_2_0.rst` among them.
- `grade/`: the grade's settings, kept outline and pins, and make rules.
- `eco/`: the release 1.1 patches and the make rules that apply them, and in
  `eco/release_1_3/` the release 1.3 patches, design file and make rules.
