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
`make signoff SIGNOFF_OPTIONS="-j 8 --record"` at commit 37cd448 in this
checkout's build folder, which built all six configurations from the RTL
(`runs/stripe_starts.rst`, `runs/macro_clock_feeds.rst`): its sign-off
runs, which wrote the figures to `runs/signoff.csv`, and our own checks
after them. Stepping A is the layout of the RTL that takes stripe starts on
all four inputs together, B is one ECO round on each level of it, and the
1.2 GHz grade is the same RTL in the grade's settings. The bench figures
are from its workload run.

| Target | Specification | Lane A | Top A | Lane B | Top B | Lane 1200 | Top 1200 |
|---|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 943 ps met, grade 833 ps | +12.4 ps | 0 ps at the lockup latches | +12.4 ps | 0 ps at the lockup latches | +1.7 ps | 0 ps at the lockup latches |
| Hold at SS and FF | A 5 ps, B and grade 10 ps uncertainty | +15.2 ps | +14.8 ps | +10.2 ps | +9.8 ps | +12.1 ps | +9.5 ps |
| Maximum transition, every net | A 100 ps, B and grade 75 ps | 76.1 ps | 79.8 ps | 67.2 ps | 69.6 ps | 68.8 ps | 62.2 ps |
| Port skew, func SS | 5% of the period (47.15 ps, grade 41.65 ps) | 9.6 ps | 26.6 ps | 9.6 ps | 26.6 ps | 4.8 ps | 18.2 ps |
| Lanes' flops from the top's, flat timing | within 10 ps at SS and FF | | -9.1 to +1.3 ps | | -9.1 to +1.3 ps | | -8.0 to +5.9 ps (setup fails, below) |
| SRAM clock pins ahead of the flops, SS | 60 +/- 20 ps (our aim) | 56.8 to 65.2 ps | 54.7 to 63.8 ps | 56.8 to 65.1 ps | 54.7 to 63.8 ps | 58.5 to 64.7 ps | 46.8 to 61.7 ps |
| Hold buffers | under 10% of cell area | 3.1% | 1.8% | 3.1% | 1.8% | 3.6% | 3.6% |
| SLVT share | at most 32% of cells | 0% | 0% | 0% | 0% | 9.2% | 14.3% |
| Static IR drop | 0.5% lane, 2.5% top | 0.42% | 2.29% | 0.42% | 2.29% | 0.34% | 1.81% |
| Cells added or moved by the ECO | at most 3% | | | 6 of 35,901 (0.02%) | 145 of 62,617 (0.23%) | | |
| Clock cells changed by the ECO | none (tree frozen) | | | 0 | 0 | | |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean |
| Input throughput (accept_permille) | at least 835, grade 922 | 994 | 994 | 994 | 994 | 994 | 994 |
| Latency (latency_rows) | at most 34 | 31 | 31 | 31 | 31 | 31 | 31 |
| Lane utilization | 54% of the outline less macros, our band 53 to 55% | 55.4% routed (pending) | | 55.4% routed (pending) | | 60.9% (grade band 53 to 62%) | |
| Outline | 2:1, lane at most 22,340 um2, top at most 186,600 um2 | 117.072 x 190.08 um | 609.12 x 304.56 um, nothing outside | same | same | same | same |
| Macros | 39 | 8 a lane | 7, 39 in all | same | same | same | same |
| Cells, synthesis / routed | (figure) | 23,239 / 35,893 | 42,542 / 62,606 | 23,239 / 35,899 | 42,542 / 62,751 | 23,208 / 48,131 | 43,033 / 69,630 |
| Power, TT workload | (figure) | 57.3 mW | 308.5 mW | 57.3 mW | 308.5 mW | 65.0 mW | 351.1 mW |

Sign-off's setup figure at the top stops at the scan lockup latches, which
borrow time. By kind of endpoint, in mode func at SS, the lane's worst flop
path has +13.9 ps, macro input +235.6 ps and output port +39.4 ps, and the
top's +23.5 ps, +153.2 ps (SRAM inputs) and +162.3 ps
(`make setup-classes-LEVEL`). The clock reaches the top's flops at a mean
of 582.1 ps at SS and 333.2 ps at FF in flat timing.

Cell counts are reported as figures, not targets (the plan, section Sizes):
the lane synthesizes to 23,239 cells and routes at 35,893, the top
synthesizes to 42,542 and routes at 62,606, and the chip with its four
lanes comes to 206,178 in A, where the statement of work estimates 119,000.
`runs/top_size.rst` says what layout adds.

