Routing the top
===============

The top went from placement through the clock tree, global and detailed
routing to GDS in seven runs, on the routed lane's views (abstract LEF, GDS
and Liberty at each corner). Each run from placement to GDS takes about five
minutes on four threads: placement 1 minute, clock tree 70 s, global route
30 to 40 s, detailed route 20 s and the final report with the GDS 40 s.

Lane pins without access
------------------------

Top route 1 stopped at the start of global routing::

   [ERROR DRT-0073] No access point for u_lane0/fine_data[0] (spindle_lane).
   678 pins have none (spindle_lane/cfg_addr[0] N: 4, ...)

Every pin on the lanes' north and south edges was shut in. Some of the lane's
M5 straps end 23 nm outside its outline (``( 81300 -23 ) ( 81300 190103 )``
in the lane's DEF), and the abstract blocks each layer over the full reach
of its shapes, so the M5 blockage covers the pins and 23 nm beyond them. No
lane pin lies on a strap. The top now reads a copy of the abstract whose
blockages end at the outline (``flow/spindle_top/lane_abstract.tcl``), and
sign-off is given the same copy. With it every pin has access points. The
lane's own straps and abstract are unchanged, and the copy step does nothing
once they end at the outline.

Clock slew after global routing
-------------------------------

Top route 2 routed globally with timing met, but four clock pins were over
the 100 ps limit::

   clkbuf_leaf_5_clk/A                   100.0  200.6 -100.6 (VIOLATED)
   clkbuf_leaf_4_clk/A                   100.0  140.2  -40.2 (VIOLATED)

A BUFx16f in the channel between ``u_lane0`` and ``u_lane1`` drove a leaf in
the north strip and one in the south strip over about 270 um of wire, and two
SRAM buffers hung 80 um from their taps. The tree builder saw these wires at
their placement length, and global routing took them round the lanes.

In top route 3 we buffered every clock wire over 40 um right after the tree.
That took 95 buffers, the top's flops moved from 542 ps to 882 ps of
insertion against the lanes' unchanged pins, and the crossings into the
lanes failed by up to 221 ps at global route. We dropped it. The kept fix
buffers clock wires over 80 um just before global routing
(``flow/spindle_top/grt_prepare.tcl``). On the clock tree's database that
took 24 buffers in 12 nets and left no clock pin over 64 ps, where a
length of 120 um left seven over 75 ps, the worst at 86 ps.

Port buffer on presetn
----------------------

The quick sign-off of top route 4 passed slack and failed electrical on one
port::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The port buffering had left ``presetn`` straight on the clear pins of its
synchronizer. The same hook now gives any input port without a buffer a
BUFx2 with ``dont_touch``. It placed two, on ``presetn`` and ``test_mode``.
Top route 5 then passed both checks::

   PASS  electrical   13 of 13 items passed
   PASS  slack        43 of 43 items passed
   figures: period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.011683

Sign-off of top route 5
-----------------------

The whole run of top route 5 was stopped after 42 minutes, while the DRC
deck was still on its windows (27 of 385 after 23 minutes). Every check
that had reported by then passed, apart from those below, and power,
routing and the structure allowances were then run on their own:

============  ==============================================================
Check         Result
============  ==============================================================
slack         pass, setup 0 ps (the scan lockup latches), hold +11.7 ps
electrical    pass, worst slew 85 ps at SS
clocks        pass
lvs, macros,  pass
grid, rtl,
equiv
routing       pass
power         pass, each lane at its own 56.9 mW, 306 mW in all on VDD
structure     pass once the lockup latches, ``fused_tdata[31:30]`` and the
              unused APB bits were listed
crossings     open, two reset crossings between the domains are not listed
ir            fail at 4.08% on VDD against 2.5%, then pass at 2.09% on
              VDD and 2.30% on VSS with the bumps below
drc           not judged, stopped
gatesim       not judged, stopped
============  ==============================================================

The worst drop sits on the pins of the three 256x256 SRAMs on the east side
of the column. The first bump grid was 11 columns wide and centred, so the
nearest VDD bumps stood on the strap at x = 558 um, 43 um west of them. The
grid in ``flow/spindle_top/bumps.tcl`` now has 12 columns and a VDD column on
the strap at x = 583 um. With it the same layout drops 2.09% on VDD and
2.30% on VSS (16.1 mV), at 306 mW. These figures rest on the SRAMs' stated
3 and 6 mW, so they are estimates.

DRC and crossings of top route 5
--------------------------------

The whole run had left DRC after 27 windows, while the other checks shared
the cores. On its own, with twelve windows at a time, the deck ran all 385
windows that sign-off samples of the die's 1,922 in 32 minutes
(``signoff run --only drc -j 12``)::

   FAIL  drc          3 of 4 items passed, 1934 s
           fail pending/*: nothing fails under the pending row spindle_top:drc: remove the row
           note: the deck ran on 385 of the die's 1922 windows; --seed draws others
           note: 179805 markers lie in 17 rules that stock blocks break too, and are not judged

So the layout breaks no rule beyond those. The 4,305 markers on the M7 to M8
via arrays that the stopped run had shown are V7.M8.AUX.2, one of the grid
rules that stock blocks break, and the grid stays as it is. The other 1,537
windows were not checked.

The crossings check found two reset crossings with no entry: each side of
the APB handshake drops its own signal with its own synchronized reset
(``request`` is ``requested`` and the APB reset, ``acknowledge_out`` is
``acknowledge`` and ``core_active``), so the synchronized reset reaches the
far side's first synchronizer stage. That is the intended design, and the
two resets are now listed as reset crossings. ``--only crossings`` then
passed 7 of 7 items.

Lane clock balance
------------------

Flat timing of top route 5 missed setup by 39.9 ps on ``u_lane1`` to
``exp1_tready`` (``flat_timing.rst``). The lane's clock pin was about 55 ps
ahead of the others, and hold repair at FF had put ten buffers on its
``tready`` path, which then missed at SS. Tracing the tree from each lane
pin to the port showed where the difference came from (arrival at the lane
pins, slow corner, placement parasitics):

==============================  =======  =======  =======  =======
Clock pin arrival (ps)          u_lane0  u_lane1  u_lane2  u_lane3
==============================  =======  =======  =======  =======
after the tree                  169.6    169.6    172.4    172.8
after the clock wire buffers    330.6    281.3    335.9    341.5
==============================  =======  =======  =======  =======

``repair_clock_nets`` before global routing put a BUFx3 on the last wire to
``u_lane0``, ``u_lane2`` and ``u_lane3``, but the wire to ``u_lane1`` was
short enough to keep none. Top route 6 balanced the lane pins right after
the tree, found them within 4 ps, added nothing, and gave the same layout
as top route 5. Top route 7 balances them after the clock wire buffers
(``flow/spindle_top/lane_clocks.tcl``): any pin more than 10 ps ahead of the
latest gets a BUFx4 in front of it until it is within::

   latest lane clock pin, slow: 401.5 ps
   u_lane1    arrival 331.9 ps, then 407.7 ps with 2 buffers

Routed and extracted, ``u_lane1`` now lands 18 to 23 ps after the others at
SS and 10 to 12 ps at FF, since the second buffer overshoots. Flat timing
on the flow's final netlists and SPEF:

=========================================  ==============  ==============
Flat timing                                top route 5     top route 7
=========================================  ==============  ==============
setup, func SS                             -39.9 ps        met (0 ps, the
                                                           lockup latches)
worst setup into or out of a lane, SS      -39.9 ps        +104.5 ps
hold, func FF                              +9.9 ps         +7.3 ps
flow setup at SS (top alone)               -16.2 ps        -0.0 ps
=========================================  ==============  ==============

The quick sign-off of top route 7 passed slack (42 of 42, hold +11.6 ps),
electrical (13 of 13) and clocks (16 of 16).

Results
-------

Flow figures are the final report's on extracted parasitics, where the
output budgets count from an SRAM clock pin that the constraints picked as
the mean arrival. Sign-off picks a register there, which is why it passes
``exp1_tready`` where the flow shows it short.

===========  ====================  ==============  =============  ===========  ===========  ===========
Run          Change                Global route    Flow setup,    Flow hold,   Worst slew,  Sign-off
                                   overflow        SS (ps)        FF (ps)      SS (ps)
===========  ====================  ==============  =============  ===========  ===========  ===========
top route 1  first run             stopped         (CTS) 0.0      (CTS) +10.0  not routed   not run
top route 2  clipped abstract      5 edges, 1      (GRT) 0.0      (GRT) +10.1  200.6 (GRT)  not run
                                   track each
top route 3  clock wires > 40 um   not judged      (GRT) -221.0   (GRT) +10.1  not judged   not run
             after the tree
top route 4  clock wires > 80 um   20 edges, 1     -12.5          +11.4        83.5         slack pass,
             before global route   track each                                               electrical
                                                                                            fail
top route 5  presetn buffer        39 edges, at    -16.2          +11.3        85.4         slack and
                                   most 2 tracks                                            electrical
                                                                                            pass
top route 6  lane clock balance    39 edges, at    -16.2          +11.3        85.4         not run
             after the tree        most 2 tracks
top route 7  lane clock balance    14 edges, 1     -0.0           +11.3        no slew      slack,
             after the clock wire  track each                                  violation    electrical
             buffers                                                                        and clocks
                                                                                            pass
===========  ====================  ==============  =============  ===========  ===========  ===========

Top route 5 has 60,603 cells (8,571 um2, 10.3% of the core less its
macros), 982 hold buffers (1.0% of the cell area), no router violation and
no slew or capacitance over its limit. The worst slew at SS is 85 ps, on a
data net, so not every net is down to the B stepping's 75 ps. The flow's
tightest setup is ``u_lane1`` to ``exp1_tready``, whose way through the top
holds eight hold buffers. Top route 7 has 60,551 cells (8,555 um2), 824 hold
buffers (0.8% of the cell area) and no router violation.

Clock balance
-------------

The tree balances the top's flops against the lane's internal insertion
delay, which the lane's timing view gives as a clock tree path of 257 ps at
SS and 148 ps at FF:

=================================  ===============  ===============  ===============  ===============
Arrival (ps)                       top route 5, SS  top route 5, FF  top route 7, SS  top route 7, FF
=================================  ===============  ===============  ===============  ===============
Top flops on clk, mean             628              342              628              341
Lane clock pins                    300 to 359       158 to 189       354 to 376       185 to 197
Lane flops (pin plus view)         557 to 616       306 to 337       611 to 633       333 to 345
SRAM clock pins, ahead of mean     -28 to 133       -6 to 73         -28 to 133       -6 to 73
=================================  ===============  ===============  ===============  ===============

In top route 5 three lanes landed within about 15 ps of the top's mean at
SS and ``u_lane1`` 70 ps early; in top route 7 all four land within 17 ps of
it (measured on the final database with its SPEF, each corner alone). The
SRAMs hang on the same taps in both runs. Their clocks are spread widely
around the 60 ps aim, because the clock wire buffers and timing repair
change the tree after the SRAMs are hung on it.

Open and unchecked
------------------

- The global route keeps a small overflow in the east column's channel
  (39 gcell edges, all with free tracks), which detailed routing clears. No
  congestion map is committed, because the router writes its map only as a
  report.
- The SRAM clock spread is not mended, and ``u_lane1``'s second balance
  buffer overshoots by about 20 ps at SS.
- Every figure on an SRAM path is an estimate, since the SRAM views are
  typical only, and the lane is timed by its views, not flat.
- The lane abstract's 23 nm overhang is mended only in the top's copy.
- Top routes 6 and 7 start from the same synthesized netlist as top route
  5, which sign-off's rtl check proved against the frozen RTL.
