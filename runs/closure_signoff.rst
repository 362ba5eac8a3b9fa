Sign-off of release 1.1
=======================

``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` ran in a fresh clone of
commit 8a98fd7 with an empty build folder. It built both levels of both
steppings from the RTL (lane route 11, top route 31 and one ECO round on
each) in 17 minutes, ran the sign-off command on the four configurations,
and then the own checks on the final layouts. Lane A's sign-off ran beside
the top's build (13 minutes), lane B's and top A's beside each other (24
and 58 minutes), and top B's after top A's (60 minutes). Then
``signoff run --release`` ran on each configuration, each with its own
``--out``, the lanes' beside the tops' record runs, and ``make handoff``
wrote the package of both steppings.

Verdicts
--------

The release runs compared 17 recorded figures of each lane and 18 of each
top, all within 2%. Top A's release run ran beside top B's record run and
took about 75 minutes, and top B's about 70, with the top's DRC draw of seed 5 beside
it.

==============  ==================================  ==================================
Configuration   make signoff (--record)             signoff run --release
==============  ==================================  ==================================
spindle_lane    SIGNOFF PASS, 27 passed             SIGNOFF PASS, 28 passed
spindle_top     SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed
spindle_lane_b  SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed
spindle_top_b   SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed
==============  ==================================  ==================================

The record runs wrote ``runs/signoff.csv``, and the release runs compare
every figure with it and apply the release bars, with nothing pending.
Lock is N/A in the clone, which has no copy of the specification's lock
beside it; ``signoff lock`` passes in the working checkout.

The top's lines that this release was about::

   pass port_skew/func/SS/clk 0.022043 ns (at most 0.04715), u_reset.g_exposure[1].u_port_sync.sync_rst_n$_DFF_PN0_/CLK at 0.5275, mean 0.5495; 0 of 41 port registers over
   pass drop/VDD 2.28 % (at most 2.5), 16 mV at u_lane2 (320.398, 105.655)
   pass all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   pass control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

and B's frozen table, with no exception (ten items, each "0 changes")::

   pass clock_tree 0 changes
   pass layer/M9 0 changes

``runs/signoff_excerpts.rst`` holds the timing and IR items of all four
reports.

Figures
-------

=================================  ==============  ==============  ==============  ==============
Figure                             Lane A          Top A           Lane B          Top B
=================================  ==============  ==============  ==============  ==============
Setup at SS                        +12.3 ps        0 ps at the     +12.3 ps        0 ps at the
                                                   lockup latches                  lockup latches
Hold, worst corner (FF)            +14.2 ps        +14.6 ps        +10.8 ps        +10.2 ps
Worst slew (SS)                    73.2 ps         77.0 ps         66.3 ps         67.8 ps
IR drop VDD / VSS                  0.46% / 0.40%   2.28% / 2.27%   0.46% / 0.40%   2.28% / 2.27%
Port skew, func SS                 12.2 ps         22.0 ps         12.2 ps         22.0 ps
Clock latency, func SS             275.7 ps        549.5 ps        275.7 ps        549.5 ps
Power (TT, workload)               56.9 mW         306.5 mW        56.9 mW         306.5 mW
Mutants, all / control             90% / 95%       93.3% / 85%     90% / 95%       93.3% / 85%
Routed cells                       35,203          60,095          35,209          60,120
Die area                           22,253 um2      185,514 um2     22,253 um2      185,514 um2
=================================  ==============  ==============  ==============  ==============

Own checks
----------

``make signoff`` ran every own check on the final layouts, A's once both of
A's sign-offs were done and B's after B's: all pass. On both steppings:
scan shift through every chain (16 chains of 468 and 469 flops in the
lane, 17 chains and 39,250 flops at the top), the four-state reset on the
RTL and the netlists, the targets (SLVT 0%, hold buffers 2.8% and 0.8% of
cell area), flat timing across both levels in both modes at SS and FF,
setup by endpoint class, clock pins and the floorplan (lane 54.8% of
9,804 um2; supply shapes, instances and abstract inside the outline at
both levels). On B also the ECO budget.

Flat timing of A passes at both corners in both modes: setup func SS 0.0 ps
(the lockup latches, as in sign-off), lane boundaries +78.2 ps at SS, hold
+14.2 ps at FF. The clock-pin check puts the lanes' flops at -3.4 to
-2.9 ps from the top's at SS and +1.3 to +2.7 ps at FF in flat timing on
sign-off's parasitics, and at -1.6 to +2.1 ps and +3.4 to +4.4 ps through
the lane's views on the flow's extraction::

   PASS lane_clock func SS: u_lane0 flops -3.4 ps from the top's (window 10 ps)
   PASS lane_clock func FF: u_lane3 flops +2.7 ps from the top's (window 10 ps)

Flat timing of B passes too: boundary setup +78.1 ps at SS, hold +10.2 ps
at FF with B's 10 ps of uncertainty, and its lanes' flops -3.4 to -2.9 ps
from the top's at SS and +1.4 to +2.7 ps at FF on B's sign-off parasitics.
B's ECO budget: 6 of 35,211 instances added or moved in the lane (0.02%)
and 25 of 60,106 at the top (0.04%), against 3%.

Setup by endpoint class
-----------------------

Sign-off's setup figure at the top is 0 ps, at the scan lockup latches,
which borrow time. ``make setup-classes-LEVEL`` times sign-off's own
netlists and parasitics in OpenSTA and gives the worst slack of each kind
of endpoint in each mode and corner (ps, mode func):

============  ======  ======  =======  ======  ======  ===========  ============
Level         Corner  Flops   Latches  Macros  Ports   Hold, flops  Hold, macros
============  ======  ======  =======  ======  ======  ===========  ============
spindle_lane  SS      +11.8   +266.0   +245.4  +42.2   +34.2        +101.7
spindle_lane  FF      +134.8  +357.2   +530.9  +96.4   +14.2        +19.6
spindle_top   SS      +21.6   0.0      +144.9  +151.2  +34.8        +89.5
spindle_top   FF      +225.5  +154.5   +324.5  +313.3  +14.6        +21.7
============  ======  ======  =======  ======  ======  ===========  ============

At the top the macro class holds the lanes' and the SRAMs' inputs; its
worst at SS is an exposure port into a lane. The lane's flop figure,
11.8 ps from a configuration port, is close to sign-off's own 12.3 ps.

DRC on further windows
----------------------

Sign-off's DRC judges a sample of each level's windows. Further draws
(``--only drc --seed N``, each with its own ``--out``) ran on the same
layouts:

============  ==================================  ===========  ========
Level         Run                                 Windows      Verdict
============  ==================================  ===========  ========
spindle_lane  make signoff (default draw)         48 of 240    pass
spindle_lane  --seed 4, lane route 11             48 of 240    pass
spindle_lane  --seed 5, lane route 11             48 of 240    pass
spindle_top   make signoff (default draw)         379 of 1891  pass
spindle_top   --seed 4, top route 31              379 of 1891  pass
spindle_top   --seed 5, top route 31              379 of 1891  pass
============  ==================================  ===========  ========

The further draws ran on the working build of the same commits' flow
(lane route 11 at 585c9dd, top route 31 at 8a98fd7), whose layouts are
those of the clone: every stage reran from the same inputs at the same
thread counts. Windows of different draws may overlap, so three draws
cover at most three fifths of a level's windows.

Hand-off
--------

``make handoff`` in the same clone wrote both steppings' packages to
``build/handoff/A`` and ``build/handoff/B``: 37 files each under their
SHA256SUMS, which ``sha256sum -c`` accepts (the views as before, each
level's routed database and DEF, the lane's GDS, the top's own and merged
GDS, timing reports of both modes at SS and FF, and IR reports). The top's
IR report there reads::

   VDD: worst drop 9.24 mV (1.32% of 0.700 V), fed at bumps
   VSS: worst drop 9.42 mV (1.35% of 0.700 V), fed at bumps
   power: 202.00 mW in all, as the analysis took it

Earlier runs
------------

Release 1.0 (commit 27fe108) signed off lane route 10 and top route 28 the
same way (lane A 27 and 28 checks, top A 28 and 29, lane B 28 and 29, top
B 29 and 30), with the figures in ``runs/runs.rst``.


The first whole run at the final outline (commit 7c2cc86, top route 27)
failed the top at both steppings on two items: IR drop (3.17% of VDD, from
bump columns that snapped 51 um short of the east edge on the narrower die;
the grid keeps its VSS columns 5 um inside the east edge since 97ffc75) and
port skew (one exposure port's reset synchronizer 47.4 ps after the port
registers' mean, against 47.15; the clock balance holds the port registers
within 30 ps of the flops' mean since 59ab9d1, ``runs/top_clock.rst``).
Flat timing of A then missed by 2.2 ps; on top route 28 it passes.
