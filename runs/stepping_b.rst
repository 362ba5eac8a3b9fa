Stepping B
==========

Stepping B is one ECO round at each level on A's routed database
(``eco/eco.tcl``, ``make eco-spindle_lane views-spindle_lane_b
eco-spindle_top``), on lane route 10 and top route 28. The round repairs
slew and load, then hold against B's 10 ps uncertainty plus A's 10 ps
margin, then setup, places only new and resized cells with every other cell
locked, and routes the nets whose pins changed or moved. The figures below
are the ECO's own, on A's extracted parasitics before and on the round's
extraction after; the sign-off figures are in the closure's sign-off record.

=====================================  ======================  ======================
Round 1                                Lane                    Top
=====================================  ======================  ======================
Cells added                            9                       195
Cells resized                          10                      73
Cells moved                            0                       6
Nets routed again                      13                      138
Clock cells resized                    0                       4 lane clock pads,
                                                               BUFx4 to BUFx8
Setup WNS at SS, before / after        -7.7 / -7.4 ps (scan)   -0.0 / -0.0 ps (latch)
Hold WNS at FF, before / after         +9.2 / +11.0 ps         +8.1 / +10.8 ps
Worst slew at SS, before / after       79.4 / 75.4 ps          60.8 / 36.4 ps at a
                                                               lane pin (limit 41.6)
Slew misses at SS, before / after      3 / 1                   5 / 0
Cells, A / B                           35,207 / 35,216         63,723 / 63,918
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
moved. Lane: 9 of 35,215, 0.03%. Top: 201 of 63,734, 0.32% (the run at
27fe108). The check
reads sign-off's frozen figures (``make eco-budget-LEVEL_b``), and fails on
a copy of the lane's report whose figures exceed the budget
(``make checks-faults-b``).

The lanes' clock in flat timing
-------------------------------

The four BUFx8 pads bring each lane's clock earlier. Flat timing of the
run at 27fe108 puts the lanes' flops ahead of the top's by:

==========  ==================  ==================
Corner      A                   B
==========  ==================  ==================
SS          8.5 to 14.5 ps      26.9 to 31.8 ps
FF          7.0 to 10.8 ps      12.4 to 16.0 ps
==========  ==================  ==================

Flat timing of B still passes in both modes at both corners: boundary
setup +64.5 ps at SS (the lanes' ``in_tready`` registers to the top's
ports), hold +10.6 ps at FF with B's 10 ps of uncertainty, and +19.8 ps on
the lanes' input boundary. The frozen tree leaves the ECO no way to delay
the lanes again but a weaker pad, which the view's pin limit forbids (the
BUFx4 and BUFx8 are both RVT, the slowest Vt in use). A lane view whose
pin limit counts only the lane's own first buffer was not tried. It stays
open.
