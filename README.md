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

![spindle_top after global placement](runs/spindle_top_placed.png)

The specification is `doc/plan.rst` (with its floorplan and clocking), the
ports and registers are in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures are from the commit named in each row's source. Nothing is routed
yet, so no figure below is signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 943 ps | lane -40.5 ps, top -190.8 ps WNS at global placement | runs/first_placement.rst (f7d7d78) |
| Input throughput (accept_permille) | at least 835 | 994 | bench run workload (3bd6cc0) |
| Latency (latency_rows) | at most 34 | 31 | bench run workload (3bd6cc0) |
| Lane cells | about 26,000 | 22,751 | runs/trial_synthesis.rst |
| Top's own cells | about 15,000 | 42,298 (corrected plan: about 42,000) | runs/trial_synthesis.rst |
| Macros | 39 | 39 (8 a lane, 7 top) | RTL |
| Lane utilization | 54% of core less macros, routed | 49.2% at placement | runs/first_placement.rst |
| SLVT share | at most 32% | 0% | placement summaries |
| Outline | 2:1 | 617.76 x 308.88 um | runs/first_placement.rst |
| Maximum transition | 100 ps | not measured on a routed layout | |
| Hold, hold buffers, IR drop, DRC, LVS | see the statement of work | not run | |

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL of
both levels, and the self-checking testbench, whose twelve runs pass on the
RTL in both simulators and in sign-off's `design` and `bench` checks; the
constraints by mode; synthesis, floorplan, scan swap and stitching, and
placement of both levels; equivalence of the synthesized and placed lane
netlists with the RTL.

Open: timing at placement misses at both levels (see runs/); clock trees,
routing, GDS and every check that needs a routed layout (listed in
`signoff/pending`); sign-off's mutant check, which fails because the RTL as
Yosys reads it differs from the RTL in one construct; coverage; stepping B.
The design is not signed off.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design and bench checks at both levels, the lane's
flow through global placement with our own placement and floorplan checks,
equivalence of the lane's netlists with the RTL, and sign-off's early run at
both levels. `make place-spindle_lane`, `make place-spindle_top` and
`make bench` run the stages alone.

The project needs the installed `signoff` command, which is the project's
sign-off and is not part of this repository, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD,
OpenROAD-flow-scripts with its asap7 platform, Verilator and Yosys come with
the machine.
