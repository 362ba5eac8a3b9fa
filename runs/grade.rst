1.2 GHz grade: closing 833 ps
=============================

The grade builds the released RTL into the released outlines at an 833 ps
clock (the plan, section The 1.2 GHz grade). The trial (`grade trial
<grade_trial.rst>`_) put the released layout's lane weight datapath at
-97.7 ps and the top's worst path at -92.4 ps, as the design review's G2
expected, while the grade's first placement of the lane met the clock on
estimated parasitics. Six layouts of the top and four of the lane followed.
Each paragraph below gives one cause and its fix. Figures are sign-off's
(``signoff run --only slack,electrical``, each with its own output folder)
unless they are marked as the flow's final report.

Attempts
--------

**1. Provisional budgets, LVT clock pads (de545f8).** The lane's port
budgets were the released ones less 55 ps each, half of the 110 ps. Sign-off
of the lane read setup +2.7 ps and hold -0.9 ps::

   fail hold/func/FF: -0.000868 ns, cfg_data[0] to u_table.data[0]$_DFF_P_/D

The table's registers sit behind clock gates and are clocked 34 ps after
the mean at FF, so a ``cfg_*`` input with 0 ps minimum delay needs about
50 ps of padding, and 198 ps inside the lane left no room for it at SS. At
the top the lane clock pads were LVT, as were the rest of the grade's
cells. They left the lanes 7 ps early at SS and 12 to 17 ps late at FF, and
the top padded ``exp2_tdata`` with an 86 ps hold buffer on its way to the
late lane::

   fail setup/func/SS: -0.001244 ns, exp2_tdata[11] to u_lane2/in_tdata[11]

**2. Budgets from measured parts, RVT pads (c729602).** The budgets were set
from both sides' parts measured in flat timing of release 1.1 (the plan,
section Lane port budgets at 833 ps). With ``cfg_*`` at 560 ps the lane still
missed by 3.7 ps at ``cfg_addr[5]`` in the flow. At 510 ps, and 560 ps for
the stream, it has room to pad hold, and it met sign-off at +9.7 ps and
+12.0 ps; the top's attempts 3 to 5 read that lane. With the released RVT
pads, over the 560 ps lane, the top's timing passed, but the lanes
moved to 6 to 15 ps late at SS and 4 to 10 ps early at FF. The delay that a
lane's pin lacks before the balance scaled between the corners by 2.8 in
the first layout and by 1.2 in the second, where any one buffer scales by
1.5 to 2.

