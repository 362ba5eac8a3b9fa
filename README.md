# spindle-hdr

spindle-hdr is the exposure fusion engine of a 360-degree camera SoC on
ASAP7 at 1.06 GHz (943 ps). It takes four bracketed exposures of one
equirectangular frame from the warp engine, weights every pixel by contrast,
saturation and well-exposedness, builds a four-level Laplacian pyramid of
each exposure, blends the pyramids level by level and collapses them into
one 10-bit RGB stream for the encoder. Four identical exposure lanes
(`spindle_lane`, a hardened partition placed four times) feed the top
(`spindle_top`), which holds the blend, the band stores, the collapse, the
APB registers and the clock-domain crossings.

![spindle_top, routed](runs/spindle_top_routed.png)

The specification is `doc/plan.rst` (with its floorplan and clocking), the
ports and registers are in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Runs and their records are in `runs/`, with the table
in `runs/runs.rst`.

## Targets and results

Every figure below comes from one
`make signoff SIGNOFF_OPTIONS="-j 8 --record"` run in a fresh clone with an
empty build folder at commit 27fe108 (`runs/closure_signoff.rst`), followed
by `signoff run --release` on each configuration: stepping A is lane route
10 and top route 28, and stepping B is one ECO round on each. The bench
figures are from its workload run.

| Target | Specification | Lane A | Top A | Lane B | Top B |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 943 ps met | +5.5 ps | 0 ps at the lockup latches | +3.1 ps | 0 ps at the lockup latches |
| Hold at SS and FF | A 5 ps, B 10 ps uncertainty | +14.1 ps | +12.9 ps | +10.7 ps | +10.6 ps |
| Maximum transition, every net | A 100 ps, B 75 ps | 75.9 ps | 60.8 ps | 73.5 ps | 74.2 ps |
| Port skew, func SS | 5% of the period (47.15 ps) | | 31.4 ps | | 31.6 ps |
| Hold buffers | under 10% of cell area | 2.8% | 3.3% | 2.8% | 3.3% |
| SLVT share | at most 32% of cells | 0% | 0% | 0% | 0% |
| Static IR drop | 0.5% lane, 2.5% top | 0.46% | 2.28% | 0.46% | 2.28% |
| Cells added or moved by the ECO | at most 3% | | | 9 of 35,215 (0.03%) | 201 of 63,734 (0.32%) |
| DRC, LVS | clean | clean | clean | clean | clean |
| Input throughput (accept_permille) | at least 835 | 994 | 994 | 994 | 994 |
| Latency (latency_rows) | at most 34 | 31 | 31 | 31 | 31 |
| Lane utilization | 54% of the outline less macros | 54.8% routed | | | |
| Outline | 2:1, lane at most 22,340 um2, top at most 186,600 um2 | 117.072 x 190.08 um | 609.12 x 304.56 um | same | same |
| Macros | 39 | 8 a lane | 7, 39 in all | same | same |
| Power, TT workload | (figure) | 56.9 mW | 306.5 mW | 56.9 mW | 306.6 mW |

Sign-off's setup figure at the top stops at the scan lockup latches, which
borrow time. By kind of endpoint, in mode func at SS, the lane's worst flop
path has +3.4 ps, macro input +255.0 ps and output port +30.8 ps, and the
top's +34.9 ps, +9.7 ps and +80.5 ps (`make setup-classes-LEVEL`,
`runs/closure_signoff.rst`).

Cell counts are reported as figures, not targets (the plan, section Sizes):
the lane synthesizes to 22,970 cells and routes at 35,207 (B 35,216), the
top synthesizes to 42,208 and routes at 63,723 (B 63,918), and the chip
with its four lanes at about 204,600 in A, where the statement of work
estimates 119,000. `runs/top_size.rst` says what layout adds.

## What is closed and what is open

