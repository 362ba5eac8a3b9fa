Stripe starts taken together
============================

The repair of the stripe-boundary fault at a core reset (record `reset
repairs <reset_repairs.rst>`_) joined the four exposures at the same
stripe after ``rst_n`` alone, with every stream going on where it stopped.
Four other legal inputs still joined them a stripe apart, with all flags
correct, so that only the fused data showed it. This record gives the
cause, the new scheme and its tests, and then the new layout of all six
configurations and their sign-off. The RTL change is commit 0a73a36, the
tests c833bf7 (with 85380cc and 16595b0 for ``make bench``).

Cause
-----

The join kept a record, across the core reset, of which lanes had taken
the next stripe's first pixel (``start_depth``, ``owed``), and had the
other lanes drop one stripe start more (``ctl_drop``). The record had no
reset, because it had to survive ``rst_n``. Four inputs broke it:

- Power-up with the resets apart. The record held its power-up value, and
  a lane could drop stripe 0's first pixel although no stream had sent
  anything.
- Both resets together at a stripe boundary. ``presetn`` during the core
  reset cleared the record, as meant for power-up, and the lanes joined a
  stripe apart.
- A stream stalled across two core resets. A lane could owe one start at
  most, and one that owed two joined a stripe early.
- Sources reset with the engine, which begin a new stripe after the pixel
  they were presenting. The drop was decided before the reset on the
  assumption that every stream goes on, so the lane that owed a start
  dropped the new stripe's first pixel.

Any state kept across a reset has its power-up value at power-up, so no
record of this kind can serve all four. The new scheme keeps none.

The new scheme
--------------

The four inputs take each stripe's first pixel in the same ``clk`` cycle,
so a reset never falls between the streams' stripe starts. ``tready``
stays a register output: the exposure ports' outside delays of 425 ps
each way leave no time for a path from one exposure's ``tuser`` to
another's ``tready`` across the south edge. Each lane therefore counts
the pixels of its stripe at the port, holds ``in_tready`` low after the
last one, looks at the pixel presented and reports the offer
(``sts_start``). When all four offer, the join sends one ``ctl_start``
pulse, and all four lanes raise ``in_tready`` for one cycle, two cycles
later. A lane allows a stripe's last pixel only after a cycle in which it
allowed nothing, so that it knows the pixel was taken before it allows
the next. After a core reset a lane drops pixels until one with
``tuser``, looking at each first, so at one pixel in three cycles. The
first start after the reset waits in its FIFO slot until the next pixel
is seen, and a pixel with ``tuser`` there replaces it, since the stream
has started again. The join loses its record and the ``presetn``
synchronizer on ``clk`` that fed it. The lane's port ``ctl_drop`` becomes
``ctl_start`` on the same pin place.

The first version registered the kind of each allowed transfer in step
with ``in_tready`` and not with the transfer's port register one cycle
later, so the first start was never written and no stripe came out
(``no fused pixel for 60000 cycles, stripe 0 pixel 0 next`` in
``workload`` and ``framing``). With that fixed, the bench runs that make
one stream run ahead into the next stripe waited for the others to pass
the boundary, which the ports now refuse, and hung. Their waits now also
end for a stream held at a stripe start; no check changed.

Tests
-----

Four new runs go with ``make bench`` (the sign-off bench has its twelve
runs). Each judges, from the transfers that completed, the first stripe
that no stream had begun at the reset, and finds from the fused data
which stripe each exposure joined. ``power_up_apart`` runs once for each
of eight seeds, which also draw the power-up values (in the four-state
simulator by its two-state mode, whose four-state runs start every register
unknown).

=======================  =========================================================  ======  =====
Run                      On the RTL before the change                               Before  After
=======================  =========================================================  ======  =====
power_up_apart           seeds 8, 16, 17, 23 in Verilator, 1 and 10 four-state:     fail    pass
                         ``the exposures joined different stripes, where stripe
                         0 was the first that no stream had begun``
