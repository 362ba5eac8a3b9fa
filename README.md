# spindle-hdr

spindle-hdr is the exposure fusion engine of a 360-degree camera SoC on
ASAP7 at 1.06 GHz (943 ps). It takes four bracketed exposures of one
equirectangular frame from the warp engine, weights every pixel by contrast,
saturation and well-exposedness, builds a four-level Laplacian pyramid of
each exposure, blends the pyramids level by level and collapses them into
one 10-bit RGB stream for the encoder. Four identical exposure lanes
(`spindle_lane`, a hardened partition placed four times) feed the top
(`spindle_top`), which holds the blend, the band stores, the collapse, the
APB registers and the clock-domain crossings. A 1.2 GHz grade of the same
RTL in the same outlines (`spindle_lane_1200`, `spindle_top_1200`) carries
8K at 30 fps.

![spindle_top, routed](runs/spindle_top_routed.png)

The specification is `doc/plan.rst` (with its floorplan and clocking), the
ports and registers are in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Runs and their records are in `runs/`, with the table
in `runs/runs.rst`.

## Targets and results

Every figure below comes from one
`make signoff SIGNOFF_OPTIONS="-j 8 --record"` run in a fresh clone with an
empty build folder at commit 8a98fd7 (`runs/closure_signoff.rst`), followed
by `signoff run --release` on each configuration: stepping A is lane route
11 and top route 31, and stepping B is one ECO round on each. The bench
figures are from its workload run. Release 1.2's
`make signoff SIGNOFF_OPTIONS="-j 8 --release"` in a fresh clone at commit
6093784 rebuilt all four and gave the same figures, each within 2% of its
record (`runs/release_1_2.rst`).

| Target | Specification | Lane A | Top A | Lane B | Top B |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 943 ps met | +12.3 ps | 0 ps at the lockup latches | +12.3 ps | 0 ps at the lockup latches |
| Hold at SS and FF | A 5 ps, B 10 ps uncertainty | +14.2 ps | +14.6 ps | +10.8 ps | +10.2 ps |
| Maximum transition, every net | A 100 ps, B 75 ps | 73.2 ps | 77.0 ps | 66.3 ps | 67.8 ps |
| Port skew, func SS | 5% of the period (47.15 ps) | 12.2 ps | 22.0 ps | 12.2 ps | 22.0 ps |
| Lanes' flops from the top's, flat timing | within 10 ps at SS and FF | | -3.4 to +2.7 ps | | -3.4 to +2.7 ps |
| Hold buffers | under 10% of cell area | 2.8% | 0.8% | 2.8% | 0.8% |
| SLVT share | at most 32% of cells | 0% | 0% | 0% | 0% |
| Static IR drop | 0.5% lane, 2.5% top | 0.46% | 2.28% | 0.46% | 2.28% |
| Cells added or moved by the ECO | at most 3% | | | 6 of 35,211 (0.02%) | 25 of 60,106 (0.04%) |
| Clock cells changed by the ECO | none (tree frozen) | | | 0 | 0 |
| DRC, LVS | clean | clean | clean | clean | clean |
| Input throughput (accept_permille) | at least 835 | 994 | 994 | 994 | 994 |
| Latency (latency_rows) | at most 34 | 31 | 31 | 31 | 31 |
| Lane utilization | 54% of the outline less macros | 54.8% routed | | | |
| Outline | 2:1, lane at most 22,340 um2, top at most 186,600 um2 | 117.072 x 190.08 um | 609.12 x 304.56 um, nothing outside | same | same |
| Macros | 39 | 8 a lane | 7, 39 in all | same | same |
| Power, TT workload | (figure) | 56.9 mW | 306.5 mW | 56.9 mW | 306.5 mW |

Sign-off's setup figure at the top stops at the scan lockup latches, which
borrow time. By kind of endpoint, in mode func at SS, the lane's worst flop
path has +11.8 ps, macro input +245.4 ps and output port +42.2 ps, and the
top's +21.6 ps, +144.9 ps (lane and SRAM inputs) and +151.2 ps
(`make setup-classes-LEVEL`, `runs/closure_signoff.rst`). The clock reaches
the top's flops at a mean of 588.0 ps at SS and 318.9 ps at FF in flat
timing, of which the lane's own tree takes 290.3 and 162.4 ps.

Cell counts are reported as figures, not targets (the plan, section Sizes):
the lane synthesizes to 22,970 cells and routes at 35,203 (B 35,209), the
top synthesizes to 42,208 and routes at 60,095 (B 60,120), and the chip
with its four lanes at about 200,900 in A, where the statement of work
estimates 119,000. `runs/top_size.rst` says what layout adds.

## What is closed and what is open

