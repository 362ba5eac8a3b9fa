First placement of both levels
==============================

The lane and the top were taken through global placement on the designed
floorplan (RTL of commit 23ca04e, flow of commit f7d7d78): scan flops swapped
in after the floorplan, chains stitched by location, the top with the
placed lane's abstract.

.. image:: spindle_top_placed.png
   :width: 600

The lane's cells (5,025 um2 after the scan swap and repair) did not fit the
plan's 107 um outline at 54%, so the lane was widened to 119.232 x 190.08 um
and the top to 617.76 x 308.88 um (the plan, section Floorplan). The lane
places at 49.2% of its core less the macros, which leaves room for the tree
and routing repair.

The lane misses by 40.5 ps, and every path of its worst group starts at
``rst_n``, whose 555 ps input budget leaves about 330 ps to fan out to about a
thousand flops::

   555.0  555.0 ^ input external delay
   924.7   data arrival time
   -40.5   slack (VIOLATED)
   Endpoint: u_ctrl.next_row[12]$_SDFFE_PP0P_

The top misses by 190.8 ps on ports: ``fused_tready`` (470 ps budget) runs
through the output FIFO's pop logic and read mux (-191 ps), and the reset
gating of ``expK_tready`` and ``fused_tvalid`` comes from the synchronizer at
the west end to the south pins (-152 and -124 ps). Register to register the
top is at -35 ps, in the collapse's vertical tap select and three-input add.

=====================  ============  ==============
Figure                 Lane          Top
=====================  ============  ==============
Cells (no taps)        31,961        59,736
Cell area (um2)        5,025         8,304
Utilization            49.2%         10.0%
WNS / TNS func (ps)    -40.5 / -474  -190.8 / -3,565
SLVT                   0%            0%
=====================  ============  ==============

Fixes that follow, all at the cause: a flop at the lane's ``rst_n`` input
with the top's reset tree one stage shorter for the lanes, a registered
ready at the fused output, a reset synchronizer for each port group by its
pins, and a pipeline stage in the collapse's vertical taps. In func mode the
scan paths (lockup latch to ``scan_out``, lane ``scan_out`` to the next scan
input) showed -582 ps and need constraints that follow the modes. Not run:
clock tree, routing, hold repair.