**Release 1.0 is commit 27fe108.** The sign-off run at that commit gives
SIGNOFF PASS for all four configurations: the lane and the top of stepping
A (27 and 28 checks) and of stepping B (28 and 29), and every own check
passes on both steppings: scan shift through every chain, the four-state
reset, flat timing across both levels in both modes at SS and FF, targets,
setup by endpoint class, clock pins, floorplan and the ECO budget.
`signoff run --release` then passes on all four (28, 29, 29 and 30
checks, each with its record compared and nothing pending), and
`make handoff` writes the views of both steppings. `signoff/pending` is
empty. Later commits add records and documents only.

Closed in the last runs (`runs/closure_signoff.rst`): the top's port
skew (31.4 ps against 47.15, with the port registers held to the flops'
mean, `runs/top_clock.rst`); the top's IR drop (2.28% against 2.5, with
the bump columns inside the east edge); flat timing of A (boundary setup
+59.3 ps at SS); DRC on two further draws of windows at each level on the
final layouts; the lane at 54% utilization inside a 22,253 um2 outline
with its grid and abstract inside it (`runs/outline.rst`); the design
assertions behind a reset guard (`runs/assertions.rst`); stand-alone
hand-off constraints; stepping B by ECO at both levels
(`runs/stepping_b.rst`).

Open, none of them a failing check:

- The top's supply rails and straps reach 9 to 23 nm past its outline
  (468 shapes), so its GDS is larger than its abstract by that much. A
  layout without them (top route 29, `runs/outline.rst`) lost the lane
  clock balance and was not kept.
- In flat timing the lanes' flops arrive 8.5 to 14.5 ps before the top's
  at SS in A, where our clock-pin check, which reads the lane's insertion
  from its timing view, puts them within 5 ps. In B they arrive 26.9 to
  31.8 ps early at SS, since B's ECO gives the lane clock pads a BUFx8 for
  the B view's 41.6 ps limit on the lane's clock pin. Flat timing passes at
  both steppings (B: boundary setup +64.5 ps, hold +10.6 ps;
  `runs/stepping_b.rst`).
- DRC is judged on sampled windows (three draws at each level, at most
  three fifths of the windows), and every figure on an SRAM path, and the
  SRAMs' share of power and IR drop, is an estimate, since the SRAM views
  are typical only.
- The top's insertion delay is about 690 ps at SS; a trunk on the upper
  layers was not tried.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks at both
levels, the lane's flow through global placement with our own placement and
floorplan checks, equivalence of the lane's netlists with the RTL, and
sign-off's early run at both levels. `make final-spindle_lane`,
`make views-spindle_lane` and `make final-spindle_top` build the routed
levels, `make handoff` writes the views for chip integration
(`doc/integration.rst`) for both steppings, with each level's routed
database, GDS, timing and IR reports (`make handoff-reports` alone, on a
finished build, and `make handoff-faults` for their checks on bad
inputs), `make eco-spindle_lane`,
`make views-spindle_lane_b` and `make eco-spindle_top` build stepping B,
`make bench` runs the testbench, `make bench-faults` runs it on copies of
the RTL with one fault each, which must each trip their design assertion,
`make checks` and `make checks-b` run our own checks (scan shift, four-state
reset, targets, flat timing, setup by endpoint class, clock pins, floorplan,
and for B the ECO budget) and `make signoff` rebuilds everything, A and B,
and runs the whole sign-off of all four configurations and those checks.
Each sign-off run takes `SIGNOFF_OPTIONS` (default `-j 8`). `make signoff`
runs its steps as a graph, the lanes' sign-offs beside the top's build; in
the run at 27fe108 the builds took 16 minutes, the lanes' sign-offs 13
each and the tops' 44 and 47, most of it in DRC. `make excerpts` writes
`runs/signoff_excerpts.rst` from the four sign-off reports.

The project needs the installed `signoff` command, which is the project's
sign-off and is not part of this repository, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD,
OpenROAD-flow-scripts with its asap7 platform, Verilator and Yosys come with
the machine.
