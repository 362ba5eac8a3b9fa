Repairs at the resets
=====================

Four faults at the resets were found in release 1.2's RTL, and a check of
the testbench had been eased so that it could not see one of them. This
record gives each cause, its repair and the test that shows it, and then
the new layout of all six configurations and their sign-off. The RTL
changes are commit e7e3a8a, the tests ea564f4.

The faults and their repairs
----------------------------

**Stripe starts across a core reset.** After a core reset each lane locked
on the first ``tuser`` transfer that it took. When the reset came while the
streams straddled a stripe boundary (exposures 0, 2 and 3 had taken the
first pixels of stripe 1, which waited in their FIFOs, and exposure 1 was
still in stripe 0), the reset emptied the FIFOs, and lanes 0, 2 and 3 then
locked on stripe 2 while lane 1 locked on stripe 1. The join paired the
lanes by credit count only, so every later fused stripe blended exposure 1
with the others one stripe apart, with all flags correct. Now each lane
reports every ``tuser`` transfer that it takes (``sts_start``), and the join
keeps for each lane whether such a start is among the pixels that it has
not yet advanced, counted down with its credits. The record is frozen
during the reset. As the reset ends, a lane that held no start while
another did owes one, and the join has it drop that start (``ctl_drop``)
before it locks. The lanes see ``tvalid`` gated by their port's reset
synchronizer, so a start that the closed port refused does not count. A
reset with ``presetn`` asserted as well, as at power-up, clears the record,
because it holds nothing defined at power-up.

A first version marked a lane as holding a start until the join advanced a
stripe's first pixel. The core reset run failed on it at once: its stream
3 carries a stray ``tuser`` in mid-stripe (a framing test), which then
counted as a start 38 rows later, and three lanes dropped a stripe that
they should have kept (``exposure 0 ran 9 pixels ahead``). Counting the
start down with the credits clears it when that pixel is advanced.

**The APB side's copies of core state.** The synchronizers that bring the
core's acknowledge, ``STATUS`` and ``STRIPE_ROWS`` to ``pclk`` were reset by
``presetn``. For two ``pclk`` edges after ``presetn`` a read returned 0, and
the next write could start while the core still acknowledged the cut one.
They now have no reset. That alone did not mend the cut write: with
``clk`` at 30 ns a write cut one ``clk`` edge in was still in the core's
request synchronizer, the core took it after the APB side's reset, and its
acknowledge completed the next write, which the core never saw
(``stripe 1 matches none of its 2 outcomes``). After ``presetn`` the APB
side now runs a flush handshake before its first write to a core register,
and the core answers it only once its request synchronizer and
acknowledge are both low.

**Fused flags during a core reset.** ``fused_tvalid`` was gated by the
fused port's reset synchronizer, which asserts with ``rst_n``, but
``fused_tuser`` and ``fused_tlast`` only by the port register's valid
flag, which the reset tree reaches 2 to 4 edges later. Both flags are now
gated as ``fused_tvalid`` is.

**STRIPE_ROWS to pclk.** The field crossed as nine independent bits, and a
core reset changed seven of them at once at any time relative to ``pclk``.
It now crosses as the written value, which has no reset and changes only
while a write holds the APB side, and one flag, set by the core reset and
cleared by a write, that selects the reset value. A read takes the old or
the new value. There is no simulation test of this one in two-state
simulation; its check is the crossing check, whose entries now give that
reason.

Tests
-----

The testbench's check that ``fused_tuser`` and ``fused_tlast`` are low while
``fused_tvalid`` is low ran only in cycles with ``rst_n`` high. It now runs
in every ``clk`` cycle from the first core reset on. Three new tests go with
``make bench``, and short forms of them run inside the sign-off runs
``core_reset``, ``apb_reset`` and ``tail_backpressure``, since the sign-off
bench has its twelve runs. Each fails on release 1.2's RTL and passes on
e7e3a8a, in Verilator and in the four-state simulator (``make bench`` and its
four-state twin in ``tools/bench.mk``):

===================  ==================================================  ==========  ==========
Run                  First failure on release 1.2's RTL                   Before      After
===================  ==================================================  ==========  ==========
reset_flags          ``in core reset: fused_tuser 0 fused_tlast 1         fail        pass
                     while fused_tvalid is low``
stripe_skew_reset    ``exposure 0 ran 9 pixels ahead``; with the lead    fail        pass
                     check lifted ``MISMATCH stripe 2 row 0 column
                     0``
apb_reset_readback   ``read of 004 gave 00000000, expected 00000038``    fail        pass
                     and ``stripe 1 matches none of its 2 outcomes``
core_reset           ``exposure 0 ran 9 pixels ahead``                    fail        pass
apb_reset            ``read of 004 gave 00000000, expected 00000038``    fail        pass
tail_backpressure    ``in core reset: fused_tuser 0 fused_tlast 1         fail        pass
                     while fused_tvalid is low``
===================  ==================================================  ==========  ==========

