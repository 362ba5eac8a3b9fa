Top clock trunk on M6 and M7
============================

The top's clock enters at the ``clk`` pin in the middle of the north edge,
and the tree builder grows one tree from it to the 9,205 top flops, the
four lane clock pins and, after the tree is built, the seven SRAM clock
pins. Each lane's flops must land on the top flops' mean within 10 ps at
SS and at FF, so the top's insertion can be no shorter than the lane's own
insertion plus the way from the top's pin to the lane's pin. We looked at
where the top's insertion goes, and tried a trunk on M6 and M7 to shorten
it. The trial shortened it by 111 ps at SS but only by 8 ps at FF, the
lanes then could not be balanced at both corners, and it was reverted.

Figures on the current flow come from two builds of the top over the same
lane, all built from 98ebdc1: the top as it stands (called *base* below),
and the same with the trunk of 6265545 (*trunk*). Arrivals are the flow's
own, at CTS on the placement estimate, at global route on its estimate and
after routing on the flow's extraction, read by ``scripts/clock_split.tcl``
(one session a corner, on ``4_cts.odb``, ``5_1_grt.odb`` or the final
database and SPEF). Routed wire lengths come from
``scripts/clock_layers.py`` on the final DEF.

The lane's own insertion
------------------------

The lane's views session (``views_slow.log``, ``views_fast.log`` and the
``.clock`` files beside the views) gives the arrival at its 7,498 flops
from its clock pin, with the root buffer that 98ebdc1 put beside that pin::

   clock at slow: 7498 flops, mean 290.3 ps, latest register 306.3 ps
   clock at fast: 7498 flops, mean 162.4 ps, latest register 171.5 ps

Before that root buffer (24503db) the figures were 262.5 and 278.6 ps at SS
and 148.8 and 158.2 ps at FF.

Where the top's insertion goes
------------------------------

On base, routed:

===================  ===========================  ==============  ==============  ======
Sinks                Arrival, SS (ps)             Cells, SS (ps)  Wires, SS (ps)  Stages
===================  ===========================  ==============  ==============  ======
Top flops            583.2 (537.7 to 679.2)       522.4           60.7            12.2
Lane clock pins      289.2 (287.5 to 290.9)       252.1           37.1            7
SRAM clock pins      521.0 (506.2 to 531.0)       466.0           55.0            11.9
===================  ===========================  ==============  ==============  ======

At FF the top flops sit at 313.7 ps (258.1 in cells, 55.6 in wires), the
lane pins at 154.1 ps and the SRAM pins at 277.6 ps. So the insertion is
buffers, nine tenths of it at SS and four fifths at FF.

The tree builder's own tree has nine stages to a top flop on average, and
the flow puts the flops at 530.0 ps at SS on its estimate
(``cts/macro_clocks.txt``). Global route's preparation then buffers every
clock wire over 80 um, which the builder's wires across the lane channels
and to the SRAM buffers need for their slew::

   [INFO RSZ-0048] Inserted 22 buffers in 16 nets.

These are BUFx3 to BUFx6f (33 to 62 ps each at SS on the global route of
24503db), and a path to a top flop passes 3.2 of them on average (12.2
stages at global route against 9.0 at CTS). The lane pins come three
stages below the root when the tree is built (240.2 ps at SS on our
reading of the same estimate), so on this tree the top's flops can come no
earlier than about 530 ps at SS, the lane's 290.3 ps included.

The long clock wires are already on M6 and M7 today. Of the 5,966 um that
the nets above the register leaves take in the routed base, 84% is on M6
(3,248 um) and M7 (1,756 um), with 620 um on M5 and 294 um on M4. The tree
builder gives its upper nets a rule of double spacing itself.

The trial
---------

The top's own hooks (6265545) did three things, each against something
that the reports showed:

- ``set_routing_layers -clock M6-M7`` before the tree, so that the tree
  builder's estimate prices its trunk on the layers that it is routed on,
  at 11.9 to 12.5 ohm/um against 19.3 on M5.
- No repeaters on the nets that reach only tree buffers. Those got a rule
  of double spacing on M6 and M7 (``create_ndr``, ``assign_ndr``).
  ``repair_clock_nets`` at its own length (180 um) then added one buffer.
- An SRAM's buffer hung from a trunk net more than 80 um away got a driver
  of its own beside the tap (six SRAMs), so that the balance's pads in
  front of that buffer reroute only its wire.

The trunk came out on M6 and M7 (98% of 6,342 um). With wires of up to
298 um and drivers of up to BUFx24, no clock pin was over 74.0 ps at SS
(``clkbuf_2_1_0_clk/A``), against the flow's 70 ps aim and B's 75 ps
limit.

Three earlier forms, built on 24503db, taught the rest:

