Stepping B
==========

Stepping B is one ECO round at each level on A's routed database
(``eco/eco.tcl``, ``make eco-spindle_lane views-spindle_lane_b
eco-spindle_top``). The round repairs slew and load, then hold against B's
10 ps uncertainty plus A's 10 ps margin, then setup, places only new and
resized cells with every other cell locked, and routes the nets whose pins
changed or moved. The figures below are the ECO's own, on A's extracted
parasitics before and on the round's extraction after; the sign-off
figures are in the closure's sign-off record. Release 1.1 builds B on lane
route 11 and top route 31 (commit 8a98fd7); release 1.0 built it on lane
route 10 and top route 28.

=====================================  ======================  ======================  ======================  ======================
Round 1                                Lane, 1.0               Top, 1.0                Lane, 1.1               Top, 1.1
=====================================  ======================  ======================  ======================  ======================
Cells added                            9                       195                     6                       25
Cells resized                          10                      73                      3                       20
Cells moved                            0                       6                       0                       0
Nets routed again                      13                      138                     3                       47
Clock cells resized                    0                       4 lane clock pads       0                       0
Setup WNS at SS, before / after        -7.7 / -7.4 ps (scan)   -0.0 / -0.0 ps (latch)  -0.5 / 0.0 ps           -0.0 / -0.0 ps (latch)
Hold WNS at FF, before / after         +9.2 / +11.0 ps         +8.1 / +10.8 ps         +9.2 / +11.1 ps         +9.8 / +10.4 ps
Worst slew at SS, before / after       79.4 / 75.4 ps          60.8 / 36.4 ps at a     70.1 / 67.3 ps          76.0 / 67.4 ps
                                                               lane pin (limit 41.6)
Slew misses at SS, before / after      3 / 1                   5 / 0                   0 / 0                   5 / 0
Cells, A / B                           35,207 / 35,216         63,723 / 63,918         35,203 / 35,209         60,095 / 60,120
=====================================  ======================  ======================  ======================  ======================

In release 1.0 the lane's B view limited its clock pin to 41.6 ps at SS,
where A's view allowed 75.5, so the top's ECO gave the four BUFx4 pads that
drive the lane pins a BUFx8 in place, the one change that the frozen check
then excepted. The lane now drives its tree from a root buffer beside its
clock pin (lane clock record), its B view allows 74.5 ps there, and B's ECO
changes no clock cell at either level. The except row is gone from the top
B configuration's frozen table.

The first round on top route 27 moved one clock buffer a row up:
legalization kept only cells at their start place locked, and a repair had
moved it. The round now puts every cell of unchanged size back and locks
it, and the frozen check passes.

Budget
------

The statement of work allows 3% of a level's instances to be added or
moved. Release 1.1 (the run at 8a98fd7): lane 6 of 35,211, 0.02%; top 25
of 60,106, 0.04%. Release 1.0 (27fe108): lane 9 of 35,215, 0.03%; top 201
of 63,734, 0.32%. The check
reads sign-off's frozen figures (``make eco-budget-LEVEL_b``), and fails on
a copy of the lane's report whose figures exceed the budget
(``make checks-faults-b``).

The lanes' clock in flat timing
-------------------------------

In release 1.0 the four BUFx8 pads brought each B lane's clock earlier, and
flat timing of the run at 27fe108 put the lanes' flops ahead of the top's
by 26.9 to 31.8 ps at SS and 12.4 to 16.0 ps at FF (A: 8.5 to 14.5 and
7.0 to 10.8). Release 1.1's B keeps A's clock cells, and the clock-pin
check of B holds its lanes within 10 ps of the top's flops in flat timing on
B's sign-off parasitics; the figures are in the closure's sign-off record.
