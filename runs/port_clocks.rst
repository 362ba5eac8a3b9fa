Port registers on the top's tree
================================

Sign-off holds the 41 registers on the data paths of the ``clk`` ports to
5% of the period (47.15 ps) from the mean clock arrival at every corner.
The clock balance brings them within 30 ps of the flops' mean after
routing, but its pads can only delay a register, and for a late one it can
only hang a pad on an earlier tap of the tree, which draws a long wire.

Cause
-----

Top route 30 (edge rows removed, the lane's root buffer, lanes aimed for
sign-off's extraction) came out with the top's flops 100 ps earlier than
route 28 (583 against 685 ps at SS), but not the fused output's registers
by the south-east corner nor two exposure reset synchronizers on the south
edge under lanes 2 and 3. Before the balance they lay up to 90.8 ps after
the mean at SS, and every tap pad either overshot or broke the 70 ps clock
net slew. The sign-off run of route 30 failed::

   fail port_skew/func/SS/clk: 0.072662 ns (at most 0.04715), u_reset.g_exposure[2].u_port_sync.sync_rst_n$_DFF_PN0_/CLK at 0.622, mean 0.5493; 35 of 41 port registers over

Thirty-one of them sat on one leaf net (``clkbuf_leaf_37``, 49 clock pins,
63.7 ps from its input at SS).

Fix
---

The balance gets two moves for a port register that is late at SS, both
ahead of its pads (top route 31):

- The register's clock pin moves, alone, to the leaf net within 60 um whose
  registers the clock reaches nearest the flops' mean at SS and FF, at most
  two to a leaf. It keeps its edge, since every leaf net drives registers
  on ``clk``. On route 31 this moved 37 registers; the two reset
  synchronizers found no earlier leaf.
- Those still late share a chain of BUFx8 from a tap of the tree driven by
  a BUFx10 or stronger: the head beside the tap, a stage every 100 um, the
  tail among them (within 60 um of each other). Each of the eight taps
  nearest in estimated arrival is tried, and the chain keeps the tap that
  lands the group nearest the mean within the slew limits, or the group
  goes back to its leaves. A first chain of one buffer by the registers
  left the tap's long wire at 140 ps of slew on one synchronizer, and a
  chain whose buffer shared its name with its net made sign-off find those
  nets without parasitics, since a Verilog netlist can't hold both.

From the balance report of route 31::

   feed: port_clock_feed_0_5, 17 registers, 2 stages from clkbuf_7_4_0_clk/Y: -12.5 to -11.4 ps at SS
   feed: port_clock_feed_1_5, 1 registers, 4 stages from clkbuf_5_5_0_clk/Y: -4.7 to -4.7 ps at SS
   feed: port_clock_feed_2_4, 1 registers, 3 stages from clkbuf_6_3_0_clk/Y: -21.4 to -21.4 ps at SS

The early ones then take pads as before. Sign-off of route 31, built at
commit 8a98fd7 (``signoff run --only parasitics,clocks,electrical,slack``,
in a folder of its own)::

   PASS  clocks       16 of 16 items passed
   PASS  slack        42 of 42 items passed

=================================  ======================  ======================
Top, 41 port registers             route 30                route 31
=================================  ======================  ======================
Before the balance, SS (flow)      -27.9 to +90.8 ps       -27.9 to +90.8 ps
After the balance, SS and FF       -21.9 to +68.9 ps       -28.5 to +20.1 ps
Sign-off port skew, func SS        72.7 ps (fail)          26.8 ps
Sign-off setup / hold              0 / +14.8 ps (flow)     0 / +14.6 ps
Routed cells                       60,053                  60,095
=================================  ======================  ======================

Route 30's port skew is from its sign-off run, which was stopped after
that failure; route 31's figures are from the run above.

Open
----

- Whether the leaves by the fused port come out late depends on the tree
  that the builder makes; the moves mend it after routing, where a tree
  built with those registers in mind would not need them.
