Slew on the lane's test nets
============================

The first quick sign-off of a routed lane (lane route 4, slack and
electrical only) met timing in both modes but failed the 100 ps slew limit
on 14 pins, the same ones in func and shift::

   fail slew/func/SS: 14 pins over; worst g_level[0].u_level.u_word_gate.u_cell/SE 0.1759 ns
   fail slew/func/TT: 14 pins over; worst g_level[0].u_level.u_word_gate.u_cell/SE 0.1165 ns

Every pin over the limit is fed by ``test_mode`` or ``scan_en``. One BUFx2
drove the test enable of 13 clock gates spread over the channel. The flow
times the lane with the functional constraints, which hold both inputs at 0
by case analysis. Repair therefore never looks at their nets, and timing
repair takes out their buffers because nothing on a constant net is timed.
Sign-off still holds these nets to the slew limit in every mode.

We tried three fixes, each in a full run.

==============  ==============================================  ==========  =============
Run             Test nets                                       Pins over   Worst, SS
==============  ==============================================  ==========  =============
lane route 4    left to the flow                                14          175.9 ps
lane route 5    repaired with the case analysis lifted, before  14          178.3 ps
                timing repair after the tree
lane route 6    as 5, with the buffer trees then kept           51          182.0 ps
                (dont_touch)
lane route 7    repaired with the case analysis lifted after    0           under 100 ps
                timing repair, after the tree and again after
                global routing
==============  ==============================================  ==========  =============

In lane route 5 the timing repair that followed removed 662 buffers, and
the same 14 pins failed again, so we take it that the new buffers were
among them. In lane route 6 the kept trees could no longer
be mended once global routing had lengthened their wires. One of them, a
BUFx3 feeding eight scan enables over 136 um, reached 182 ps.

The flow now lifts the case analysis on ``scan_en`` and ``test_mode`` for one
``repair_design`` after each timing repair, at the clock tree and after
global routing, and then reads the constraints again (``flow/test_nets.tcl``).
After global routing the change is routed incrementally. Lane route 7
passes both checks::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.943 setup_slack_ns=0.018151 hold_slack_ns=0.012178

Not checked by these runs: the slew of the test nets after the top has
added its own wires in front of the lane's pins.
