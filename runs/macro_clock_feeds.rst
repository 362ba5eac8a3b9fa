Chains for late SRAM clock pins
===============================

The whole sign-off at 9a376cc (record `stripe starts taken together
<stripe_starts.rst>`_) passed at every level, but our clock pin check failed
at the top in A and B. Two of its SRAM clock pins missed the aim of
60 +/- 20 ps ahead of the flops' mean at SS::

   u_collapse.u_store.g_fine[0].u_sram.u_macro/clk    584.3    31.1  FAIL
   u_collapse.u_store.g_fine[3].u_sram.u_macro/clk    629.4   -14.0  FAIL

The lane passed the same check, but its routed utilization rose to 55.5%,
and about 105 of its hold buffers sat on the write data of one SRAM,
``g_level[2].u_level.g_macro[0]``, where the released lane had none.

Cause
-----

The tree step takes the SRAM clock pins off the net, builds the tree, and
then hangs each pin on a buffer beside it, fed from a tree buffer of its own
whose arrival and distance promise the aim best. Taps are not shared, and
the early taps lie where the tree starts. In the lane the south macros took
the five early leaves, and the north macro of level 2 was left with a late
leaf 30 um away. It landed at 291.5 ps against an aim of 245.8 ps, and the
hold repair of the tree step padded its inputs for that late clock. The
balance after routing brought the pin back to 65 ps ahead, but the padding
stayed.

At the top the east column is far from every early tap. A run of the tree
step that printed each candidate (tap, its arrival, its distance, the pin's
arrival, the aim) showed the tap's wire to the buffer by the pin costing
about 0.5 ps a micron, so the ten candidates for ``g_fine[3]`` landed it
117 to 320 ps late, and the best for ``g_fine[0]`` 66 ps late::

   g_fine[3]  clkbuf_8_1_0_clk  419.5 ps   84.4 um  ->  513.7 ps  (aim 396.4)
   g_fine[3]  clkbuf_6_8_0_clk  343.2 ps  202.6 um  ->  556.9 ps  (aim 396.4)

The balance after routing can only delay a pin, and its feeds from an
earlier tap broke the slew limit, so those two pins stayed late.

Fix
---

A pin that lands more than 20 ps (lane) or 30 ps (top) after its aim from
every near tap now takes a chain of BUFx12f from one of the six earliest
taps within 200 um (lane) or 300 um (top), one buffer every 60 um, the first
beside the tap. Each chain is timed with the placement's parasitics and the
one that lands the pin nearest its aim is kept (commit 3c0e92e). A tap that
feeds a chain sees one buffer input, so it may be shared. In the lane one
SRAM takes a chain, at the top five of seven.

=========================================  =================  =================
Figure                                     9a376cc            3c0e92e
=========================================  =================  =================
Lane, level 2 SRAM at the tree step        291.5 ps           249.3 ps
Lane, hold buffers on that SRAM's inputs   105                20
Lane, hold buffer area                     172.8 um2          168.9 um2
Lane, routed utilization                   55.5%              55.4%
Top, SRAM pins ahead at the tree step      -23.8 to 158.5 ps  93.3 to 119.3 ps
Top A, SRAM pins ahead after routing, SS   -14.0 to 59.0 ps   54.7 to 63.8 ps
Top A, SRAM pins ahead after routing, FF   -4.9 to 39.5 ps    30.8 to 43.2 ps
Top B, SRAM pins ahead after routing, SS   -14.0 to 59.1 ps   54.7 to 63.8 ps
Grade top, SRAM pins ahead, SS             48.9 to 67.1 ps    46.8 to 61.7 ps
Lane A, SRAM pins ahead, SS                56.4 to 67.6 ps    56.8 to 65.2 ps
=========================================  =================  =================

The figures after routing are from ``make clock-pins-LEVEL`` on the final
layouts, before the whole sign-off below. Hold buffer counts and areas come
from a script that follows each hold buffer to the pins it drives, run on
the routed lanes; it is not part of the flow.

The lane's utilization hardly moved. Its other hold buffers grew by about
as much as the SRAM's fell, and most of the growth over the released lane
is the stripe-start RTL itself (about 270 cells). The lane stays over our
band of 53 to 55%, which is listed as pending (the plan, section
Floorplan).

Sign-off
--------

The first whole sign-off of these layouts stopped at the lane: the chain's
buffers and their output nets had the same names, which the routed netlist
can't hold, and every check that reads the netlist failed::

   ERROR: Cannot add cell `\macro_clock_feed_0_g_level_2__u_level_g_macro_0__u_store_u_macro'
   because a signal with the same name was already created

The nets now end in ``_clock`` (commit 37cd448), and all six
configurations were built again from there.
One ``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` at 37cd448 then gave
SIGNOFF PASS for all six (28, 29, 29, 30, 28 and 29 checks) and ended "not
signed off" on three of our own checks::

   floorplan-check-spindle_lane failed
   floorplan-check-spindle_lane_b failed
   flat-timing-grade failed

Every SRAM clock pin is within its aim at both levels of A, B and the
grade. The lane's utilization is the pending row above. The grade's flat
timing misses setup at SS on 14 fused output paths, by 5.6 ps at worst::

   FAIL setup func SS: WNS -5.6 ps, TNS -26.6 ps
   Endpoint: fused_tdata[26] (output port clocked by clk)

That path runs from ``u_output.port_data[26]`` through the port's buffer
and two hold buffers, and its output budget counts from a lane flop's
clock. The grade's run at 9a376cc passed this check; its top was built
anew here with the chains, and the port paths were not looked at further.

=================  ========  =======  ======  =========  ============
Configuration      Setup     Hold     IR      Mutants    Routed cells
=================  ========  =======  ======  =========  ============
spindle_lane       +12.4     +15.2    0.42%   93% / 95%  35,893
spindle_top        0.0       +14.8    2.29%   90% / 80%  62,606
spindle_lane_b     +12.4     +10.2    0.42%   93% / 95%  35,899
spindle_top_b      0.0       +9.8     2.29%   90% / 80%  62,751
spindle_lane_1200  +1.7      +12.1    0.34%   93% / 95%  48,131
spindle_top_1200   0.0       +9.5     1.81%   93% / 80%  69,630
=================  ========  =======  ======  =========  ============

Setup and hold in ps at SS and FF, from sign-off; the top's setup stops at
the scan lockup latches. The release bars, ``make handoff`` and a CI
rehearsal were not run on these layouts.
