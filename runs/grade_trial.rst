1.2 GHz grade: setup trial by path class
========================================

The 1.2 GHz grade builds the released RTL into the released outlines at an
833 ps clock, with the same 30 ps setup uncertainty, 5% OCV and 10% late
derate on the SRAMs as release 1.1 at 943 ps. Before choosing threshold
voltage and sizing for the grade, we timed two sets of layouts against the
grade's constraints at SS in mode func, split by path class:

* release 1.1's signed-off lane and top, to see where the 110 ps falls on
  the released layout;
* the grade's own first placements, with parasitics estimated from
  placement and ideal clocks.

For the SRAM classes we also timed both with a 30% late derate on the SRAMs
instead of 10%. The SRAM views are typical only, so every SRAM figure here
is an estimate.

Path classes
------------

Each timed path falls in exactly one class, taken in this order:

==========================  ===============================================
Class                       Paths
==========================  ===============================================
SRAM writes                 into an SRAM input pin, from anywhere
Lane-to-top crossings       (top only) into a lane input pin, or out of a
                            lane output pin
Ports                       from an input port, or to an output port
SRAM reads                  from an SRAM clock pin to a flop or latch
Flops, by name              from a flop or latch to a flop, grouped by the
                            first part of the endpoint's name
Lockup latches              from a flop or latch to a scan lockup latch
==========================  ===============================================

At the lane the flops are split into the weight datapath (``u_weight.*``)
and all others. At the top they are grouped by block. The blend has no
``u_blend`` instance: it is the four ``g_slice[N].u_slice`` instances of
``top_blend_slice``, listed as ``g_slice``. The normalization is
``u_normalize_fine`` and ``u_normalize_coarse``. Each table ends with the
level's worst path of all, which must be one of the rows above it. The
``u_apb`` row is timed on pclk (10 ns).

How the figures were made
-------------------------

Every figure comes from commit 66e662e (``scripts/grade_trial.tcl``, run by
OpenSTA, and the make targets in ``scripts/grade_trial.mk``), with the
kit's SS Liberty of RVT, LVT and SLVT and the two SRAM views. The commands
were::

   make grade-trial-placed-spindle_lane grade-trial-placed-spindle_top \
     grade-trial-released grade-trial-release-period \
     BUILD=<release build> TRIAL_GRADE_BUILD=<copy of the grade's build> TRIAL_OUT=<folder>
   make grade-trial-placed-spindle_lane \
     BUILD=<release build> TRIAL_GRADE_BUILD=<copy of the later lane> TRIAL_OUT=<folder>

The inputs, by the start of their SHA-256:

========================================  ================  =====================
File                                      SHA-256           Used in
========================================  ================  =====================
lane sign-off netlist ``final.v``         9be9a03e69dfcf9a  release at 833 ps
lane sign-off ``SS.spef``                 952c8f8b6f1d28d2  release at 833 ps
top sign-off netlist ``final.v``          fb96da3d69aad5b8  release at 833 ps
top sign-off ``SS.spef``                  8eebfe7c17673f45  release at 833 ps
release lane view ``spindle_lane_slow``   b9e23b79b6dfa653  release at 833 ps
grade lane placed DEF                     6073aa11ff29fcf3  grade placed
grade lane placed netlist                 47aafeda7f0d59b1  grade placed
grade top placed DEF                      57ca07ff0da916b0  grade placed
grade top placed netlist                  1ec723a923d9c307  grade placed
grade lane view ``spindle_lane_slow``     811cc2bfad3f65fe  grade placed (top)
grade lane abstract ``spindle_lane.lef``  3052063bb60e042b  grade placed (top)
later grade lane placed DEF               428cff813a9a6503  later lane placement
later grade lane placed netlist           6dd8ad9ba84758bc  later lane placement
========================================  ================  =====================

The grade's build changed while the trial ran, so its place and view folders
were copied first and timed from the copy. The top's placement was built
over the lane view listed, which by the build's file times came from the
first lane placement. A second lane placement appeared during the trial and
is given in a column of its own.

The release layouts are timed with propagated clocks, the port budgets
counted from the built tree's mean arrival as at sign-off. The placed
layouts keep ideal clocks. ``grade-trial-release-period`` times the release
layouts against release 1.1's own constraints, to tie the trial to the
release's figures.

Release 1.1 at 833 ps
---------------------

The lane:

======================  =========  ========  ========================================================================
Class                   Endpoints  Slack     Worst path
======================  =========  ========  ========================================================================
Weight datapath flops   2,937      -97.7     ``u_weight.green_5[0][2]`` to ``u_weight.luma_6[0][7]/D``
Other lane flops        19,557     -68.7     ``g_level[1].u_level.outer_row[12]`` to ``g_level[1].u_level.column_sum[1][10]/D``
Ports                   173        -43.2     ``cfg_data[5]`` to ``u_table.data[5]/D``
SRAM reads              8          +453.3    ``u_weight.g_macro[1].u_store.u_macro/rd_out[146]`` to ``u_weight.rows[146]/D``
SRAM writes             2,112      +135.4    ``g_level[2].u_level.guest_data_select`` to ``g_level[2].u_level.g_macro[0].u_store.u_macro/wd_in[42]``
Lockup latches          16         +211.0    ``u_weight.rows[8]`` to ``scan_lockup_2/D``
======================  =========  ========  ========================================================================

The worst path, from the path report::

                   50.0    1.2  294.9 ^ u_weight.green_5[0][2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                   12.1    0.0 1146.5 ^ u_weight.luma_6[0][7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                         -30.0 1052.1   clock uncertainty
                          20.6 1072.7   clock reconvergence pessimism
                         -23.9 1048.8   library setup time
                                -97.7   slack (VIOLATED)

The top, over the release lane view:

======================  =========  ========  ========================================================================
Class                   Endpoints  Slack     Worst path
======================  =========  ========  ========================================================================
Normalization, fine     882        -74.2     ``u_normalize_fine.reciprocal[4]`` to ``u_normalize_fine.g_channel[1].low_product[24]/D``
Normalization, coarse   906        -12.3     ``u_normalize_coarse.g_channel[0].high_product[8]`` to ``u_normalize_coarse.out_data[9]/D``
Blend (``g_slice``)     5,232      -54.8     ``g_slice[3].u_slice.u_fine.band_delay[3][28]`` to ``g_slice[3].u_slice.u_fine.product[0][15]/D``
Collapse                18,150     -58.8     ``u_collapse.u_fine.u_vertical.stage_odd[0]`` to ``u_collapse.u_fine.u_vertical.partial_b[0][14]/D``
Join                    237        -16.9     ``u_join.row[4]`` to ``u_join.g_level[0].occupancy[5]/D``
Output                  2,040      +16.7     ``u_output.count[0]`` to ``u_output.in_ready/D``
CDC                     145        +139.6    ``u_reset.north_rst_n`` to ``u_cdc.rows_field[5]/D``
Reset                   63         +156.7    ``u_reset.u_core_sync.sync_rst_n`` to ``u_reset.lane_rst_n[3]/D``
APB (pclk)              201        +9450.9   ``u_reset.u_apb_sync.sync_rst_n`` to ``u_apb.requested/D``
Lane-to-top crossings   692        +6.6      ``u_lane0/fine_data[14]`` to ``g_slice[0].u_slice.u_fine.band_delay[0][14]/D``
Ports                   268        -92.4     ``fused_tready`` to ``u_output.last_taken/D``
SRAM reads              7          +67.1     ``u_collapse.u_store.g_fine[2].u_sram.u_macro/rd_out[14]`` to ``u_collapse.u_fine.fine_word[14]/D``
SRAM writes             1,858      +75.0     ``u_collapse.g_writer[3].u_writer.pending_bank`` to ``u_collapse.g_line[1].u_sram.u_macro/wd_in[5]``
Lockup latches          17         0.0       ``u_collapse.g_writer[2].u_writer.leading[0][59]`` to ``scan_lockup_4/D``
======================  =========  ========  ========================================================================

Against release 1.1's own constraints (``grade-trial-release-period``) the
same sessions give the lane's weight datapath +12.3 ps and its worst port
path (``cfg_data[5]``, +11.8 ps), which are sign-off's lane WNS and the
README's lane flop figure. Every lane class loses exactly 110 ps at 833 ps
except the ports, whose budgets were split again for 833 ps: the table
writes' input budget fell from 660 to 605 ps, so ``cfg_data[5]`` loses only
55 ps. At the top, release 1.1's constraints give +35.8 ps on the worst flop
to flop path (``u_normalize_fine``), +17.6 ps on ``fused_tready`` into
``u_output``, +116.6 ps at the lane crossings and 0.0 ps at the lockup
latches, and every class again loses 110 ps, since the top's port budgets
(425 and 470 ps) stay as they are. The README gives the top's flop endpoints
+21.6 ps, which none of these rows reproduces.

The grade's placed layouts
--------------------------

The lane's first placement, and the later one that replaced it in the
build during the trial:

======================  ======  ======  ================================================
Class                   First   Later   Worst path, first placement
======================  ======  ======  ================================================
Weight datapath flops   +37.2   +19.9   ``u_weight.middle_4[0]`` to ``u_weight.red_blue_5[1][14]/D``
Other lane flops        +69.1   +39.2   ``g_level[2].u_level.expand_above[5]`` to ``g_level[2].u_level.expanded[0][7]/D``
Ports                   +17.7   +17.5   ``scan_lockup_3/Q`` to ``scan_out[3]``
SRAM reads              +407.4  +414.0  ``g_level[0].u_level.g_macro[2].u_store.u_macro/rd_out[174]`` to ``g_level[0].u_level.word[174]/D``
SRAM writes             +223.6  +241.6  ``g_level[2].u_level.guest_data_select`` to ``g_level[2].u_level.g_macro[0].u_store.u_macro/wd_in[187]``
Lockup latches          +245.9  +239.7  ``u_input.entries[6][0]`` to ``scan_lockup_1/D``
======================  ======  ======  ================================================

The later placement's worst weight path is ``u_weight.upper_4[1]`` to
``u_weight.red_blue_5[0][14]/D``. Its report shows the carry chain of
full adders, nearly all SLVT, ending in an RVT flop::

                    0.0    0.0    0.0 ^ u_weight.upper_4[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1    0.7   45.5   22.3  115.3 ^ _39060_/CON (FAx1_ASAP7_75t_SL)
                   14.5    0.0  752.2 v u_weight.red_blue_5[0][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                         -31.0  772.0   library setup time
                                 19.9   slack (MET)

The top, over the grade's lane view:

======================  =========  ========  ========================================================================
Class                   Endpoints  Slack     Worst path
======================  =========  ========  ========================================================================
Normalization, fine     882        -21.0     ``u_normalize_fine.reciprocal[1]`` to ``u_normalize_fine.g_channel[1].low_product[27]/D``
Normalization, coarse   906        -22.9     ``u_normalize_coarse.reciprocal[11]`` to ``u_normalize_coarse.g_channel[2].high_product[18]/D``
Blend (``g_slice``)     5,232      -46.6     ``g_slice[1].u_slice.u_fine.band_delay[1][34]`` to ``g_slice[1].u_slice.u_fine.product[0][16]/D``
Collapse                18,150     -56.7     ``u_reset.east_rst_n`` to ``u_collapse.u_coarse.beat_valid/D``
Join                    237        +84.3     ``u_join.row[7]`` to ``u_join.g_lane[0].credit[4]/D``
Output                  2,040      -28.8     ``u_reset.east_rst_n`` to ``u_output.spare_valid/D``
CDC                     145        +149.8    ``u_output.stripe_done`` to ``u_cdc.status[0]/D``
Reset                   63         +209.2    ``u_reset.u_core_sync.sync_rst_n`` to ``u_reset.lane_rst_n[3]/D``
APB (pclk)              201        +9457.8   ``u_reset.u_apb_sync.sync_rst_n`` to ``u_apb.apb_pslverr/D``
Lane-to-top crossings   692        open      see below
Ports                   268        +85.0     ``fused_tready`` to ``u_output.spare_valid/D``
SRAM reads              7          +87.2     ``u_collapse.u_store.u_level1_sram.u_macro/rd_out[29]`` to ``u_collapse.u_fine.u_vertical.pixel_c[29]/D``
SRAM writes             1,858      -3.2      ``u_collapse.u_store.level1_from_collapse`` to ``u_collapse.u_store.u_level1_sram.u_macro/wd_in[47]``
Lockup latches          17         0.0       ``u_collapse.u_coarse.u_vertical.partial_a[2][5]`` to ``scan_lockup_3/D``
======================  =========  ========  ========================================================================

The crossing class is not measured at placement. With ideal clocks, OpenSTA
applies the lane view's clock tree path as a "macro clock tree delay" of
thousands of picoseconds with the wrong sign, on both the capture and the
launch side, although the view's own table holds 320 to 352 ps::

                  803.0 ^ u_lane3/clk (spindle_lane)
          -10642.6 -9839.6   macro clock tree delay
           128.8 -9710.8   library setup time
                 -10399.2   slack (VIOLATED)

A one-off session on the same inputs, which is not kept, showed the same at
``u_lane0/in_tdata[0]`` (-5518.9 ps) and a path launched at ``u_lane1``
arriving at ``exp1_tready`` at -6137.0 ps. The table therefore gives the
crossing class as open. A path from a lane output into an SRAM input would
also be timed early and could hide in the SRAM write row.

SRAM paths with a 30% derate
----------------------------

The 30% runs use a copy of each grade SDC with one line added after the
grade's own SRAM derate::

   set_timing_derate -late -cell_delay 1.30 [get_lib_cells {*/fakeram7_*}]

=================  ===========  ==========  ==========
Layout             Class        10% derate  30% derate
=================  ===========  ==========  ==========
Release 1.1, lane  SRAM reads   +453.3      +409.7
Release 1.1, lane  SRAM writes  +135.4      +135.4
Release 1.1, top   SRAM reads   +67.1       +23.5
Release 1.1, top   SRAM writes  +75.0       +75.0
Placed, lane       SRAM reads   +407.4      +363.8
Placed, lane       SRAM writes  +223.6      +223.6
Placed, top        SRAM reads   +87.2       +43.6
Placed, top        SRAM writes  -3.2        -3.2
=================  ===========  ==========  ==========

A write ends at the SRAM's setup check, which a cell derate does not scale,
so the write slacks do not move. The reads lose the extra 20% of the SRAM's
clock-to-output, 43.6 ps in every case, so the
SRAMs' clock-to-output is some 218 ps in the typical view, and about 240 ps
or 29% of the period with the grade's 10%. These are
estimates from typical-only views: the SRAMs' SS behaviour is not modelled,
and the design's own cells run about 1.8 times slower at SS than at FF.

Vt mix of the grade's placements
--------------------------------

Standard cells of each placed netlist, without taps:

=====================  ======  ==============  ==============  ==============
Netlist                Cells   RVT             LVT             SLVT
=====================  ======  ==============  ==============  ==============
Lane, first placement  37,714  31,096 (82.5%)  3,572 (9.5%)    3,046 (8.1%)
Lane, later placement  37,672  31,146 (82.7%)  3,624 (9.6%)    2,902 (7.7%)
Top                    69,000  46,960 (68.1%)  13,326 (19.3%)  8,714 (12.6%)
=====================  ======  ==============  ==============  ==============

All three are well under the 32% SLVT limit. Synthesis had put the lane at 96.3%
LVT and the top at 93.5% LVT (``synth_vt.txt`` of each build), so layout
moved most cells to RVT.

What the trial shows
--------------------

On the released layout the 110 ps lands as the plan predicted at the lane:
the weight datapath goes to -97.7 ps and the rest of the lane's flops to
-68.7 ps. At the top, the worst flop to flop path is -74.2 ps in the fine
normalization, with the collapse at -58.8 and the blend at -54.8 ps, and
the worst path of all is the ``fused_tready`` port into ``u_output`` at
-92.4 ps. The SRAM paths, the crossings and the resets keep positive slack
at 10%.

The grade's first placements already close the lane on the estimate (+17.7 ps
at the scan ports, +37.2 ps in the weight datapath), while the top still
misses by up to 56.7 ps in the collapse, 46.6 ps in the blend and 22.9 ps in
the normalization, and by 3.2 ps at one SRAM write. Two of the top's worst
paths start at ``u_reset.east_rst_n``, a reset fan-out. These figures have
ideal clocks: they carry neither the 5% derate on the unshared clock paths
nor skew, and are therefore optimistic against the routed layout. The
lane's slack also moved by 17 to 30 ps between its two placements, which
shows how little a placed figure of this size decides.

With a 30% SRAM derate the reads keep +23.5 ps on the released top and
+43.6 ps on the placed top, the smallest SRAM margins of the trial.

Not checked
-----------

* The crossing class of the grade's placed top, for the reason above.
* Hold, mode shift and the FF corner were not timed.
* The placed figures have ideal clocks and estimated parasitics. The top's
  placement was built over the first lane placement's view, and the lane's
  views were being rebuilt from the later placement while the trial ran.
* The release layouts are the sign-off build's files listed above. The lane
  ties to release 1.1's sign-off figures, but the top's flop figure does not
  match the README's +21.6 ps, and the cause was not found.
* The class order decides where a path counts: a path from an input port to
  an SRAM counts as an SRAM write, and a lane output into a port as a
  crossing. Paths from a latch to a flop count with the flops.
