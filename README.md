# NEENAH-IDWT

NEENAH-IDWT is the inverse wavelet transform and raster output reorderer of a
JPEG XS decoder. It takes dequantized coefficients of 4:2:2 video (10 or 8 bits,
up to 1920 wide, precincts of two lines, five horizontal levels and one
vertical) and returns 4:4:4 pixels on a 64-bit AXI4-Stream, two pixels a beat.
It is one flat block, `neenah_idwt`, on IHP SG13G2 at 115 MHz, with four
horizontal lifting lanes and nine 512x64 single-port SRAMs (four for the line
memory of the vertical step, five for the strip buffer).

![placed and routed layout](doc/layout.png)

The picture is generated from the final DEF by `make picture`.

## Targets and results

Figures are from sign-off run 5 (`runs/signoff.rst`), a `make signoff` from a
clean checkout of commit 1f54884, unless the source column says otherwise.
The layout has not changed since; later commits touch documents, tests and
hand-off scripts only.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.695 ns (115 MHz), slow corner with 5% OCV | +0.583 ns worst slack | sign-off run 5 |
| hold, slow and fast | 0 ns | +0.034 ns worst (func, fast) | sign-off run 5 |
| scan shift | 25 MHz, 8 chains | setup +2.724 ns, hold +0.083 ns; 8 chains of 1,170 flops shift cleanly | sign-off run 5, `make scan-shift` |
| clock insertion delay | 2.7 ns | 2.248 ns slow, 1.132 ns fast | `make clock-check`, run 5 |
| core skew, SRAM clock pins included | 0.6 ns | 0.312 ns slow, 0.215 ns fast | `make clock-check`, run 5 |
| port budgets | coef 3.5 ns, vid 4.4 ns, APB 9 ns | met at every corner | sign-off run 5 (sdc, slack) |
| static IR drop | 2.5% per rail | 0.091% (1.09 mV) | sign-off run 5 |
| DRC, LVS, antennas | none | none | sign-off run 5 |
| sustained rate at 1920 wide | 961 cycles a line + 4% | 977 cycles a line (3,908 lane cycles, limit 4,000) | bench `test=workload` |
| 1080p60 line time | 1,703 cycles | 977 cycles | bench `test=workload` |
| raster line latency | 8 cycles | 7 cycles on every one of 24 lines | `make line-latency`; RTL assertion in every bench run |
| outline | 3:2, 52% starting utilization | 2,545.92 x 1,697.22 um die, 52.06% after scan insertion | `make utilization`, run 5 |
| cells | about 31,000 | 26,633 synthesized, 38,020 placed | sign-off run 5 |
| power | none stated | 46.5 mW on the workload, typical corner | sign-off run 5 |
| testbench | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.6% and 99.7%; 26 of 30 and 18 of 20 | sign-off run 5 |

## Status

`signoff run signoff/neenah_idwt.toml` gave **SIGNOFF PASS** on the one level
of the design, and the project's own checks (scan shift, four-state, clock,
utilization, register comparison, sky130 netlist under the testbench) passed
in the same `make signoff`; the line latency check was added after that run
and passes on the same RTL. `signoff/pending` is empty. The RTL is frozen with
the outline above; an RTL change now needs a reason from a report, a review or
a failing test.

Known weaknesses, none of which a limit measures:

- Six mutants survive the testbench (the sign-off notes list them); each
  changes only an idle SRAM read, an index that a full flag overrides, or a
  value that is reloaded before use, so no port shows it.
- The layout has 1,883 tie cells on fixed SRAM pins, where the plan budgeted
  about 235, because the repair step gives each SRAM pin its own tie. It has
  1,692 hold cells against a budget of 1,350, 411 of them for scan shift.
- The flow's repair steps read the kit's SRAM Liberty, whose A_DOUT
  capacitance limit the timer reads as zero; the ECO and hand-off steps use
  corrected copies. Sign-off's electrical check passes.
- The kit's extra DRC rules and metal density were not run
  (`extra_rules = false`, allowed above 10,000 cells; no fill is drawn).
- Three lanes would also meet the rate limits but synthesize larger than four
  (`runs/synthesis.rst`), so LANES is 4.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI run: model self-test, bench with mutants, flow through placement with its checks, early sign-off, equivalence of the placed netlist |
| `make signoff` | rebuilds every result from a clean checkout to GDS and runs the sign-off and the project's own checks |
| `make handoff` | after `make signoff`, writes the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, sky130 reference) into `build/handoff`, checks them against the DEF and the models against flat timing |
| `make eco` | the scripted ECO stage on the routed database |
| `make place`, `make route`, `make gds` | the layout flow up to a stage |
| `make checks` | scan shift, four-state, clock, utilization, register comparison, next-state proof and the sky130 bench |
| `make equiv-points` | proves the next states of the six registers that sign-off run 4 left to random cycles |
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