**Release 1.2 candidate: commit a87f849.** It adds the 1.2 GHz grade
beside steppings A and B, and all six configurations pass sign-off with
the release bars (SIGNOFF PASS, nothing pending): A, B and the grade's lane
in the fresh clone's `make signoff` at 6093784, and the grade's lane and
top again, on attempt 7 of the grade's top, in the working build at
a87f849. Every own check passes at each level of each configuration, and
`signoff/pending` is empty. It is not yet release 1.2: one `make signoff`
of all six in a fresh clone at the candidate commit, about four hours, has
not been run. The grade is described below; what stays open is listed
there and under release 1.1.

**Release 1.1 is commit 8a98fd7.** The sign-off run at that commit gives
SIGNOFF PASS for all four configurations: the lane and the top of stepping
A (27 and 28 checks) and of stepping B (28 and 29), and every own
check passes on both steppings: scan shift through every chain, the
four-state reset, flat timing across both levels in both modes at SS and
FF, targets, setup by endpoint class, clock pins (with flat timing on
sign-off's parasitics), floorplan and, for B, the ECO budget.
`signoff run --release` then passes on all four (28, 29, 29 and 30
checks, each with its record compared and nothing pending), DRC passes on
two further draws of windows at each level, and `make handoff` writes the
whole package of both steppings. `signoff/pending`
was empty at that commit, as it is again. Commits after 8a98fd7 add the
grade in build folders and configurations of its own. Where they touch A's
and B's layout scripts, a setting that A and B leave unset selects the
grade's behaviour. A rebuild of stepping A from an empty build folder at
commit d185d32 gave the lane's and the top's routed DEF byte for byte as in
the release run at 8a98fd7. The release runs of A and B at 6093784 give
their recorded figures within 2%, and A's and B's routed DEFs rebuilt at
5244f27 are byte for byte those of that run. Release 1.0
(commit 27fe108) stays buildable from its commit.

Changed since 1.0:

- Nothing of the top lies outside its outline: its edge rows go before the
  taps and its M9 straps end at the die's edge; the floorplan check now
  holds the top too and fails on 1.0's layout (`runs/outline.rst`).
- The lane's clock pin drives a root buffer beside it, so the lane's views
  allow 99.5 ps (A) and 74.5 ps (B) at the pin, where 1.0's allowed 66.6 and
  41.6. B's ECO no longer changes any clock cell and the frozen check of B
  has no exception (`runs/lane_clock.rst`, `runs/stepping_b.rst`).
- The clock balance aims the lanes for sign-off's extraction, can change a
  lane driver's size or threshold voltage, and moves late port registers to
  earlier leaves or a shared feed (`runs/lane_clock.rst`,
  `runs/port_clocks.rst`). The lanes now sit within 3.4 ps of the top's
  flops in flat timing on sign-off's parasitics, where 1.0's sat 7.0 to
  14.5 ps early in A and up to 31.8 ps early in B.
- The top's insertion fell from about 690 to 588 ps at SS, and its hold
  buffers from 3,629 to 892. A trunk on M6 and M7 cut another 111 ps but
  could not keep the lanes balanced and was not kept (`runs/top_trunk.rst`).
- The hand-off adds each level's routed database, DEF and GDS, timing
  reports of both modes at SS and FF and IR reports at the workload's
  activity (`doc/integration.rst`).
- The surviving mutants are listed and answered: three new bench checks
  catch four, eqcheck proves three change no output, and the rest stay with
  their reasons (`runs/mutants.rst`). Sign-off's mutant figure at the top
  rose from 86.7% / 80% to 93.3% / 85%.

Open, none of them a failing check:


- Eighteen of the 25 survivors of two mutant draws stay: three proofs are
  undecided (`make mutant-proofs-open` fails on them), and fifteen change
  only what no port shows or need a scene not found (`runs/mutants.rst`).
- The lanes' aim of 4 ps is a measured gap between the flow's extraction
  and sign-off's, and a lane that is early at one corner and late at the
  other by much more than the driver move covers (top route 29's u_lane2,
  17 ps apart) would not be met (`runs/lane_clock.rst`).
- The top's insertion is still 62% of the period; the trunk that shortened
  it broke the lanes' balance between the corners (`runs/top_trunk.rst`).
- The hand-off's own IR report reads the lane at 0.50%, 0.03 mV over its
  share, on a different feed from sign-off's, which passes at 0.46%
  (`doc/integration.rst`).
- DRC is judged on sampled windows (three draws at each level, at most
  three fifths of the windows), and every figure on an SRAM path, and the
  SRAMs' share of power and IR drop, is an estimate, since the SRAM views
  are typical only.

## The 1.2 GHz grade (release 1.2 candidate)

The grade builds the released RTL into the released outlines, pins,
macros and layers at 833 ps (the plan, section The 1.2 GHz grade; the
record `runs/grade.rst`). Its figures below come from the release runs
(`signoff run --release`) of its two levels in the working build at
commit a87f849, on the lane of attempt 6 and the top of attempt 7
(`runs/release_1_2.rst`); the lane's figures are also those of its release
run in the fresh clone at 6093784.

| Target | Specification | Lane 1200 | Top 1200 |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 833 ps met | +7.2 ps | 0 ps at the lockup latches, flops +11.9 ps |
| Hold at SS and FF, 10 ps uncertainty | met | +12.0 ps | +11.6 ps |
| Maximum transition, every net | 75 ps | 68.0 ps | 67.9 ps |
| Port skew, func SS | 5% of the period (41.65 ps) | 9.8 ps | 9.2 ps |
| Lanes' flops from the top's, flat timing | within 10 ps at SS and FF | | +1.6 to +4.9 ps at SS, -6.7 to -1.5 ps at FF |
| SRAM clock pins ahead of the top's flops, SS | 60 +/- 20 ps | | 51.0 to 54.2 ps |
| Hold buffers | under 10% of cell area | 3.9% | 1.7% |
| SLVT share | at most 32% of cells | 10.3% | 13.5% |
| Static IR drop | 0.5% lane, 2.5% top | 0.36% | 1.80% |
| DRC, LVS | clean | clean | clean |
| Input throughput (accept_permille) | at least 922 | 994 | 994 |
| Latency (latency_rows) | at most 34 | 31 | 31 |
| Outline, pins | release 1.1's | the same (`make pins-match-spindle_lane_1200`) | the same (`make pins-match-spindle_top_1200`) |
| Cells (synthesis / routed) | figures | 23,055 / 46,303 | 43,131 / 66,582 |
| Power, TT workload | (figure) | 64.8 mW | 349.4 mW |

Both levels of the grade sign off with the release bars (SIGNOFF PASS,
29 checks at the lane and 30 at the top, the record compared), DRC passes
on two further draws of windows at each level, and every own check of the
grade passes: scan shift,
four-state reset, targets, flat timing across both levels in both modes at
SS and FF, setup by endpoint class, clock pins, floorplan and the pins
against release 1.1's abstracts. `signoff/pending` is empty. What it took
is in `runs/grade.rst`: budgets of the lane's crossings from measured
parts, no RVT buffers or delay cells at either level so that hold padding
does not cost 2.2 times its FF delay at SS, LVT clock trees that scale
alike at both levels, clock pads of all three flavours for the lanes,
stronger grids (`runs/grade_grid.rst`), and feeds of SLVT buffers from an
earlier tap for the SRAM clock pins and the reset synchronizer that the
tree had left late (attempt 7).

Open for the grade:

- The top's sign-off and release runs ran in the working build, not in the
  fresh clone, whose run started at 6093784, before attempt 7; the clone's
  top of the grade was attempt 6 and its sign-off was stopped. Commit
  5244f27 changes a script of every level's route stage, and each of the
  other five routed DEFs rebuilt at it is byte for byte the clone's
  (`runs/release_1_2.rst`). No `make signoff` has run at a87f849 or later,
  so the candidate is not yet release 1.2.
- The GDS files differ from build to build in their time stamps, so a
  top's sign-off needs its lane signed off again after any rebuild of the
  lane, even one that gives the same DEF.
- The top's SRAM clock pins sit 51 to 54 ps ahead of the flops at SS, at
  the low side of their 60 +/- 20 ps aim, and the lanes up to 6.7 ps before
  the top's flops at FF in flat timing, 3.3 ps inside the window.
- The grade's mutant and coverage figures are those of its sign-off runs
  (90% / 95% in the lane and 93.3% / 85% at the top), the same as 1.1's,
  since the RTL and bench are unchanged.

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
`make final-spindle_lane_1200`, `make views-spindle_lane_1200` and
`make final-spindle_top_1200` build the 1.2 GHz grade, `make checks-grade`
runs our checks on it (with `make pins-match-LEVEL_1200` against the
released abstracts) and `make handoff-1200` writes its package alone,
`make bench` runs the testbench, `make bench-faults` runs it on copies of
the RTL with one fault each, which must each trip their design assertion,
`make checks` and `make checks-b` run our own checks (scan shift, four-state
reset, targets, flat timing, setup by endpoint class, clock pins, floorplan,
and for B the ECO budget) and `make signoff` rebuilds everything, A, B and
the grade, and runs the whole sign-off of all six configurations and those
checks.
Each sign-off run takes `SIGNOFF_OPTIONS` (default `-j 8`). `make signoff`
runs its steps as a graph, the lanes' sign-offs beside the top's build; in
the run at 8a98fd7 the builds took 17 minutes, the lanes' sign-offs 13
and 24 minutes and the tops' 58 and 60, most of it in DRC. In the run at
6093784 the six builds took 48 minutes, the lanes' sign-offs 16 to 19
minutes and the tops' 55 and 59; the three tops' sign-offs run one after
another, about four hours in all. Two top sign-offs side by side with a
DRC draw ran out of the machine's 48 GB. `make excerpts` writes
`runs/signoff_excerpts.rst` from the six sign-off reports of the working
build.

The project needs the installed `signoff` command, which is the project's
sign-off and is not part of this repository, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD,
OpenROAD-flow-scripts with its asap7 platform, Verilator and Yosys come with
the machine.
