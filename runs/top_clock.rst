Clock balance after routing
===========================

Top route 7 had its SRAM clock pins -28 to +133 ps around their 60 ps lead
at SS, and ``u_lane1``'s second balance buffer overshot by about 20 ps.
Both were set before routing on estimates of the clock wires. On the first
top at the new outline, the tree builder's placement estimate put the top's
flops at a mean of 592 ps at SS, global-route parasitics at 789 ps, and
extraction at 685 ps. Leaf nets run on M2 and M3 while the estimate prices
clock wires as M5, and global routing overstates the long wires, so neither
estimate can place a tap within a few ps. The lane pins had been balanced to
the latest lane on the placement estimate, and after routing the lanes' flops
sat 9 to 22 ps after the top's.

Fix
---

The balance now runs after detailed routing, on extracted parasitics
(``flow/clock_balance.tcl``, the detailed route's hook):

- The SRAMs are hung 60 ps earlier than their aim at the tree (40 ps in the
  lane), so that after routing they are early and can only need delay.
- A lane's flops are aimed at the top flops' mean through the insertion
  delay of the lane's view (the rise of ``max_clock_tree_path`` on ``clk`` at
  the pin's slew). Flat timing of top route 13 put the lanes' flops within
  1 ps of that sum.
- Each round, every pin that is off tries the next pad from a list: one to
  three buffers in front of it, in five sizes. A late pin is fed from a tap
  of the tree chosen by its extracted arrival (TAP) or from the stage above
  its own (UP). A pin keeps the pad that lands it nearest its aims, judged
  at the worse of SS and FF, and only the pads move and are routed.
- laypnr's routed repair then mends the paths that moved, with 5 ps of
  setup and 10 ps of hold margin.
- The SRAMs are balanced first and the lanes after.

The tree builder also changed to CKINVDC inverters in some runs, which the
SRAM hang had not counted as tree stages (FLW-0933). The tree walk now
counts them, and UP goes up two stages through an inverter.

A pad fed from far up the tree first left its tree net at up to 161 ps,
over A's 100 ps limit, and the routed repair does not look at clock nets.
Clock nets over 70 ps at SS now get the next stronger driver of their kind,
in place, before the balance (a stronger driver moves the flops' mean) and
once more after it, and a pad that leaves any of its nets over 70 ps is not
kept. A two-buffer pad fed from a tap puts its first buffer by the tap's
driver, so that it drives the long wire.

Runs
----

A buffer costs 40 to 50 ps at SS, so the first balance, one BUFx4 at a
time, left the lanes at -12 to +19 ps. Sizes (BUFx2 to BUFx6f) and pairs
brought them within 5 ps, but the tree that the builder made changed with
every new lane view, and a pin that was late had no remedy. Taps chosen by
extracted arrival mended the late SRAMs, and balancing the SRAMs before the
lanes kept an SRAM's pad on a shared tree net from moving the lanes.

==========================  ==========  ===============  ===============  ===============  ===============
Run                         Balance     Lanes SS (ps)    Lanes FF (ps)    SRAM lead SS     SRAM lead FF
==========================  ==========  ===============  ===============  ===============  ===============
top route 7 (before)        placement   -17 to +5        -8 to +4         -28 to 133       -6 to 73
first at the new outline    placement   +9 to +22        not read         not read         not read
one BUFx4 at a time         routed      -12 to +19       -13 to +8        25 to 74         16 to 40
sizes and pairs, SS only    routed      -3 to 0          -8 to -3         28 to 74         22 to 36
TAP and UP, both corners    routed      -7.2 to -4.0     -2.0 to +2.5     33.4 to 69.8     20.0 to 41.7
clock nets at 70 ps,        routed      -2.8 to +2.4     -3.4 to +0.8     43.3 to 66.6     15.2 to 40.9
SRAMs first (top route 27)
==========================  ==========  ===============  ===============  ===============  ===============

The fourth row is the run that had a pad's net at 161 ps. The last row is
top route 27, the layout that the closure signs off, read by
``make clock-pins-spindle_top`` on the final database, where all 22 items
pass at both corners::

   PASS lane_clock spindle_top SS: u_lane0/clk ... its flops at 683.2 ps, -2.8 ps from the top flops' mean (within 10)
   PASS lane_clock spindle_top FF: u_lane1/clk ... its flops at 360.1 ps, -3.4 ps from the top flops' mean (within 10)
   PASS sram_clock spindle_top SS: u_collapse.u_store.g_fine[2].u_sram.u_macro/clk at 642.6 ps, 43.3 ps ahead of the flops (aim 60 +/- 20)
   PASS sram_clock spindle_top FF: u_collapse.u_store.g_fine[2].u_sram.u_macro/clk at 348.3 ps, 15.2 ps ahead of the flops (aim 33 +/- 20)

In the lane (lane route 10) the SRAMs lead by 47.4 to 65.6 ps at SS and 23.2
to 31.2 ps at FF.

Open
----

- The balance is a search over whole buffers on a tree that the builder
  lays out differently whenever the lane's views change, so a later layout
  may need more rounds. Two SRAMs sit 17 and 16 ps from their aims at SS.
- The routed repair after the balance raised the top's hold buffers from 824
  to 3,637 (0.8% to 3.3% of cell area), because it pads every end under the
  10 ps hold margin that the B stepping's uncertainty asks for.
- In flat timing of the final layouts the lanes' flops arrive 8.5 to
  14.5 ps before the top's at SS, where the lane view's insertion puts them
  within 3 ps; the view has drifted from the lane's own tree by about 10 ps
  (runs/closure_signoff.rst, section Own checks).
- The top's insertion delay is about 690 ps at SS. A trunk on the upper
  layers was not tried.
