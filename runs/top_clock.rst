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
- The router's repair then mends the paths that moved, with 5 ps of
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

Port registers and lane means (top route 28)
--------------------------------------------

Top route 27 failed sign-off's port skew by 0.26 ps::

   fail port_skew/func/SS/clk: 0.047413 ns (at most 0.04715), u_reset.g_exposure[2].u_port_sync.sync_rst_n$_DFF_PN0_/CLK at 0.695, mean 0.6476; 1 of 41 port registers over

The mean in that line is the mean of all 9,221 clock sinks, and the 41
registers are those on the clk ports' data paths: the output stage's 36
flops on the fused stream and the five reset synchronizers whose outputs
gate ``exp*_tready`` and ``fused_tvalid``. The tree had put them anywhere in
its own spread of 637 to 737 ps (flow extraction, SS): the output stage 27
to 29 ps early, two synchronizers 46 and 48 ps early and one 47 ps late. No
step held them to the mean.

Cause and fix. The balance now takes these registers, found by walking the
data paths of the ports in ``PORT_CLOCK_PORTS``, as a last phase after the
SRAMs and the lanes, with the same pads, and pads each that lies more than
``PORT_CLOCK_SPREAD`` (30 ps) from the flops' mean at SS or FF. Three
synchronizers took pads: a BUFx4 and a BUFx2 for the early two, and a
BUFx4 and BUFx12f fed from an earlier tap for the late one.

The same run aims each lane at the mean of its flops, derated, where it had
aimed the view's ``max_clock_tree_path``: that table gives the latest
register without derates. The lane views now come with the session's clock
figures (``spindle_lane_CORNER.clock``: 7,498 flops, mean 262.5 ps, latest
278.6 ps at SS, from the views session without a driving cell). The latest
register is 16.1 ps after the mean at SS and 9.3 ps at FF, and the derate adds
5%, so the two errors had cancelled to about 2 ps. The kept pads did not
change.

With the port registers padded, the tready ports lost setup slack in the
flow's own timing (exp2 -52.1 ps, exp3 -41.1 ps before the routed repair).
Each of the four tready ports was driven by a chain of two to five hold
buffers with 50 to 120 ps of hold slack to spare at FF. A new step after the
balance (``flow/port_holds.tcl``) takes out the buffer that drives such a
port while its setup slack is under 100 ps and its hold slack over 50 ps,
one a round: 12 buffers in five rounds. Flat timing of top route 27 had
missed on this path by 2.2 ps, with the capture reference inside a lane.

==================================  =================  =================
Figure (sign-off's own timing)      top route 27       top route 28
==================================  =================  =================
Port skew, func SS                  47.4 ps (fail)     31.4 ps
Port skew, func FF                  31.4 ps            14.8 ps
Setup, exp2/exp3_tready, SS         +72.4 / +59.5 ps   +122.8 / +153.4 ps
Hold, exp2/exp3_tready, FF          +136.9 / +137.0    +89.8 / +86.1 ps
Flat timing, func SS                -2.2 ps (fail)     0.0 ps, boundary
                                                       +59.3 ps
Hold, func FF (sign-off)            +12.9 ps           +12.9 ps
IR drop VDD / VSS                   1.55% / 1.58%      1.55% / 1.58%
==================================  =================  =================

The sign-off figures of top route 28 come from ``signoff run
signoff/spindle_top.toml --only parasitics,slack,clocks,electrical,ir`` on the
working build (commit 59ab9d1), and flat timing from ``make flat-timing`` on
that run's netlist and parasitics with lane route 10's. Its lines::

   pass port_skew/func/SS/clk: 0.031428 ns (at most 0.04715), u_reset.g_exposure[2].u_port_sync.sync_rst_n$_DFF_PN0_/CLK at 0.679, mean 0.6476; 0 of 41 port registers over
   PASS boundary_setup func SS: worst 59.3 ps, from u_lane2/u_input.in_tready$_DFF_P_/QN to exp2_tready
   PASS boundary_hold func FF: worst 23.1 ps, from exp3_tdata[4] to u_lane3/u_input.taken_data[4]$_DFF_P_/D

Flat timing still puts the lanes' flops 8.5 to 14.5 ps before the top's at
SS, where the flow puts them within 5 ps. Most of it is extraction: the
top's flops have a mean of 685.7 ps with the flow's extraction and 692.9 ps
with sign-off's, while lane0's flops move from 680.9 to 678.4 ps.

Open
----

- The balance is a search over whole buffers on a tree that the builder
  lays out differently whenever the lane's views change, so a later layout
  may need more rounds. Two SRAMs sit 17 and 16 ps from their aims at SS.
- The routed repair after the balance raised the top's hold buffers from 824
  to 3,637 (0.8% to 3.3% of cell area), because it pads every end under the
  10 ps hold margin that the B stepping's uncertainty asks for.
- In flat timing the lanes' flops arrive 8.5 to 14.5 ps before the top's at
  SS, where the flow's extraction puts them within 5 ps; the top's flops read
  about 1% later with sign-off's extraction than with the flow's. The
  balance aims with the flow's.
- The top's insertion delay is about 690 ps at SS. A trunk on the upper
  layers was not tried.
