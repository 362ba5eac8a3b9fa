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

Stepping A. The lane's figures are from its whole sign-off (lane route 8,
commit e261fec); the top's from top route 5 (commit 375b13e), whose whole
sign-off was stopped in DRC; the bench figures from its workload run.

| Target | Specification | Lane | Top |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 943 ps met | +18.2 ps | met in sign-off (42 items); flat across both levels -39.9 ps |
| Hold at SS and FF, 5 ps uncertainty | met | +12.2 ps | +11.7 ps; flat +9.9 ps |
| Maximum transition, every net | 100 ps | no violation | no violation (worst 85 ps) |
| Hold buffers | under 10% of cell area | 2.4% | 1.0% |
| SLVT share | at most 32% of cells | 0% | 0% |
| Static IR drop | 0.5% lane, 2.5% top | 0.42% | 2.09% VDD, 2.30% VSS (estimate) |
| Routing layers | lane M1-M6, top to M7 | M1-M6 | M1-M7, M8 and M9 power |
| DRC, LVS | clean | clean | LVS clean, DRC not finished |
| Input throughput (accept_permille) | at least 835 | 994 | |
| Latency (latency_rows) | at most 34 | 31 | |
| Cells | about 26,000 a lane, 15,000 top | 22,970 synthesized, 34,620 routed | 42,309 synthesized (plan corrected to about 42,000), 60,603 routed |
| Lane utilization | 54% of core less macros | 51.8% routed | |
| Outline | 2:1 | 119.232 x 190.08 um | 617.76 x 308.88 um |
| Macros | 39 | 8 a lane | 7, 39 in all |

## What is closed and what is open

RTL freeze: commit e1eb8c8. Later RTL changes need a reason from a report,
a review or a failing test.

Closed: `spindle_lane` stepping A is signed off (SIGNOFF PASS, 27 checks,
`runs/lane_signoff.rst`). The specification, reference model, RTL of both
levels and the self-checking testbench are in place; the bench's twelve
runs pass in both simulators and in sign-off's bench, gatesim, mutants
(top 26 of 30 and 16 of 20 in control logic, lane 27 and 19) and coverage
(top 99.9% of lines, lane 100%) checks. Both levels are routed to GDS by
`make`.

Open, each with its row in `signoff/pending`:

- `spindle_top` is not signed off. Its whole run was stopped in DRC, where
  4,305 markers lie on the power grid's M7 to M8 via arrays; gatesim, goals
  and record have not reported on the routed top; two reset crossings of the
  APB handshake are unlisted.
- Flat timing across both levels misses setup by 39.9 ps at SS on
  `u_lane1`'s `in_tready` path to `exp1_tready`, whose lane is clocked about
  70 ps early.
- The top is about 2.8 times its planned size (`runs/trial_synthesis.rst`),
  and the whole chip routes at about 199,000 cells against the 119,000 of
  the statement of work.
- Stepping B (75 ps transition, 10 ps hold uncertainty, by ECO) is not
  started.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks at both
levels, the lane's flow through global placement with our own placement and
floorplan checks, equivalence of the lane's netlists with the RTL, and
sign-off's early run at both levels. `make final-spindle_lane`,
`make views-spindle_lane` and `make final-spindle_top` build the routed
levels, `make bench` runs the testbench, `make checks` runs our own checks
(scan shift, four-state reset, targets, flat timing) and `make signoff`
rebuilds everything and runs the whole sign-off of both levels and those
checks.

The project needs the installed `signoff` command, which is the project's
sign-off and is not part of this repository, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD,
OpenROAD-flow-scripts with its asap7 platform, Verilator and Yosys come with
the machine.