**3. Pads of all flavours (c729602).** The balance got RVT, LVT and SLVT
pads, but in the next layout the lanes came out of the tree 92 to 132 ps
early at SS and the three-deep pads could not reach them. The top's earlier
hold repair had put eleven buffers between ``u_lane3/in_tready`` and
``exp3_tready``, behind the port's own buffer, where the trim of surplus
hold buffers did not look (flow's final report)::

   -207.3 u_lane3 exp3_tready

**4. Four-deep pads, trim through port buffers (53653e3).** The lanes
landed within 8 ps of the top's flops, but the ``fused_tready`` paths
missed::

   fail setup/func/SS: -0.012875 ns, fused_tready to u_output.port_data[16]$_DFFE_PP_/D; 38 of 20582 endpoints miss

In the flow these paths had 0.4 ps of setup and 0.6 ps of hold, a window
of about 1 ps that the routed repair could not widen. The port budgets
count from a register at the mean clock arrival, whose clock path shares
nothing with the capturing register's, so the 5% derate takes about 10% of
the top's 670 ps insertion at SS. On top of that, every ps of hold padding
at FF costs 2.2 ps at SS in RVT buffers. Sign-off's extraction also read
the reference register 14.6 ps later than the flow did (682.0 against
667.4 ps), while the mean of all the top's flops moved only 5 ps.

**5. No RVT buffers or delay cells at the top (53653e3).** Barred from use,
the tree and the hold padding became LVT and SLVT. The top's flops came to
565 ps at SS and one endpoint missed by 8.3 ps::

   fail setup/func/SS: -0.008346 ns, fused_tready to u_output.last_taken$_SDFF_PP0_/D; 1 of 20582 endpoints miss

The lanes, whose own trees were still RVT, were now 5 to 12 ps late at SS
and 7 to 13 ps early at FF, since the two trees no longer scaled alike.

**6. LVT trees at both levels (53653e3).** The lane's buffers and delay
cells are barred too, its root buffer and SRAM pads are LVT, and the top's
long clock wires, whose buffers the clock-net repair picks without regard
to the cells barred from use, are swapped to LVT in place. The lane's
insertion fell from 328 to 280 ps at SS and the top's flops to 515 ps.
Sign-off passed the timing of both levels::

   spindle_lane_1200: figures: period_ns=0.833 setup_slack_ns=0.00723 hold_slack_ns=0.011976
   spindle_top_1200:  figures: period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.011556

The top's setup slack of 0 is at the scan lockup latches, which borrow
time, as in release 1.1. The lanes sit 6 to 10 ps after the top's flops at
SS and 6 ps before to 2 ps after at FF in the flow's balance.

**7. Feeds for late SRAMs, SLVT feed buffers (5244f27).** Attempt 6 left
two items open (below): the reset synchronizer of exposure 2, which
sign-off counts as a port register, 60.5 ps after the port registers' mean,
and the SRAMs ``g_fine[0]`` and ``g_fine[3]`` late of their aim. Both had
the same cause: the tree had no early tap near them, and every pad fed
from an earlier tap drove one long wire and broke the 70 ps clock net slew
limit. Late port registers already had a way round that, a feed: a chain
of BUFx8 from a strong tap, one stage every 100 um, so that no stage drives
a long wire. For the synchronizer, all eight taps tried gave +70 to +140 ps
with the released RVT BUFx8, which take about 10 ps a stage more at SS
than SLVT ones. The grade's feeds are SLVT, and late SRAMs get a feed of
their own into their macro clock buffer (``MACRO_CLOCK_FEED``, unset for A
and B), kept only where it lands them nearer their aim. From the balance's
report::

   feed: sram_clock_feed_0_3, 2 SRAMs, 3 stages from clkbuf_5_3_0_clk/Y: +7.5 to +7.8 ps at SS
   feed: port_clock_feed_0_3, 1 registers, 4 stages from clkbuf_8_3_0_clk/Y: +0.0 to +0.0 ps at SS

The same rebuild gave the lanes two-stage SLVT pads in steps of one size,
since an SLVT pad's delay scales least between the corners: ``u_lane1``,
which one RVT pad had left 9.6 ps from its aim at FF, took
BUFx3+BUFx4 SLVT.

==============================  ==================  ==================
Flow's balance, after routing   Attempt 6           Attempt 7
==============================  ==================  ==================
``g_fine[0]``, ahead of mean    -39.1 ps            51.6 ps
``g_fine[3]``, ahead of mean    0.2 ps              51.0 ps
other SRAMs, ahead of mean      51.6 to 53.6 ps     52.3 to 54.0 ps
synchronizer, exposure 2        +53.9 ps            -0.5 ps
lanes from aim at SS            +2.4 to +6.0 ps     +2.3 to +5.7 ps
lanes from aim at FF            -9.6 to -2.4 ps     -6.1 to -1.8 ps
top setup / hold, flow final    0 / +11.6 ps        0 / +11.6 ps
==============================  ==================  ==================

SRAM aims are 60 ps ahead at SS and 33 ps at FF, within 20 ps; the
lanes' aim is +4 ps at both corners.

=======  ==================  ==================  ===========  ==============
Attempt  Lane setup / hold   Top setup / hold    Top flops    Lanes to top
         (ps)                (ps)                at SS (ps)   flops SS, FF
=======  ==================  ==================  ===========  ==============
1        +2.7 / -0.9         -1.2 / +10.5        689          -9..-5, +12..+17
2        -3.7 (flow)         0 / +7.9            615          +6..+15, -10..-4
3        +9.7 / +12.0        -207.3 (flow)       671          -28..+9, -23..-4
4        same lane           -12.9 / +10.6       678          -2..+8, -6..+1
5        same lane           -8.3 / +10.7        565          +5..+12, -13..-7
6        +7.2 / +12.0        0 / +11.6           515          +6..+10, -6..+2
7        same lane           0 / +11.6           515          +6..+10, -2..+2
=======  ==================  ==================  ===========  ==============

The top's flop mean and the lanes' offsets are the flow's, after its clock
balance, at SS (the lanes' against the top's flop mean, the released 4 ps
aim included). Attempt 4's mean comes from an OpenSTA session on the flow's
parasitics, which leaves out clock gates as the flow's report does.

Cells, Vt and hold buffers
--------------------------

Synthesis maps to LVT and SLVT, and layout moves cells to RVT wherever
slack allows, so most of each level ends as RVT. From the targets check on
the grade's final layouts (``make targets-spindle_lane_1200
targets-spindle_top_1200`` at 53653e3):

