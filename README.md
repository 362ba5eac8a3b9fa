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

Stepping A. The lane's figures are from its whole sign-off on lane route 8,
the top's from the whole sign-off of top route 7, both within one
`make signoff` run at commit 987376c (`runs/top_signoff.rst`), and the
bench figures from its workload run there.

| Target | Specification | Lane | Top |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 943 ps met | +18.2 ps | met (0 ps at the lockup latches); flat across both levels met, +108.1 ps into and out of the lanes |
| Hold at SS and FF, 5 ps uncertainty | met | +12.2 ps | +11.6 ps; flat +9.0 ps |
| Maximum transition, every net | 100 ps | no violation | no violation (worst 83 ps) |
| Hold buffers | under 10% of cell area | 2.4% | 0.8% |
| SLVT share | at most 32% of cells | 0% | 0% |
| Static IR drop | 0.5% lane, 2.5% top | 0.42% | 2.09% VDD, 2.30% VSS (estimate) |
| Routing layers | lane M1-M6, top to M7 | M1-M6 | M1-M7, M8 and M9 power |
| DRC, LVS | clean | clean | clean |
| Input throughput (accept_permille) | at least 835 | 994 | 994 |
| Latency (latency_rows) | at most 34 | 31 | 31 |
| Cells | about 26,000 a lane, 15,000 top | 22,970 synthesized, 34,620 routed | 42,208 synthesized (plan corrected to about 42,000), 60,551 routed |
| Lane utilization | 54% of core less macros | 51.8% routed | |
| Outline | 2:1 | 119.232 x 190.08 um | 617.76 x 308.88 um |
| Macros | 39 | 8 a lane | 7, 39 in all |

## What is closed and what is open

RTL freeze: commit e1eb8c8. Later RTL changes need a reason from a report,
a review or a failing test.

Closed: stepping A of both levels is signed off. `spindle_lane` gives
SIGNOFF PASS with 27 checks and `spindle_top` with 29 (`runs/lane_signoff.rst`,
`runs/top_signoff.rst`). The specification, reference model, RTL of both
levels and the self-checking testbench are in place. The bench's twelve
runs pass in both simulators and in sign-off's bench, gatesim, mutants (top
26 of 30 and 16 of 20 in control logic, lane 27 and 19) and coverage (top
99.9% of lines, lane 100%) checks. Both levels are routed to GDS by `make`,
and a fresh clone rebuilt both to the same layouts in five minutes. Of our
own checks, scan shift through every chain, the four-state reset runs and
flat timing across both levels pass on the signed-off layouts.

Open, with its row in `signoff/pending`:

- The top misses its own cell target. It routes at 60,551 cells, 2.02 times
  the planned 30,000 where 1.5 is allowed, because layout adds 18,122
  buffers to the 42,208 synthesized cells, most of them on the long wires
  between the lanes, the blend and the east column. Neither placement
  without timing drive nor repair without the slew margin lowered the count
  by more than 1% (`runs/top_size.rst`). The whole chip routes at about
  199,000 cells, where the statement of work estimates about 119,000.

Also open: stepping B (75 ps transition, 10 ps hold uncertainty, by ECO) is
not started. DRC runs on the fifth of the top's windows that sign-off
samples, and every figure on an SRAM path is an estimate, since the SRAM
views are typical only.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks at both
levels, the lane's flow through global placement with our own placement and
floorplan checks, equivalence of the lane's netlists with the RTL, and
sign-off's early run at both levels. `make final-spindle_lane`,
`make views-spindle_lane` and `make final-spindle_top` build the routed
levels, `make handoff` writes the views for chip integration
(`doc/integration.rst`), `make bench` runs the testbench, `make bench-faults`
runs it on copies of the RTL with one fault each, which must each trip their
design assertion, `make checks` runs our own checks
(scan shift, four-state reset, targets, flat timing) and `make signoff`
rebuilds everything and runs the whole sign-off of both levels and those
checks. Each sign-off run takes `SIGNOFF_OPTIONS` (default `-j 8`); on eight
cores the lane's takes about 18 minutes and the top's about 48, most of it
in DRC.

The project needs the installed `signoff` command, which is the project's
sign-off and is not part of this repository, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD,
OpenROAD-flow-scripts with its asap7 platform, Verilator and Yosys come with
the machine.
