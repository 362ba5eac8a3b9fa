Routing the top
===============

The top went from placement through the clock tree, global and detailed
routing to GDS in five runs, on the routed lane's views (abstract LEF, GDS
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
===========  ====================  ==============  =============  ===========  ===========  ===========

Top route 5 has 60,603 cells (8,571 um2, 10.3% of the core less its
macros), 982 hold buffers (1.0% of the cell area), no router violation and
no slew or capacitance over its limit. The worst slew at SS is 85 ps, on a
data net, so not every net is down to the B stepping's 75 ps. The flow's tightest setup is
``u_lane1`` to ``exp1_tready``, whose way through the top holds eight hold
buffers.

Clock balance
-------------

The tree balances the top's flops against the lane's internal insertion
delay, which the lane's timing view gives as a clock tree path of 257 ps at
SS and 148 ps at FF. In top route 5:

=================================  ===============  ===============
Arrival (ps)                       SS               FF
=================================  ===============  ===============
Top flops on clk, mean (range)     628 (567-659)    342 (303-362)
Lane clock pins                    300 to 359       158 to 189
Lane flops (pin plus view)         557 to 616       306 to 337
SRAM clock pins, ahead of mean     -28 to 133       -6 to 73
=================================  ===============  ===============

Three lanes land within about 15 ps of the top's mean at SS. ``u_lane1``
lands 70 ps early, and its crossings carry the hold buffers noted above.
The SRAM clocks are spread widely around the 60 ps aim, because the clock
wire buffers and timing repair change the tree after the SRAMs are hung on
it.

Open and unchecked
------------------

- The global route keeps a small overflow in the east column's channel
  (39 gcell edges, all with free tracks), which detailed routing clears. No
  congestion map is committed, because the router writes its map only as a
  report.
- ``u_lane1``'s early clock and the SRAM clock spread are not mended.
- Every figure on an SRAM path is an estimate, since the SRAM views are
  typical only, and the lane is timed by its views, not flat.
- The lane abstract's 23 nm overhang is mended only in the top's copy.
- Top route 5 was synthesized before the last edits to the collapse, store
  and output RTL, so a new build starts again from synthesis. Sign-off's
  rtl check proved the routed netlist against the edited RTL and passed.
- The whole run was stopped, so ``runs/signoff.csv`` has no figures of the
  top, and gatesim, goals and mutants are not judged on this layout. The
  levels check passed in the separate run of power and IR drop.