==========  ==============  =============  ====================  ====================
Level       Cells           SLVT           LVT / RVT             Hold buffers
==========  ==============  =============  ====================  ====================
lane A      35,203          0%             11.3% / 88.7%         released, under 10%
lane 1200   46,303          10.3%          13.4% / 76.3%         3,258, 3.94% of area
top A       60,095          0%             released mix          892, 0.8% of area
top 1200    66,679          13.5%          36.1% / 50.5%         2,232, 1.78% of area
==========  ==============  =============  ====================  ====================

The top's synthesized count is 43,131 at 833 ps (40,321 LVT, 2,807 SLVT and
the RTL's 3 RVT clock gates), against 42,208 at 943 ps and sign-off's size
bar of 45,000. Nothing was padded or cut for it.

Grids and power
---------------

The grid study (`grade grid <grade_grid.rst>`_) found the lane's rows east
of the west SRAM column fed from one side only. With one more M5 pair there
and the top's M8 and M9 at half the pitch, sign-off's drop of the grade's
lane is 0.36% (0.46% in release 1.1) at 64.8 mW (56.9 mW), from its run at
commit 53653e3 recorded in ``runs/signoff.csv``. The hand-off reports, at
the workload's activity at 833 ps and on their own feeds, give 0.42% in the
lane and 1.23% at the top (``make handoff-1200``), against 0.50% and 1.32%
for release 1.1.

SRAM paths
----------

The SRAM views are typical only, so these figures are estimates. On the
grade's signed-off lane (``make grade-trial-signed-spindle_lane``), reads
have 438.2 ps of setup slack and writes 176.4 ps. With a 30% late derate
on the SRAMs in place of 10%, reads keep 394.6 ps. The derate does not
move the writes, since it scales the SRAM's delays and not its setup check.

Whole sign-off of attempt 6
---------------------------

The lane signs off (``signoff run signoff/spindle_lane_1200.toml -j 6
--record``, started at 53653e3)::

   SIGNOFF PASS spindle_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top passes 28 checks and fails one item (``-j 8 --record``, started at
6a0d3e6 on the same layout)::

   fail port_skew/func/SS/clk: 0.060454 ns (at most 0.04165), u_reset.g_exposure[2].u_port_sync.sync_rst_n$_DFF_PN0_/CLK at 0.5529, mean 0.4924; 1 of 41 port registers over
   SIGNOFF FAIL spindle_top_1200 (not signed off): 28 passed; failed: clocks

The reset synchronizer of exposure 2 clears on ``rst_n``, so sign-off counts
it as a port register. The flow's balance of port registers covers the
stream ports only, and the grade's tree leaves this one 60 ps late at SS.
Two trial builds added ``rst_n`` to the balanced ports, the second with a
rehang distance of 120 um and three stronger pads from an earlier tap. The
balance moved the synchronizer to other leaves, but every pad that landed
it within the limit (+34.3 to +45.4 ps in the balance's rounds) broke the
70 ps clock net slew limit, and the one it kept left it 60.5 ps late. The
item stays open in ``signoff/pending``.

Own checks on the grade's final layouts (``make checks-grade`` steps, on the
layout of attempt 6, which a rebuild at 53653e3 reproduced exactly, DEF
hash dfc63a7c):

============================  ======================================================
Check                         Result
============================  ======================================================
scan shift, both levels       pass, every chain
four-state reset, both        pass
targets, both                 pass (SLVT 10.3% and 13.5%, hold buffers 3.9% and 1.8%)
flat timing, func and shift   pass: setup 0 at the latches (flops met), hold +9.9 ps
at SS and FF                  at FF, crossings +23.4 ps setup and +18.1 ps hold
setup classes, both levels    pass; top flops +12.5 ps, macro inputs +52.6 ps,
                              output ports +65.9 ps at SS
clock pins, lane              pass
clock pins, top               fail: SRAMs ``g_fine[0]`` and ``g_fine[3]`` 39 ps late
                              and 0.2 ps early against an aim of 60 +/- 20 ps early,
                              and ``u_lane1`` 11.0 ps early at FF in flat timing
floorplan, both levels        pass (the lane at 60.4% of its core)
pins match, both levels       pass, every signal pin where release 1.1 has it
============================  ======================================================

