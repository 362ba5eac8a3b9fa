Sign-off at the final outline
=============================

``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` ran in a fresh clone of
commit 27fe108 with an empty build folder. It built both levels of both
steppings from the RTL (lane route 10, top route 28 and one ECO round on
each) in 16 minutes, ran the sign-off command on the four configurations,
and then the own checks on the final layouts. The lanes' sign-offs ran
beside the top's build and took 13 minutes each; top A took 44 minutes
and top B 47, one after the other. Then ``signoff run --release`` ran on each
configuration, each with its own ``--out``, and ``make handoff`` wrote the
views of both steppings.

Two earlier starts of the same command in this session were stopped and
not judged: in the first, two builds that ran side by side raced on the
shared stamp files (the builds now follow one another, 82c024c), and in
the second, top A's sign-off started before the lane's had written the
power report that the top's power, ir and levels checks read, which failed
those three (a top's sign-off now waits for its lane's, 27fe108). The first
release run of top A, beside top B's record run and a DRC draw, was
stopped by the kernel's out-of-memory killer at 13.8 GB and ran again once
top B's release run had ended; the tops' runs are best kept apart on this
48 GB machine.

Verdicts
--------

==============  ==================================  ==================================
Configuration   make signoff (--record)             signoff run --release
==============  ==================================  ==================================
spindle_lane    SIGNOFF PASS, 27 passed             SIGNOFF PASS, 28 passed
spindle_top     SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed
spindle_lane_b  SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed
spindle_top_b   SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed
==============  ==================================  ==================================

The record runs wrote ``runs/signoff.csv``; against the file that it
replaced (recorded at 6e7c25c), only the tops' cell area (A 8,868.02 to
8,868.14 um2), power (306.52 to 306.55 mW) and wire length (598,724 to
598,852 um) moved, by under 0.1%, and the lanes' figures not at all. The release runs compare every figure with that
record (``record`` passed at each) and apply the release bars, with
nothing pending. Lock is N/A in the clone, which has no copy of the
specification's lock beside it; ``signoff lock`` passes in the working
checkout.

The top's lines that the closure was about::

   pass port_skew/func/SS/clk 0.031428 ns (at most 0.04715), u_reset.g_exposure[2].u_port_sync.sync_rst_n$_DFF_PN0_/CLK at 0.679, mean 0.6476; 0 of 41 port registers over
   pass drop/VDD: 2.2797 % (at most 2.5), 16 mV at u_lane2 (320.398, 105.655)
   pass drop/VSS: 2.2664 % (at most 2.5), 15.9 mV at u_lane2 (320.161, 105.398)
   pass slew/func/SS: 0 pins over; worst u_lane2/clk 0.06079 ns (at most 0.0666)

``runs/signoff_excerpts.rst`` holds the timing and IR items of all four
reports. The whole run's IR drop at the top (2.28%) is higher than the
1.55% that ``--only ir`` read on top route 27: the whole run takes each
lane's power from the lane's own workload run, and its worst point sits
in ``u_lane2``.

Figures
-------

=================================  ==============  ==============  ==============  ==============
Figure                             Lane A          Top A           Lane B          Top B
=================================  ==============  ==============  ==============  ==============
Setup at SS                        +5.5 ps         0 ps at the     +3.1 ps         0 ps at the
                                                   lockup latches
Hold, worst corner (FF)            +14.1 ps        +12.9 ps        +10.7 ps        +10.6 ps
Worst slew (SS)                    75.9 ps         60.8 ps at      73.5 ps         74.2 ps
                                                   u_lane2/clk
IR drop VDD / VSS                  0.46% / 0.40%   2.28% / 2.27%   0.46% / 0.40%   2.28% / 2.27%
Port skew, func SS                 (no budget)     31.4 ps         (no budget)     31.6 ps
Power (TT, workload)               56.9 mW         306.5 mW        56.9 mW         306.6 mW
Mutants, all / control             90% / 95%       86.7% / 80%     90% / 95%       86.7% / 80%
Lines / branches covered           100% / 100%     99.9% / 99.8%   100% / 100%     99.9% / 99.8%
Routed cells                       35,207          63,723          35,216          63,918
Die area                           22,253 um2      185,514 um2     22,253 um2      185,514 um2
=================================  ==============  ==============  ==============  ==============

Own checks
----------

``make signoff`` ran every own check on the final layouts, A's once both of
A's sign-offs were done and B's after B's: all pass. On both
steppings: scan shift through every chain (16 chains of 468 and 469 flops
in the lane, 17 chains and 39,250 flops at the top), the four-state reset
on the RTL and the netlists, the targets (SLVT 0%, hold buffers 2.8% and
3.3% of cell area) and flat timing across both levels in both modes at SS
and FF. On A: setup by endpoint class, clock pins at both levels (the
lanes' flops -4.9 to +0.3 ps from the top's mean at SS, -5.0 to -0.8 ps at
FF) and the floorplan (lane 54.8% of 9,804 um2, outline shapes and
abstract inside 117.072 x 190.08 um, top 2.000:1). On B: the ECO budget,
9 of 35,215 instances (0.03%) in the lane and 201 of 63,734 (0.32%) at the
top.

Flat timing of A passes at both corners in both modes: setup func SS 0.0 ps
(the lockup latches, as in sign-off), lane boundaries +59.3 ps at SS, hold
+12.9 ps at FF. Its clock figures still put the lanes' flops 8.5 to 14.5 ps
before the top's at SS and 7.0 to 10.8 ps at FF, where our clock-pin check
reads them -4.9 to +0.3 ps and -5.0 to -0.8 ps from the top's mean. Most
of that is extraction: sign-off's parasitics put the top's flops at
692.9 ps and the flow's at 685.7 ps (``runs/top_clock.rst``). Flat timing of B passes too (boundary setup +64.5 ps at SS, hold +10.6 ps
at FF with 10 ps of uncertainty, lane boundary hold +19.8 ps), but there
the lanes' flops arrive 26.9 to 31.8 ps before the top's at SS and 12.4
to 16.0 ps at FF: B's ECO gives the four lane clock pads a BUFx8 in place
of the BUFx4, for the B view's 41.6 ps limit on the lane's clock pin, and
the stronger pad drives the lane's clock about 17 ps earlier at SS and
5 ps at FF (``runs/stepping_b.rst``).

Setup by endpoint class
-----------------------

Sign-off's setup figure at the top is 0 ps, at the scan lockup latches,
which borrow time. ``make setup-classes-LEVEL`` times sign-off's own
netlists and parasitics in OpenSTA and gives the worst slack of each kind
of endpoint in each mode and corner (ps; shift mode has over 1.3 ns of
setup slack in every class and the same hold as func):

============  ======  ======  =======  ======  ======  ===========  ============
Level         Corner  Flops   Latches  Macros  Ports   Hold, flops  Hold, macros
============  ======  ======  =======  ======  ======  ===========  ============
spindle_lane  SS      +3.4    +260.1   +255.0  +30.8   +33.6        +101.9
spindle_lane  FF      +135.6  +355.7   +536.5  +93.8   +14.1        +20.8
spindle_top   SS      +34.9   0.0      +9.7    +80.5   +32.5        +76.3
spindle_top   FF      +254.4  +154.0   +315.2  +266.0  +12.9        +25.4
============  ======  ======  =======  ======  ======  ===========  ============

At the top, the worst flop path at SS has 34.9 ps and the worst macro
input 9.7 ps (the level-1 SRAM's write data). The lane's flop figure,
3.4 ps from a configuration port, is 2 ps under sign-off's own 5.5 ps,
since sign-off extracts its parasitics again.

DRC on further windows
----------------------

Sign-off's DRC judges a sample of each level's windows. Further draws
(``--only drc --seed N``, each with its own ``--out``) ran on the same
layouts:

============  ============================  ===========  ========
Level         Run                           Windows      Verdict
============  ============================  ===========  ========
spindle_lane  make signoff (default draw)   48 of 240    pass
spindle_lane  --seed 2, lane route 10       48 of 240    pass
spindle_lane  --seed 3, lane route 10       48 of 240    pass
spindle_top   make signoff (default draw)   379 of 1891  pass
spindle_top   --seed 2, top route 28        379 of 1891  pass
spindle_top   --seed 3, top route 28        379 of 1891  pass
============  ============================  ===========  ========

The lane's two draws and the top's seed 3 ran in the clone of 27fe108
(``--only drc --seed N -j 3``; 8 minutes each for the lane, 72 for the
top); the top's seed 2 ran on top route 28 from the working build at
59ab9d1, the same layout. Windows of different draws may
overlap, so three draws cover at most three fifths of a level's
windows.

Hand-off
--------

``make handoff`` in the same clone wrote both steppings' views to
``build/handoff/A`` and ``build/handoff/B``: 22 views each (the top's
merged GDS, abstract LEF and Liberty at SS, TT and FF, both levels'
netlists and parasitics, the lane's views, and the stand-alone constraints
of both modes at SS and FF for each level) with their SHA256SUMS, which
``sha256sum -c`` accepts. All 16 constraint files read cleanly in a fresh
session on the level's netlist and Liberty alone, for example::

   spindle_top.func.fast.sdc: read cleanly, 179 inputs and 91 outputs constrained
   spindle_lane.shift.slow.sdc: read cleanly, 78 inputs and 96 outputs constrained

Earlier runs
------------

The first whole run at the final outline (commit 7c2cc86, top route 27)
failed the top at both steppings on two items: IR drop (3.17% of VDD, from
bump columns that snapped 51 um short of the east edge on the narrower die;
the grid keeps its VSS columns 5 um inside the east edge since 97ffc75) and
port skew (one exposure port's reset synchronizer 47.4 ps after the port
registers' mean, against 47.15; the clock balance holds the port registers
within 30 ps of the flops' mean since 59ab9d1, ``runs/top_clock.rst``).
Flat timing of A then missed by 2.2 ps; on top route 28 it passes.
