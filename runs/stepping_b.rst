Stepping B
==========

Stepping B is one ECO round at each level on A's routed database
(``eco/eco.tcl``, ``make eco-spindle_lane views-spindle_lane_b
eco-spindle_top``), on lane route 10 and top route 27. The round repairs
slew and load, then hold against B's 10 ps uncertainty plus A's 10 ps
margin, then setup, places only new and resized cells with every other cell
locked, and routes the nets whose pins changed or moved. The figures below
are the ECO's own, on A's extracted parasitics before and on the round's
extraction after; the sign-off figures are in the closure's sign-off record.

=====================================  ======================  ======================
Round 1                                Lane                    Top
=====================================  ======================  ======================
Cells added                            9                       194
Cells resized                          10                      75
Cells moved                            0                       9
Clock cells resized                    0                       4 lane clock pads,
                                                               BUFx4 to BUFx8
Setup WNS at SS, before / after        -7.4 / -7.4 ps (scan)   -0.0 / -0.0 ps (latch)
Hold WNS at FF, before / after         +9.2 / +11.0 ps         +8.1 / +10.8 ps
Worst slew at SS, before / after       79.4 / 75.4 ps          60.8 / 36.4 ps at a
                                                               lane pin (limit 41.6)
Slew misses at SS, before / after      3 / 1                   5 / 0
Cells, A / B                           35,207 / 35,216         63,727 / 63,921
=====================================  ======================  ======================

The lane's setup figure is a scan-out port path, which the ECO session reads
about 40 ps under sign-off, because with both corners loaded the port
budgets count from one reference pin; setup repair leaves those ends. Its
one remaining slew figure (75.4 ps at the clock root's input, driven by the
port's driving cell) is the flow's estimate; sign-off's electrical check,
which extracts again, passes. The lane's B view limits its clock pin to
41.6 ps at SS, where A's view allows 75.5, so the top's ECO gives the four
BUFx4 pads that drive the lane pins a BUFx8 in place, the one change that
the frozen check excepts.

The first round on top route 27 moved one clock buffer a row up:
legalization kept only cells at their start place locked, and a repair had
moved it. The round now puts every cell of unchanged size back and locks
it, and the frozen check passes (11 of 11 items).

Budget
------

The statement of work allows 3% of a level's instances to be added or
moved. Lane: 9 of 35,215, 0.03%. Top: 203 of 63,738, 0.32%. The check
reads sign-off's frozen figures (``make eco-budget-LEVEL_b``), and fails on
a copy of the lane's report whose figures exceed the budget
(``make checks-faults-b``).