both_resets_boundary     exposure 1 joined stripe 1, the others stripe 2            fail    pass
stall_two_resets         exposure 1 joined stripe 2, the others stripe 3            fail    pass
streams_restart          exposure 1 joined stripe 3, the others stripe 2            fail    pass
=======================  =========================================================  ======  =====

Every failure of ``power_up_apart`` came with ``rst_n`` released first; the
other order did not fail in twelve or more runs in either simulator. On
the new RTL all four runs print ``all four exposures joined stripe 1``
(stripe 0 for ``power_up_apart``), and in ``streams_restart`` three
streams send stripe 1's first pixel twice, so the replacement is used. The
whole bench, 26 runs, passes in Verilator and in the four-state
simulator on 0a73a36. The bench
has no direct check that the four starts transfer in one cycle; it sees
that only through the fused data. Exposure 1 is always the short stream,
and in ``both_resets_boundary`` ``rst_n`` always falls at the start of the
``presetn`` pulse.

``make mutant-proofs`` passes with the join's and the lane's new ports as
free inputs and outputs in the wrappers, and ``make mutant-proofs-fault``
still ends NOT-EQUIVALENT.

Layout and sign-off
-------------------

All six configurations were laid out again from 0a73a36 with the released
scripts: A and the grade from synthesis, B as one ECO round on each level
of the new A (10 cells changed in the lane, 62 at the top). The builds took
23 minutes. ``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` then ran at
commit 9a376cc from 08:32 to 12:18 and gave SIGNOFF PASS for all six:
spindle_lane 28 checks, spindle_top 29, spindle_lane_b 29, spindle_top_b
30, spindle_lane_1200 28 and spindle_top_1200 29. The figures are in
``runs/signoff.csv``.

=================  =======  =======  ==========  =========  ===========
Configuration      Setup    Hold     IR drop     Mutants    Routed cells
=================  =======  =======  ==========  =========  ===========
spindle_lane       +11.8    +15.4    0.43%       93% / 95%  35,920
spindle_top        0.0      +14.0    2.29%       90% / 80%  62,656
spindle_lane_b     +11.8    +10.4    0.43%       93% / 95%  35,929
spindle_top_b      0.0      +10.5    2.29%       90% / 80%  62,718
spindle_lane_1200  +12.6    +12.2    0.33%       93% / 95%  46,376
spindle_top_1200   0.0      +9.3     1.81%       93% / 80%  65,894
=================  =======  =======  ==========  =========  ===========

Setup and hold in ps at SS and FF; the top's setup stops at the scan
lockup latches. The lanes sit -2.0 to +4.4 ps from the top's flops in flat
timing. Three of our own checks failed, so the run ended "not signed
off":

- ``reset-x-spindle_lane``: ``in_tready: unknown 3 clk cycles after rst_n
  rose``. The simulation drove the new ``ctl_start`` unknown. It is the
  join's reset pulse, idle at 0 like ``ctl_advance``; with that
  (fa1e6a0) the lane netlist passes, and B's and the grade's checks in the
  same run used it.
- ``clock-pins-spindle_top`` (and B): ``g_fine[3]`` SRAM clock at -14.0 ps
  and ``g_fine[0]`` at 31.1 ps ahead of the flops at SS (aim 60 +/- 20).
  The route stage's balance left both late: its tap feeds went over the
  slew limit and its stage-above feeds stopped 27 and 72 ps late
  (``build/spindle_top/route/clock_balance.txt``). Not mended.
- ``floorplan-check-spindle_lane`` (and B): ``utilization: 55.5% of 9804
  um2 (routed band 53 to 55%)``. Cell area rose from 5,263 to 5,394 um2,
  mostly hold buffers (172.8 um2, against about 95), beside about 30 new
  flops. Not mended.

The release bars, ``make handoff`` and the CI rehearsal's later commits
were not run on this layout; the CI rehearsal at 9a376cc (fresh clone,
empty HOME) gave 8 passed, 0 failed.