``stripe_skew_reset`` runs 17 events: exposure 1 short of a stripe's end by
half the skew while the others run 1 to 8 pixels on, all four in the tail
with exposure 1 behind by 1 to 8 pixels, and a second reset soon after the
first. It takes 82 s in Verilator, ``apb_reset_readback`` 23 s and
``reset_flags`` 10 s. The sign-off runs take three of the events, the two
reads and the cut after the first ``clk`` edge at 30 and 40 ns, and two of
the flag events. Which table entry the core wrote, and how often, is not
seen at the ports: the bench judges the cut write by the fused stripe that
follows, which must show entries 9 and 12 as written and entry 5 old or
new, so a write of entry 12 twice goes unseen.

The mutant proofs of ``make mutant-proofs`` still pass, and
``make mutant-proofs-fault`` still ends NOT-EQUIVALENT, with the join's
new ports as free inputs in their wrappers.

Layout
------

All six configurations were laid out again from the repaired RTL with the
released scripts and settings: A from synthesis, B as one ECO round on
each level of the new A, and the grade from synthesis in its own settings.
The six builds took 22 minutes.

The first lane signed off with one failure::

   FAIL  ir           1 of 2 items passed, 1126 s
           fail drop/VSS: 0.93414 % (at most 0.5), 6.54 mV at
           macro_clock_buffer_g_level[1].u_level.g_macro[1].u_store.u_macro (35.748, 189.81)

The two new pins on the lane's north edge moved every pin of that row,
and one came to stand one M5 track from the strap at x = 38.1 um. Where a
pin stands that close, the grid drops the strap's via stack in the edge
row, and the top row east of the west SRAM column was then fed from one
side, at its SRAM clock buffer. A lane of release 1.2, rebuilt for the
comparison, has that via stack and lacks two others at the same kind of
place, where its pins stood one track from a strap. The lane's pins now
stand three tracks clear of each strap pair (two tracks still cost one via
stack of the bottom row). The new lane has every edge-row via stack of
release 1.2's and two more, and reads 0.43%.

=============================  ==============  ===============  ===============
Lane A                         Release 1.2     One track clear  Three tracks
=============================  ==============  ===============  ===============
IR drop (sign-off)             0.46%           0.93% (fails)    0.43%
Edge-row via stacks missing    2               3                0
Routed cells                   35,203          35,264           34,043
=============================  ==============  ===============  ===============

The top's clock tree came out about 80 ps longer in a build before the
lane's pins moved (flops' mean 667 ps at SS), and at 600 ps with the
final lane, near release 1.2's 588 ps. Its hold buffers went from 892 in
release 1.2 to 1,625.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` ran at commit c5c43a0 in
this checkout's build folder from 01:49 to 05:45. The builds took 22
minutes; the lanes' sign-offs ran beside the tops', which ran one after
another. A first start with ``--release --record`` ended at once in each
sign-off (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), and its builds were kept.

=================  ===========================  =============
Configuration      Verdict                      Sign-off time
=================  ===========================  =============
spindle_lane       SIGNOFF PASS, 28 passed      22 min
spindle_top        SIGNOFF PASS, 29 passed      63 min
spindle_lane_b     SIGNOFF PASS, 29 passed      24 min
spindle_top_b      SIGNOFF PASS, 30 passed      66 min
spindle_lane_1200  SIGNOFF PASS, 28 passed      27 min
spindle_top_1200   SIGNOFF PASS, 29 passed      71 min
=================  ===========================  =============

The record check is not applicable in a run that writes the record, lock
is applicable here and passed, and frozen applies to B alone. The own checks
of A, B and the grade then passed, and the run ended with "signed off:
SIGNOFF PASS for A, B and the 1.2 GHz grade at both levels, and every own
check passed"; its log has 804 lines that read PASS and none FAIL. Excerpts of the six reports are in
`signoff excerpts <signoff_excerpts.rst>`_, and the figures in the README's
table come from this run.

=========================================  ===============  ===============
Figure                                     Release 1.2      This run
=========================================  ===============  ===============
Lane A setup / hold at SS and FF           +12.3 / +14.2    +22.6 / +9.8
Top A hold                                 +14.6 ps         +8.0 ps
Top A port skew, func SS                   22.0 ps          6.6 ps
Lanes from the top's flops, flat, A        -3.4 to +2.7     -7.4 to +9.5
Lane A / top A IR drop                     0.46% / 2.28%    0.43% / 2.28%
Lane A / top A routed cells                35,203 / 60,095  34,043 / 64,899
Cells added or moved by B's ECO, lane/top  6 / 25           308 / 301
Top's mutants caught, all / control        93.3% / 85%      86.7% / 85%
=========================================  ===============  ===============

What was not done: the release bars on these layouts (a second whole run
did not fit), ``make handoff``, and further DRC draws. The CI rehearsal
(fresh clone of c5c43a0, empty HOME, ``.ci/run``) gave 8 passed, 0 failed
in 49 minutes, with the sign-off steps on 4 cores beside this run.
