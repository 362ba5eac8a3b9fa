Sign-off at the final outline
=============================

``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` ran in a fresh clone of
commit 7c2cc86 with an empty build folder. It built both levels of both
steppings from the RTL (lane route 10, top route 27 and one ECO round on
each) and ran the sign-off command on the four configurations, one at a
time, and then the own checks. The layouts are byte for byte those of the
working build that the figures in the other records come from (same DEF
checksums for lane A, top A and lane B).

Verdicts
--------

==============  ==========================================================
Configuration   Verdict
==============  ==========================================================
spindle_lane    SIGNOFF PASS, 27 checks
spindle_top     SIGNOFF FAIL, 26 passed; ir and clocks failed
spindle_lane_b  SIGNOFF PASS, 28 checks
spindle_top_b   SIGNOFF FAIL, 27 passed; ir and clocks failed, as in A
==============  ==========================================================

Top B fails the same two items as top A, with the same figures (port skew
47.4 ps, VDD drop 3.17%); its other checks pass, among them slack (hold
+10.6 ps at FF with 10 ps of uncertainty), electrical (worst 74.2 ps against
75), frozen (11 of 11; 194 cells added, 75 resized, 9 moved, 447 nets
routed again) and DRC. The top's two failures::

   fail drop/VDD: 3.1714 % (at most 2.5), 22.2 mV at u_collapse.u_store.g_fine[0].u_sram.u_macro (592.495, 262.464)
   fail port_skew/func/SS/clk: 0.047413 ns (at most 0.04715), u_reset.g_exposure[2].u_port_sync.sync_rst_n$_DFF_PN0_/CLK at 0.695, mean 0.6476; 1 of 41 port registers over

The IR drop came from the bump grid, not the layout. Centred on the
narrower die, the VDD bump columns snapped to straps that left the last one
51 um short of the east edge, where the east column's SRAMs draw most of
the top's current. The grid now keeps its VSS columns 5 um inside the east
edge (commit 97ffc75), which gives the bump columns of the earlier outline,
and sign-off's ir check alone on the same top then passes::

   drop/VDD pass 1.5491 % (at most 2.5), 10.8 mV at clkbuf_leaf_223_clk (547.776, 288.09)
   drop/VSS pass 1.5829 % (at most 2.5), 11.1 mV at clkbuf_leaf_223_clk (547.776, 287.82)

The port skew is a real miss of the layout, by 0.26 ps: the clock reaches
one of the exposure ports' reset synchronizers 47.4 ps after the mean of the
port registers, where the port budgets allow 5% of the period. Its branch
passes four BUFx3 clock wire buffers between the tree's BUFx24 stages and a
BUFx2 (``clkbuf_8_17__f_clk``) ahead of its leaf buffer, 637 ps to the leaf
at SS. No step of the flow holds the port registers to the mean after the
balance; a stronger driver on that branch would close it, but it was not
tried in this session. It stays in ``signoff/pending``.

Figures
-------

=================================  ==============  ==============
Figure                             spindle_lane    spindle_top
=================================  ==============  ==============
Setup at SS                        +5.5 ps         0 ps at the scan lockup
                                                   latches
Hold (FF)                          +14.1 ps        +12.9 ps
Worst slew (SS)                    75.9 ps         60.8 ps at u_lane2/clk
                                                   (limit 66.6)
IR drop VDD / VSS                  0.46% / 0.40%   1.55% / 1.58% (bumps
                                                   of 97ffc75)
Power (TT, workload)               56.9 mW         306.5 mW
Mutants, all / control             90% / 95%       86.7% / 80%
Lines / branches covered           100% / 100%     99.9% / 99.8%
Synthesized cells                  22,970          42,208
Die area                           22,253 um2      185,513 um2
=================================  ==============  ==============

Own checks
----------

After the four sign-offs, ``make signoff`` ran the own checks on the final
layouts. All pass but flat timing of stepping A::

   FAIL setup func SS: WNS -2.2 ps, TNS -2.2 ps
   FAIL boundary_setup func SS: worst -2.2 ps, from u_lane3/u_input.in_tready$_DFF_P_/QN to exp3_tready
   FIGURE clock_arrival func SS: top flops 692.9 ps (9205)
   FIGURE clock_arrival func SS: u_lane0 flops 678.4 ps, -14.5 ps from the top's (7498)
   FIGURE clock_arrival func SS: u_lane3 flops 682.8 ps, -10.0 ps from the top's (7498)

In flat timing the lanes' flops arrive 8.5 to 14.5 ps before the top's at
SS and 7.0 to 10.8 ps at FF, where the balance and the clock-pin check,
which add the insertion of the lane's view to the pin's arrival, put them
within 3 ps. On top route 13 the two agreed within 1 ps; on lane route 10,
whose own tree the balance and the routed repair changed, the view reads
about 10 ps late. The clock-pin check therefore passes a lane that flat
timing shows early. Stepping B's ECO mended the path, and flat timing of B
passes (+14.3 ps on that boundary at SS, hold +10.6 ps at FF with 10 ps of
uncertainty). The miss is listed in ``signoff/pending``. The other own
checks: scan shift through every chain and the four-state reset on both
steppings, targets, setup by endpoint class, clock pins and floorplan at
both levels, and the ECO budget (9 of 35,215 and 203 of 63,738 instances
added or moved).

Setup by endpoint class
-----------------------

Sign-off's setup figure at the top is 0 ps, at the scan lockup latches,
which borrow time. ``make setup-classes-LEVEL`` times sign-off's own netlists
and parasitics in OpenSTA and gives the worst slack of each kind of
endpoint in each mode and corner (ps; shift mode has over 1.3 ns of setup
slack in every class and the same hold as func):

============  ======  ======  =======  ======  ======  ===========  ============
Level         Corner  Flops   Latches  Macros  Ports   Hold, flops  Hold, macros
============  ======  ======  =======  ======  ======  ===========  ============
spindle_lane  SS      +3.4    +260.1   +255.0  +30.8   +33.6        +101.9
spindle_lane  FF      +135.6  +355.7   +536.5  +93.8   +14.1        +20.8
spindle_top   SS      +34.9   0.0      +8.8    +59.3   +32.5        +75.8
spindle_top   FF      +254.1  +154.0   +314.8  +266.3  +12.9        +25.0
============  ======  ======  =======  ======  ======  ===========  ============

At the top, the worst flop path at SS has 34.9 ps and the worst macro
input 8.8 ps (the level-1 SRAM's write data). The lane's flop figure,
3.4 ps from a configuration port, is 2 ps under sign-off's own 5.5 ps,
since sign-off extracts its parasitics again.

DRC on further windows
----------------------

Sign-off's DRC judges a sample of each level's windows. Two further draws
(``--seed 2`` and ``--seed 3``, each with its own ``--out``) ran on the same
layouts:

============  =====================  ===========  ========
Level         Run                    Windows      Verdict
============  =====================  ===========  ========
spindle_lane  make signoff (default)  48 of 240    pass
spindle_lane  --seed 2               48 of 240    pass
spindle_lane  --seed 3               48 of 240    pass
spindle_top   make signoff (default)  379 of 1891  pass
spindle_top   --seed 2               379 of 1891  pass
spindle_top   --seed 3               379 of 1891  pass
============  =====================  ===========  ========

Windows of different draws may overlap, so the three draws cover at most
three fifths of each level's windows.

Hand-off constraints
--------------------

The hand-off constraints used to source the sign-off installation's helper
for the mean clock arrival, and ``make handoff`` copied them with only the
driving cells taken out. Each mode of each level is now written from the
routed database as plain SDC, with every port budget as a number, once with
the slow corner's arrivals and once with the fast corner's (the clock
arrives some 300 ps earlier at FF at the top), and read back on the
level's netlist and Liberty alone, in the router's timer and in OpenSTA.
The read check failed on the project's own constraints (the helper's
``source``) and on a constraint that names a missing port. On the final
layouts ``make handoff`` wrote both steppings' views to ``build/handoff/A``
and ``build/handoff/B`` (22 files each with their checksums), and all 16
constraint files read cleanly, for example::

   spindle_top.func.fast.sdc: read cleanly, 179 inputs and 91 outputs constrained
   spindle_lane.shift.slow.sdc: read cleanly, 78 inputs and 96 outputs constrained