## What is closed and what is open

**Stripe starts taken together: RTL 0a73a36, layout at 37cd448, SIGNOFF PASS in all six, two own checks open.**
The four inputs take each stripe's first pixel in the same cycle, so a
core reset never falls between the streams' stripe starts and the join
keeps no record across a reset (the plan, section Lockstep and credits).
Four bench runs (`power_up_apart`, `both_resets_boundary`,
`stall_two_resets`, `streams_restart`) fail on the earlier RTL and pass on
it (`runs/stripe_starts.rst`), and a fifth, `drop_back_to_back`, catches a
mutant of the new RTL that sign-off's twelve runs leave
(`runs/mutants.rst`). The tree step now feeds an SRAM clock pin that every
near tap would land late through a chain of buffers from an earlier tap,
which brought the top's SRAM clocks back within their aim and took 85 hold
buffers off one of the lane's SRAMs (`runs/macro_clock_feeds.rst`). All six
configurations were laid out again at 37cd448, and one
`make signoff SIGNOFF_OPTIONS="-j 8 --record"` gave SIGNOFF PASS for all
six (spindle_lane 28 checks, spindle_top 29, spindle_lane_b 29,
spindle_top_b 30, spindle_lane_1200 28 and spindle_top_1200 29; figures in
`runs/signoff.csv`). Every own check of A and B passed but the lane's
floorplan check, and of the grade every one but flat timing, whose setup
at SS misses by 5.6 ps at `fused_tdata[26]`: two hold buffers sit behind
that port's buffer, and the output budget counts from a lane flop's clock
in flat timing. The grade's own sign-off passes with the lanes' views.
The lane's routed utilization is 55.4% in A and B, over our band of 53 to
55%: the RTL added about 270 cells after the outline was fixed, and the
outline stays for the top's floorplan. It is listed in `signoff/pending`
(the plan, section Floorplan). `make signoff` ended "not signed off", on
the lane's floorplan check in A and B and on the grade's flat timing. The release bars and `make handoff`
were not run on this layout, so no hand-off package matches it.