The lanes' flops sit +0.7 to +5.1 ps from the top's at SS and -11.0 to
-1.8 ps at FF in flat timing on sign-off's parasitics, with the released
aim of 4 ps. Measured again on this layout, sign-off's extraction reads
the lanes 4 to 6 ps earlier against the top's flops than the flow's balance
does (+6.4 to +10.0 ps at SS and -5.6 to +1.6 ps at FF there), so the aim
of 4 ps holds; ``u_lane1`` misses because the balance left it 9.6 ps from
its aim at FF. The SRAM ``g_fine[0]`` came out of the tree 116 ps after
its aim at SS, although it was hung 120 ps ahead of the flops' mean that the
tree builder estimated. A late pin can only move to an earlier tap, and
every such pad (+66.4 to +144.5 ps in the balance's rounds) either stayed
late or broke the 70 ps clock net slew limit, the same limit that held the
reset synchronizer above. The tree step had hung ``g_fine[0]`` only 29 ps
ahead of the estimated mean, for an aim of 120 ps. A trial with an aim of
240 ps (``MACRO_CLOCK_RESERVE`` 180, not kept) hung it 50 ps ahead and
``g_fine[3]`` 13 ps behind: the tree has no early tap within the hanging
step's reach of those two SRAMs, so the next fix belongs in that step. Their paths meet timing (SRAM writes +52.6 ps, reads
+130.0 ps at SS), so the miss is one of the plan's clock structure, not of
timing.

Whole sign-off of attempt 7
---------------------------

The grade's lane, whose routed DEF attempt 7 left as it was, signed off
again with the release bars on the working build's GDS, and then the top
(``signoff run signoff/spindle_top_1200.toml -j 8 --record`` at a87f849)::

   SIGNOFF PASS spindle_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass port_skew/func/SS/clk 0.0091975 ns (at most 0.04165), u_output.port_data[20]$_DFFE_PP_/CLK at 0.5015, mean 0.4923; 0 of 41 port registers over
   SIGNOFF PASS spindle_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Our clock pin check of the top passes on the record run's parasitics: the
SRAMs sit 51.0 to 54.2 ps ahead of the flops at SS, and the lanes' flops
+1.6 to +4.9 ps from the top's at SS and -6.7 to -1.5 ps at FF in flat
timing. Both rows of ``signoff/pending`` are gone. The release runs and
the rest of the own checks are in `release 1.2 <release_1_2.rst>`_.

==========================  ===================  ===================
Top 1200, sign-off          Attempt 6            Attempt 7
==========================  ===================  ===================
verdict                     FAIL (clocks)        PASS, 29 checks
port skew, func SS          60.5 ps              9.2 ps
setup / hold                0 / +11.6 ps         0 / +11.6 ps
flops' setup at SS          +12.5 ps             +11.9 ps
worst transition            68.1 ps              67.9 ps
IR drop                     1.80%                1.80%
power, TT workload          349.4 mW             349.4 mW
cells                       66,679               66,582
==========================  ===================  ===================

By path class on attempt 6's signed-off top (``make grade-trial-signed-spindle_top``):
blend +12.5 ps, normalization +13.7 ps (coarse) and +15.5 ps (fine),
collapse +16.3 ps, output +100.5 ps, ports +44.2 ps, crossings +65.9 ps,
SRAM writes +52.6 ps and SRAM reads +130.0 ps, +86.4 ps with a 30% derate.
On attempt 7's top, from release 1.2's run at dc3fe50 (the same session
on that run's parasitics): SRAM writes +110.0 ps, since the feeds bring
the late SRAM clock pins earlier, SRAM reads +130.3 ps, +86.7 ps with a
30% derate, crossings +68.8 ps, ports +44.4 ps and the flops as before
(blend +11.9 ps, normalization +13.7 and +15.5 ps, collapse +16.3 ps). The
lane's figures in that run are those above: writes +176.4 ps, reads
+438.2 ps (+394.6 ps at 30%), ports +6.7 ps. The SRAM figures are
estimates, since the SRAM views are typical only.

Power at TT on the workload, from sign-off: the lane 64.8 mW (56.9 mW in
release 1.1) and the top with its four lanes 349.4 mW (306.5 mW), 14% more.
Sign-off's drop is 0.36% in the lane and 1.80% at the top (0.46% and 2.28%
in release 1.1).
