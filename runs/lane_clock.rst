Lane clocks against the top's
=============================

Each lane's flops must be clocked within 10 ps of the top's flops' mean at
SS and at FF, as the chip sees them: in flat timing on sign-off's netlists
and parasitics. Top route 28 met that in the clock balance's own reading,
which times each lane through its timing view on the flow's extraction,
but flat timing on sign-off's parasitics put the lanes 8.5 to 14.5 ps early
at SS and 7.0 to 10.8 ps early at FF. Stepping B's ECO also had to upsize
the four lane clock pads from BUFx4 to BUFx8, because the B lane view
allowed only 41.6 ps of transition at the lane's clock pin.

Causes
------

Both come from the lane's own clock input. The tree builder roots the
lane's tree in its middle (``clkbuf_0_clk`` at 57.3, 98.8 um), so the clock
pin on the north edge drove 91 um of wire before the first buffer. The
view derives the pin's transition limit from that wire's slew at the root
buffer, which leaves 66.6 ps of A's 100 ps limit and 41.6 ps of B's 75 ps,
and it folds the wire's RC into a single insertion table and a 13.5 fF pin.
Timed flat, the same wire put the lanes about 6 ps earlier than the
balance read them through the view (route 28, flow extraction both ways):

=============================  ==================  ==================
u_lane0 flops from the top's   SS                  FF
=============================  ==================  ==================
Balance, view                  -4.8 ps             -0.1 ps
Flat, flow's extraction        -10.8 ps            -7.8 ps
Flat, sign-off's parasitics    -14.5 ps            -8.5 ps
=============================  ==================  ==================

The rest is extraction. Sign-off reads the DEF into another version of the
extractor and extracts it again with the same rules; there the top's
flops come 4.7 ps later at SS and FF, and each lane's flops up to 2.8 ps
earlier against its clock pin, than in the flow's own extraction.

Fixes
-----

The lane now puts a BUFx12f beside its clock pin, right after the tree is
built, and that buffer drives the wire to the root (lane route 11):

==========================  =================  =================
Lane view, clock pin        lane route 10      lane route 11
==========================  =================  =================
Capacitance (SS)            13.5 fF            2.3 fF
Transition limit, A view    66.6 ps            99.5 ps
Transition limit, B view    41.6 ps            74.5 ps
Flops' mean, SS / FF        262.5 / 148.8 ps   290.3 / 162.4 ps
Latest register, SS / FF    278.6 / 158.1 ps   306.3 / 171.5 ps
Lane setup slack (SS)       +5.5 ps            +12.3 ps
==========================  =================  =================

On the first top built over it (top route 30 without an aim), the balance
and flat timing on the flow's extraction agreed within 2.7 ps, and the
remaining gap to sign-off's parasitics was the extraction's: the lanes at
-11.2 to -9.7 ps at SS and -1.3 to -0.3 ps at FF. The balance therefore
aims each lane 4 ps after the top's flops at SS and at FF
(``LANE_CLOCK_AIM``), the gap measured there.

The balance has a second move for a lane that no pad brings within its
5 ps tolerance. The cell that drives the pin alone, its first pad or a tree
buffer, tries other sizes and threshold voltages in place
(``CLOCK_DRIVER_SWAPS``), since these move SS and FF by different amounts
where an added buffer moves both alike. In that first route 30 build it
took u_lane0 and u_lane1 from a BUFx6f in RVT (+4.1 ps at SS, +7.6 ps at
FF) to the same size in LVT (-3.9, +4.2); from the route's balance report::

   driver: u_lane0      BUFx6f_ASAP7_75t_L       -3.9 ps at SS, +4.2 ps at FF
   kept driver: u_lane0      clock_pad_u_lane027165 BUFx6f_ASAP7_75t_L

With the aim, top route 30 landed every lane on its pads alone (a BUFx6f
for lanes 0 and 1, two for lanes 2 and 3), so the move found nothing to do
there. A swap of threshold voltage moved SS about 2.4 times as far as FF
(BUFx4 RVT to LVT: -10.9 ps at SS, -4.5 ps at FF), against about 1.9 times
for an added buffer. The two together can shift a lane by a few ps between
the corners, which is less than route 29's u_lane2 needed (13.0 ps early at
SS and 4.2 ps late at FF); that case was not met again.

Result
------

The clock-pin check now reports both readings and holds each to 10 ps.
Flat timing on sign-off's parasitics of top route 30 (func, from
``make clock-pins-spindle_top`` on ``signoff run --only parasitics`` of both
levels)::

   PASS lane_clock func SS: u_lane0 flops -3.1 ps from the top's (window 10 ps)
   PASS lane_clock func SS: u_lane2 flops -3.3 ps from the top's (window 10 ps)
   PASS lane_clock func FF: u_lane3 flops +3.2 ps from the top's (window 10 ps)

================================  ================  ================  ================
Lanes' flops from the top's       top route 28      top route 30      top route 31
================================  ================  ================  ================
Balance, view, SS                 -4.8 to +0.4 ps   -0.4 to +3.1 ps   -1.6 to +2.1 ps
Balance, view, FF                 -1.5 to +2.7 ps   +6.2 to +7.1 ps   +3.4 to +4.4 ps
Flat, sign-off's parasitics, SS   -14.5 to -8.5 ps  -3.3 to -2.7 ps   -3.4 to -2.9 ps
Flat, sign-off's parasitics, FF   -10.8 to -7.0 ps  +1.9 to +3.2 ps   +1.3 to +2.7 ps
Top flops' mean, SS / FF          685.7 / 363.4 ps  582.8 / 313.6 ps  583.6 / 314.4 ps
Top hold buffers                  3,629             850               892
Top routed cells                  63,723            60,053            60,095
B's ECO, clock cells resized      4 (lane pads)     0                 0
================================  ================  ================  ================

Route 31 adds the port register moves (port clocks record), and its
figures come from the release run at 8a98fd7 (the clock-pin check; the
balance's own means from its report).

The top's insertion fell by about 100 ps and its hold buffers by three
quarters. The lighter lane pins (2.3 fF for 13.5) and the lanes' longer
insertion leave the top's tree less to build towards them, and the edge
rows went at the same time (outline record), so the two causes are not
separated here.

Open
----

- The aim is a measured constant. A layout change that moves the
  extraction gap needs it measured again; the clock-pin check's flat
  sessions show it.
- The driver swap could not mend a lane as far apart between the corners
  as route 29's u_lane2.