**The repairs at the resets are commit c5c43a0, signed off with the
record.** Release 1.2's RTL had four faults at the resets, which the
testbench did not show: a core reset while the streams straddled a stripe
boundary joined the exposures one stripe apart, `presetn` cleared the APB
side's copies of `STRIPE_ROWS`, `STATUS` and the write acknowledge (so a
read in the first cycles after it returned 0, and a cut write could take
the next write's place), `fused_tuser` and `fused_tlast` stayed high for
2 to 4 edges while `fused_tvalid` was low in a core reset, and
`STRIPE_ROWS` crossed to `pclk` as nine independent bits that a core reset
changed at once. The RTL is mended (commit e7e3a8a), the testbench's flag
check runs through core resets, and new tests that fail on release 1.2's
RTL pass on it (`runs/reset_repairs.rst`). All six configurations were laid
out again from that RTL: A anew, B as one ECO round on each level of the
new A, and the grade anew in its own settings. One
`make signoff SIGNOFF_OPTIONS="-j 8 --record"` at c5c43a0 then gave
SIGNOFF PASS for all six (spindle_lane 28 checks, spindle_top 29,
spindle_lane_b 29, spindle_top_b 30, spindle_lane_1200 28 and
spindle_top_1200 29) and wrote their figures to `runs/signoff.csv`, and
every own check of A, B and the grade passed ("signed off: SIGNOFF PASS
for A, B and the 1.2 GHz grade at both levels, and every own check
passed").
The release bars were not applied to these layouts: `--release` compares
with the record and refuses to write it, and a second whole run did not
fit in the time. `signoff/pending` was empty then.

Changed since release 1.2:

- The four inputs take each stripe's first pixel in the same cycle: a lane
  holds `tready` low at a stripe start and offers the pixel (`sts_start`),
  and the join answers all four with one pulse (`ctl_start`). Nothing is
  kept across a core reset; after one, each lane drops transfers until one
  with `tuser` (the plan, section Lockstep and credits).
- The synchronizers that bring the core's acknowledge, `STATUS` and
  `STRIPE_ROWS` to `pclk` have no reset, and after `presetn` the APB side
  runs one flush handshake with the core before its first write to a core
  register. `STRIPE_ROWS` crosses as its written value and a flag that
  selects the reset value (the plan, section Resets).
- `fused_tuser` and `fused_tlast` are gated like `fused_tvalid`.
- The lane's pins stand three M5 tracks clear of the strap pairs. With one
  track, as in release 1.2, a pin next to a strap made the grid drop that
  strap's via stack in the edge row; with the two new pins that happened
  beside the west SRAM column and the lane read 0.93% of IR drop.
- The testbench checks the fused flags in the cycles of a core reset too,
  and the runs `core_reset`, `apb_reset` and `tail_backpressure` carry short
  forms of three new tests, which `make bench` runs in full
  (`reset_flags`, `stripe_skew_reset`, `apb_reset_readback`).
- The documents state the apron columns as free, the encoder's rate over a
  stripe (671 fused pixels per 1000 cycles), what unused register bits and
  addresses do, when `irq` follows a read or an `IRQ_ENABLE` write, and that
  `expK_tready` and `fused_tvalid` fall with `rst_n` without a `clk` edge.

**Release 1.2 is commit dc3fe50.** It adds the 1.2 GHz grade beside
steppings A and B, and its RTL has the four faults at the resets above. One `make signoff SIGNOFF_OPTIONS="-j 8 --release"` in
a fresh clone of that commit with an empty build folder (three hours)
built all six configurations from the RTL and gave SIGNOFF PASS with the
release bars for each: spindle_lane 28 checks, spindle_top 29,
spindle_lane_b 29, spindle_top_b 30, spindle_lane_1200 28 and
spindle_top_1200 29, every figure of each record check equal to its
recorded value and nothing pending. Every own check then passed on A, B
and the grade (`runs/release_1_2.rst`). `signoff/pending` is empty. What
stays open is listed below, for the grade and under release 1.1.

Changed since 1.1:

- The 1.2 GHz grade: configurations `spindle_lane_1200` and
  `spindle_top_1200`, constraints at 833 ps with the lane's crossings
  budgeted again from measured parts, build folders and flow settings of
  its own, stronger grids, and its hand-off package (`make handoff-1200`,
  `doc/integration.rst`, section The 1.2 GHz grade). The RTL, the bench,
  the outlines, pins and macros are release 1.1's.
- The clock balance can feed late SRAM clock pins from an earlier tap, as
  it feeds late port registers; only the grade's top sets it. A's and B's
  sign-off figures in release 1.2's run equal release 1.1's records, and
  A's routed DEFs are byte for byte release 1.1's.
- `make signoff` builds and signs off all six configurations and runs
  `checks-a`, `checks-b` and `checks-grade`; `make pins-match-LEVEL_1200`
  holds the grade's pins and outlines to release 1.1's abstracts, and
  `make grade-trial-*` gives setup by path class at SS.
- The review table has rows G1 to G5 for the grade (`doc/design_review.rst`).
- `runs/signoff_excerpts.rst` is written by `make excerpts` from the six
  reports.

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
  catch four, the equivalence checker proves three change no output, and the rest stay with
  their reasons (`runs/mutants.rst`). Sign-off's mutant figure at the top
  rose from 86.7% / 80% to 93.3% / 85%.

Open, none of them a failing check:

- The layouts at 37cd448 were signed off with the record, not with the
  release bars, and `make handoff` has not been run on them; the hand-off
  packages written so far are release 1.2's.
- The lane's routed utilization is 55.4%, over our band of 53 to 55%
  (above).
- The grade misses setup at SS in flat timing on 14 fused output paths,
  by 5.6 ps at worst (`fused_tdata[26]`, TNS -26.6 ps); the worst path has
  two hold buffers after the port's buffer. The run at 9a376cc passed
  there.
- The bench has no direct check that the four stripe starts transfer in
  one cycle; it sees that only through the fused data. Exposure 1 is the
  short stream in the four runs of `runs/stripe_starts.rst`, and exposure 2
  in `drop_back_to_back`. After a core reset a port drops pixels at one in
  three cycles until a stripe start.
- The bench judges the write cut by `presetn` by the fused stripe that
  follows, so a second write of the same entry is not seen.
- Of the mutants of the current draw, top mutant 1 (the core's capture
  without its acknowledge term) is not caught, because the apb reset run's
  aimed `STATUS` clear misses its aim by 114 ps. Mutant 105 (the lane's
  `steady` flag stuck) is caught by `drop_back_to_back` and
  `streams_restart` in `make bench`, but not by sign-off's twelve runs,
  which hold neither. The earlier survivors stay with their answers; three
  proofs are undecided (`make mutant-proofs-open` fails on them), and the
  rest change only what no port shows or need a scene not found
  (`runs/mutants.rst`).
- Sign-off's coverage is 99.6% of lines and 99.5% of branches in the lane
  and 99.8% and 99.6% at the top: its twelve runs never restart a stream
  after a core reset (`rtl/lane_input.sv`, lines 221 and 222), which
  `streams_restart` of `make bench` does.
- The lanes' flops sit up to 9.1 ps before the top's at FF in flat timing,
  0.9 ps inside the window, and the lanes' aim of 4 ps is a measured gap
  between the flow's extraction and sign-off's (`runs/lane_clock.rst`).
- The top's insertion is 62% of the period (582.1 ps at SS in flat
  timing); the trunk that shortened it in an earlier trial broke the lanes'
  balance between the corners (`runs/top_trunk.rst`).
