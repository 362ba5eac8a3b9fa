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
empty build folder, started at commit 7c2cc86 (`runs/closure_signoff.rst`):
stepping A is lane route 10 and top route 27, and stepping B is one ECO
round on each. The bench figures are from its workload run.

| Target | Specification | Lane A | Top A | Lane B | Top B |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 943 ps met | +5.5 ps | 0 ps at the lockup latches | +3.1 ps | 0 ps at the lockup latches |
| Hold at SS and FF | A 5 ps, B 10 ps uncertainty | +14.1 ps | +12.9 ps | +10.7 ps | +10.6 ps |
| Maximum transition, every net | A 100 ps, B 75 ps | 75.9 ps | 60.8 ps | 73.5 ps | 74.2 ps |
| Hold buffers | under 10% of cell area | 2.8% | 3.3% | 2.8% | 3.3% |
| SLVT share | at most 32% of cells | 0% | 0% | 0% | 0% |
| Static IR drop | 0.5% lane, 2.5% top | 0.46% | 3.17% VDD, fails (1.55% with the bumps of 97ffc75) | 0.46% | 3.17% VDD, fails (bumps as for A) |
| Cells added or moved by the ECO | at most 3% | | | 9 of 35,215 (0.03%) | 203 of 63,738 (0.32%) |
| DRC, LVS | clean | clean | clean | clean | clean |
| Input throughput (accept_permille) | at least 835 | 994 | 994 | 994 | 994 |
| Latency (latency_rows) | at most 34 | 31 | 31 | 31 | 31 |
| Lane utilization | 54% of the outline less macros | 54.8% routed | | | |
| Outline | 2:1, lane at most 22,340 um2, top at most 186,600 um2 | 117.072 x 190.08 um | 609.12 x 304.56 um | same | same |
| Macros | 39 | 8 a lane | 7, 39 in all | same | same |

Sign-off's setup figure at the top stops at the scan lockup latches, which
borrow time. By kind of endpoint, in mode func at SS, the lane's worst flop
path has +3.4 ps, macro input +255.0 ps and output port +30.8 ps, and the
top's +34.9 ps, +8.8 ps and +59.3 ps (`make setup-classes-LEVEL`,
`runs/closure_signoff.rst`).

Cell counts are reported as figures, not targets (the plan, section Sizes):
the lane synthesizes to 22,970 cells and routes at 35,207 (B 35,216), the
top synthesizes to 42,208 and routes at 63,727 (B 63,921), and the chip
with its four lanes at about 204,600 in A, where the statement of work
estimates 119,000. `runs/top_size.rst` says what layout adds.

## What is closed and what is open

The sign-off run at 7c2cc86 gives SIGNOFF PASS for the lane of stepping A
(27 checks) and the lane of stepping B (28), and SIGNOFF FAIL for the top
of both steppings, each on the same two checks, ir and clocks (A 26 and B
27 passed). The design is therefore not signed off, and release 1.0 is not
made.

Closed in this run: the lane at 54% utilization inside a 22,253 um2
outline, with its grid and abstract inside it (`runs/outline.rst`); the
top at 609.12 x 304.56 um on the lane's own abstract; the clock balance
after routing, which brings every SRAM and lane clock pin to its aim at SS
and FF on both levels as our clock-pin check reads them, though flat timing
shows the lanes' flops 8.5 to 14.5 ps early at SS (`runs/top_clock.rst`); the design assertions back
behind a reset guard (`runs/assertions.rst`); stand-alone hand-off
constraints for SS and FF; stepping B by ECO at both levels
(`runs/stepping_b.rst`); and DRC on two further draws of windows at both
levels, all clean (`runs/closure_signoff.rst`). Of our own checks in that
run, all pass but flat timing of stepping A: scan shift and four-state reset
on both steppings, targets, setup by endpoint class, clock pins, floorplan,
the ECO budget (0.03% and 0.32%) and flat timing of stepping B.

Open:

- The top's clock reaches one port register 0.26 ps beyond the 5% of the
  period that the port budgets allow (47.4 ps after the mean at SS), which
  fails sign-off's clocks check at both steppings; it is listed in
  `signoff/pending`.
- The top's IR drop failed in that run (3.17% of VDD at both steppings)
  because of the bump grid's alignment on the narrower die. The grid was
  moved in 97ffc75 and sign-off's ir check alone then passes on top A
  (1.55% VDD, 1.58% VSS), but no whole run has been made since.
- Flat timing of stepping A misses by 2.2 ps at SS, from `u_lane3`'s
  `in_tready` register to `exp3_tready`: in flat timing the lanes' flops
  arrive 8.5 to 14.5 ps before the top's, where the clock balance and our
  clock-pin check, which read the lane's insertion from its timing view, put
  them within 3 ps. Stepping B passes flat timing. Listed in
  `signoff/pending`.
- `signoff run --release` was not run on any configuration.
- DRC is judged on sampled windows (three draws, at most three fifths of
  each level), every figure on an SRAM path is an estimate, since the SRAM
  views are typical only, and the top's supply straps reach up to 23 nm
  past its outline (the lane's no longer do).

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks at both
levels, the lane's flow through global placement with our own placement and
floorplan checks, equivalence of the lane's netlists with the RTL, and
sign-off's early run at both levels. `make final-spindle_lane`,
`make views-spindle_lane` and `make final-spindle_top` build the routed
levels, `make handoff` writes the views for chip integration
(`doc/integration.rst`) for both steppings, `make eco-spindle_lane`,
`make views-spindle_lane_b` and `make eco-spindle_top` build stepping B,
`make bench` runs the testbench, `make bench-faults` runs it on copies of
the RTL with one fault each, which must each trip their design assertion,
`make checks` and `make checks-b` run our own checks (scan shift, four-state
reset, targets, flat timing, setup by endpoint class, clock pins, floorplan,
and for B the ECO budget) and `make signoff` rebuilds everything, A and B,
and runs the whole sign-off of all four configurations and those checks.
Each sign-off run takes `SIGNOFF_OPTIONS` (default `-j 8`); in the run at
7c2cc86, with two further DRC draws beside it, the lanes took about 15
minutes each and the top about 55, most of it in DRC.

The project needs the installed `signoff` command, which is the project's
sign-off and is not part of this repository, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD,
OpenROAD-flow-scripts with its asap7 platform, Verilator and Yosys come with
the machine.
