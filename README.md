# NEENAH-IDWT

NEENAH-IDWT is the inverse wavelet transform and raster output reorderer of a
JPEG XS decoder. It takes dequantized coefficients of 4:2:2 video (10 or 8 bits,
up to 1920 wide, precincts of two lines, five horizontal levels and one
vertical) and returns 4:4:4 pixels on a 64-bit AXI4-Stream, two pixels a beat.
It is one flat block, `neenah_idwt`, on IHP SG13G2 at 115 MHz, with four
horizontal lifting lanes and nine 512x64 single-port SRAMs (four for the line
memory of the vertical step, five for the strip buffer).

![placed and routed layout](doc/layout.png)

The picture is generated from the signed DEF by `make picture`.

## Release 1.0

Release 1.0 (tag `v1.0`, commit 8477c8b) is the layout of commit 14c092c. The figures below
come from sign-off run 8 (`runs/signoff.rst`), `signoff run --record` and the
project's own checks in the working tree at that commit, unless the source
column says otherwise. Later commits change documents, tests and hand-off
scripts only, and leave the layout as it is.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.695 ns (115 MHz), slow corner with 5% OCV | +1.145 ns worst slack | sign-off run 8 |
| hold, slow and fast | 0 ns | +0.035 ns worst (func, fast) | sign-off run 8 |
| scan shift | 25 MHz, 8 chains | setup +1.833 ns, hold +0.085 ns; 8 chains of 1,170 flops shift cleanly | sign-off run 8, `make scan-shift` |
| clock insertion delay | 2.7 ns | 2.458 ns slow, 1.065 ns fast, on extracted wires | `make clock-check`, run 8 |
| core skew, SRAM clock pins included | 0.6 ns | 0.362 ns slow, 0.171 ns fast, on extracted wires | `make clock-check`, run 8 |
| port budgets | coef 3.5 ns, vid 4.4 ns, APB 9 ns | met at every corner | sign-off run 8 (sdc, slack) |
| static IR drop | 2.5% per rail, 1.0% of it the block's | 0.142% VDD, 0.094% VSS | sign-off run 8 |
| DRC, LVS, antennas | none | none; the kit's extra rules, run once, none | sign-off run 8, `make drc-extra` |
| sustained rate at 1920 wide | 961 cycles a line + 4% | 977 cycles a line (3,908 lane cycles, limit 4,000) | bench `test=workload` |
| 1080p60 line time | 1,703 cycles | 977 cycles | bench `test=workload` |
| raster line latency | 8 cycles | 7 cycles on every one of 24 lines | `make line-latency`; RTL assertion in every bench run |
| outline | 3:2, 52% starting utilization | 2,545.92 x 1,697.22 um die (4,320,986 um2), 52.06% after scan insertion | sign-off goals, `make utilization` |
| cells | first synthesis 26,633; ceiling 54,000 | 26,633 synthesized, 37,426 placed, 1,252 of them hold cells | sign-off run 8, `make cell-classes` |
| power | none stated | 47.1 mW on the workload, typical corner | sign-off run 8 |
| testbench | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | sign-off run 8 |

## Status

The release run (`signoff run --release`, commit 8477c8b) gave **SIGNOFF
PASS** with nothing pending, and `make signoff` and `make handoff` from a
clean checkout of that commit passed with the same figures
(`runs/signoff.rst`). Sign-off run 8 gave **SIGNOFF PASS** in the working
tree as well, where the locked limits are compared, and the project's own
checks (scan shift, four-state, line latency, clock on extracted wires,
utilization, register comparison, next-state proof of six registers, sky130
netlist under the testbench) passed in the same run. `signoff/pending` is
empty. The RTL is frozen with the outline above.

Closed since sign-off run 5: the SRAM views that every stage reads
(`runs/sram_views.rst`), clock figures from the signed layout with sign-off's
parasitics (`runs/clock_tree.rst`), the ECO stage on the path of the signed
layout (`doc/integration.rst`), the kit's extra DRC rules
(`runs/drc_extra.rst`), the scan stitch by clock gate (`runs/scan_hold.rst`),
wire capacitance by corner in the flow (`runs/rc_corners.rst`), the proof of
the six next states that the RTL check leaves to random cycles
(`runs/equivalence.rst`), the size table (`doc/specification.rst`) and the
hand-off views with their model check (`doc/integration.rst`).

Known weaknesses, none of which a limit measures:

- Six mutants survive the testbench (the sign-off notes list them); each
  changes only an idle SRAM read, an index that a full flag overrides, or a
  value that is reloaded before use, so no port shows it.
- The layout has 3,056 tie cells, 1,883 of them on fixed SRAM pins, where the
  plan estimated about 250, because the repair step gives each SRAM pin its
  own tie.
- Sign-off's RTL check still notes six compare points as resting on random
  cycles; the project's own proof (`make equiv-points`) closes them for next
  states on the synthesized netlist.
- Metal density is not checked, since the block draws no fill.
- The locked `cells = 54000` is the planned size to sign-off, whose size
  check allows 1.5 times that, so the ceiling it enforces is 81,000 rather
  than the 54,000 that the limits file describes; the design's 26,633 meets
  either.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI run: model self-test, bench with mutants, flow through placement with its checks, early sign-off, equivalence of the placed netlist |
| `make signoff` | rebuilds every result from a clean checkout to GDS and runs the sign-off and the project's own checks |
| `make handoff` | after `make signoff`, writes the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains, sky130 reference, register comparison) into `build/handoff`, checks them against the DEF and the models against flat timing |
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
  requests meet.
- `doc/integration.rst`: what the chip must provide.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/reference_build.rst`: the sky130 reference build and the register
  comparison.
- `runs/`: the run table and the records of the runs that decided something.