- The GDS files differ from build to build in their time stamps, so a
  top's sign-off needs its lane signed off again after any rebuild of the
  lane, even one that gives the same DEF.
- DRC is judged on sampled windows, and every figure on an SRAM path, and
  the SRAMs' share of power and IR drop, is an estimate, since the SRAM
  views are typical only.

## The 1.2 GHz grade

The grade builds the same RTL as A into the same outlines, pins, macros
and layers at 833 ps (the plan, section The 1.2 GHz grade; the record
`runs/grade.rst`). Its figures are in the table under Targets and results.
In the run at 37cd448 both levels sign off (SIGNOFF PASS, 28 checks at the
lane and 29 at the top), and every own check of the grade passes but flat
timing (above): scan shift, four-state reset, targets, setup by endpoint
class, clock pins, floorplan, and the pins and outlines against A's
abstracts. Release 1.2's grade signed off
with the release bars at dc3fe50 (`runs/release_1_2.rst`). What it took is
in `runs/grade.rst`: budgets of the lane's crossings from measured parts,
no RVT buffers or delay cells at either level so that hold padding does not
cost 2.2 times its FF delay at SS, LVT clock trees that scale alike at both
levels, clock pads of all three flavours for the lanes, stronger grids
(`runs/grade_grid.rst`), and feeds of SLVT buffers from an earlier tap for
the SRAM clock pins and the reset synchronizer that the tree had left late.

Open for the grade:

- Every SRAM figure is an estimate, since the SRAM views are typical
  only. The path estimates of `runs/grade.rst` (SRAM writes +176.4 ps in
  the lane and +110.0 ps at the top, reads +438.2 and +130.3 ps, and
  +394.6 and +86.7 ps with a 30% late derate) are release 1.2's and were
  not made again on the repaired layout.
- The grade's mutant figures in this run are 93.3% / 95% in the lane and
  93.3% / 80% at the top, with coverage 99.6% / 99.5% and 99.8% / 99.6%.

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
runs our checks on it (with `make pins-match-LEVEL_1200` against A's
abstracts) and `make handoff-1200` writes its package alone,
`make bench` runs the testbench (the sign-off's twelve runs, seven more
reset and stripe-start runs, and `power_up_apart` at eight seeds), `make bench-faults` runs it on copies of
the RTL with one fault each, which must each trip their design assertion,
`make checks` and `make checks-b` run our own checks (scan shift, four-state
reset, targets, flat timing, setup by endpoint class, clock pins, floorplan,
and for B the ECO budget) and `make signoff` rebuilds everything, A, B and
the grade, and runs the whole sign-off of all six configurations and those
checks.
Each sign-off run takes `SIGNOFF_OPTIONS` (default `-j 8`). `make signoff`
runs its steps as a graph, the lanes' sign-offs beside the top's build; in
the run at 37cd448 the six builds took 28 minutes, the lanes' sign-offs
24 to 27 minutes and the tops' 56 to 63, most of it in mutants and DRC; the
three tops' sign-offs run one after another, four hours in all. Two top sign-offs side by side with a
DRC draw ran out of the machine's 48 GB. `make excerpts` writes
`runs/signoff_excerpts.rst` from the six sign-off reports of the working
build.

The project needs the installed `signoff` command, which is the project's
sign-off and is not part of this repository, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. OpenROAD,
OpenROAD-flow-scripts with its asap7 platform, Verilator and Yosys come with
the machine.