- A wide rule (0.16 um, the kit's first wide width on M6 and M7) was
  dropped. The extraction rules hold one width for these layers
  (``Metal 6 RESOVER`` has ``WIDTH Table 1 entries: 0.032``), so a 0.16 um
  wire extracts like a 0.032 um one. The same 220 um net read 2,712 ohm
  wide and 2,641 ohm at double spacing.
- Repeaters at 80 um kept on the other clock nets took 6 buffers in 4
  nets, added half a stage to the flops' paths, raised hold buffers at
  global route from 474 to 1,430 and left FF hold at -5.8 ps. That form was
  not routed.
- Without the SRAM feeds the balance's pads rerouted a trunk net above a
  branch of flops, which then read 159.6 ps of slew at an SRAM buffer.

Results
-------

===============================================  =======================  =======================
Figure                                           base (98ebdc1)           trunk (6265545)
===============================================  =======================  =======================
Top flops' mean, SS, CTS (ps)                    530.0                    495.8
Top flops' mean, SS / FF, global route (ps)      657.6 / 359.6            495.6 / 319.1
Top flops' mean, SS / FF, routed (ps)            582.8 / 313.6            471.6 / 305.3
Top flops' spread, SS / FF, routed (ps)          141.5 / 80.0             47.6 / 51.0
Lanes from the top's flops, SS, routed (ps)      -0.4 to +3.1             +18.3 to +21.1
Lanes from the top's flops, FF, routed (ps)      +6.2 to +7.1             -13.7 to -11.0
SRAM lead, SS / FF, routed (ps)                  52.2-76.9 / 28.6-43.1    19.9-162.3 / 8.7-98.0
Hold buffers, CTS / global route / routed        142 / 695 / 850          453 / 1,266 / 1,424
Setup, SS, global route / routed (ps)            -0.0 / -0.0              -0.0 / -0.0
Setup, FF, global route / routed (ps)            +121.3 / +154.4          +100.0 / +122.4
Hold, SS, global route / routed (ps)             +23.3 / +34.7            +26.5 / +34.6
Hold, FF, global route / routed (ps)             +10.3 / +14.8            +10.1 / +13.4
Global route overflow (edges, 1 track each)      13                       7
Cells, global route / routed                     59,873 / 60,053          60,415 / 60,583
Router violations                                0                        0
===============================================  =======================  =======================

The lanes' aim is 4 ps after the top's flops (``LANE_CLOCK_AIM``), and the
spread is the latest top flop less the earliest. From the trunk's balance
report (``route/clock_balance.txt``)::

     u_lane0                                       -15.7 ps from its aim at SS, -32.6 ps at FF
   driver: u_lane0                                       BUFx6f_ASAP7_75t_R       +2.9 ps at SS, -23.5 ps at FF
   slow: flops' mean arrival 471.6 ps
     u_lane0                                       pin 190.1 ps, flops 18.3 ps from the mean (aim +4.0)
   fast: flops' mean arrival 305.3 ps
     u_lane0                                       pin 122.6 ps, flops -13.7 ps from the mean (aim +4.0)

Cause
-----

The trunk took cell delay out of the top's tree and kept its wire delay.
Cell delay at SS is about twice that at FF, and wire delay is nearly the
same at both (98.9 and 97.0 ps on the trunk's flop paths). The top flops'
arrival went from 1.86 times its FF value at SS to 1.54 times, while the
lane's own insertion stays at 1.79 times. Before any pad the lanes were 11
to 16 ps early at SS and 29 to 33 ps early at FF. Every pad and every
driver swap that the balance has moves SS about twice as far as FF, so the
best of them left the lanes 14 to 18 ps from their aim at both corners,
where the window is 10 ps. The base tree, whose insertion is mostly buffers
like the lane's, lands its lanes within 4.4 ps of the aim.

The SRAMs fared no better. ``g_line[0]`` hangs on a tree net, under 80 um
from its buffer, whose loads read up to 73.4 ps, over the 70 ps aim, so
every pad was refused as over its slew limit and it stayed 162 ps ahead at
SS. Two SRAMs fed from their own drivers came 20 ps ahead at SS, against
an aim of 60 +/- 20.

The shorter insertion did not lower hold buffers either. On the lanes of
24503db the trunk had cut them from 2,392 to 577, but the lane root buffer
of 98ebdc1 already took the base down to 850, and the trial came to
1,424. We did not trace which paths took the 574 more.

Decision
--------

The trunk is not kept: it breaks the lane balance at both corners and the
SRAM leads, and costs hold buffers. 073b747 reverts it.

A trunk helps only with a lane feed that scales between corners like the
top's flops, which means wire in front of each lane pin rather than
buffers. The tree builder's own trunk (``clock_tree_synthesis -clk_nets``
below buffers that we place) was not tried, because the tree builder's
options are set in the make include under ``tools/``.

Not checked
-----------

- Sign-off was not run on either build, so the slack above is the flow's
  own, and the deck's via rules on M6 and M7 were checked only by the
  router (no violations).
- Flat timing of the lanes against the top was not run.
- The 530 ps floor rests on the estimate at CTS, not on a routed figure.
