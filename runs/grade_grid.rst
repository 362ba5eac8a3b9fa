Power grids for the 1.2 GHz grade
=================================

The grade draws about 15% more power than release 1.1 into the same
outlines, so both grids were studied on release 1.1's routed layouts
(commit 8a98fd7) with the router's static power-grid analysis, first as
routed and then with the grid removed and rebuilt from a candidate script
on the same placed cells. The drops below come from
``scripts/grid_study.tcl`` at this record's commit, at the typical corner
and 0.7 V. Signal wires stay in the database while a candidate grid is
rebuilt, so they may overlap new straps. A static drop study ignores
those shorts.

Power model
-----------

Sign-off's own instance powers were not used. Every cell takes the timer's
power with the clock network at its own rate and no data activity, which
is the least the timer gives (14.0 mW in a lane, 16.2 mW at the top,
because it runs gated clocks at full rate). Each 64x256 SRAM takes 6 mW,
each 256x256 takes 12 mW and each lane at the top takes 56.9 mW. The grade's
case multiplies every one of these by 1.15. The network is linear, so the
drop at 1.15x is exactly 1.15 times the drop at 1.0x (4.519 and 5.197 mV
in the lane). A grid rebuilt from the release settings reads the same as
the routed one (5.197 mV in the lane, 16.985 mV at the top, both at 1.15x).

Against sign-off the model reads high in the lane and low at the top.
Sign-off gives 0.465% in the lane at an SRAM clock buffer at
(35.45, 189.54). The model gives 0.646% at another SRAM clock buffer on the
same column edge, at (35.32, 142.56). At the top sign-off gives 2.28% and
the model 2.11%. The rows below therefore compare grids with one another.
The sign-off estimate scales each figure by the ratio at release (0.72 in
the lane, 1.08 at the top).

Lane: cause and fix
-------------------

The worst points are the SRAM clock buffers (``BUFx12f``) in the first
rows east of the west macro column. The M5 strap pair nearest those rows
on the west, at x = 32.7, lies over the macro and meets no row rail. The
rows from the macro halo at 34.25 um are therefore fed from one side only,
from the pair at 38.1, through about 4 um of 18 nm M1 and M2 rails. Other
changes barely moved this point, and two of them moved the worst VSS point
to the north edge at (81.32, 189.81), which was not traced. Twice the M6 straps (pitch 2.7) gave 2.8%
less drop, twice the M6 width 2.4%, and extra M5 straps over the SRAMs
none.

One M5 pair in the 1 um between the halo and the pin channel removes it.
It has VSS centred at 34.4 um and VDD at 34.592 um, is 0.12 um wide with
0.072 um spacing, and runs to the north and south edges like the other
M5 straps. The lane's pins start at x = 35.292, 0.63 um east of it. The
pins follow ``STRAPS_M5``, which is unchanged, so every pin stays where
release 1.1 has it. The pair blocks about 8 of the lane's roughly 2,440
M5 tracks, along the macro edge where only north-south wires pass. M6 is
unchanged.

::

  spindle_lane VDD worst 5.197 mV (0.742%) at macro_clock_buffer_g_level[0].u_level.g_macro[2].u_store.u_macro (35.316, 142.560)   release, 1.15x
  spindle_lane VDD worst 2.694 mV (0.385%) at clkbuf_leaf_26_clk (72.198, 45.900)                                                   edge pair, 1.15x
  spindle_lane VSS worst 2.635 mV (0.376%) at clkbuf_leaf_0__09556_ (58.158, 155.250)                                               edge pair, 1.15x

The grade's configuration sets ``STRAPS_M5_EDGE = 34.4 0.12 0.072 50.0 2``
(offset, width, spacing, pitch and count), and ``flow/spindle_lane/pdn.tcl``
adds the pair to the lane grid where that is set, with the same
``add_pdn_stripe`` options as the runs above.

Its second pair, at 84.4 um, lies over the east SRAM column, where there
are no rows and no pins, and joins the SRAMs' M4 rails there. The runs
above used these two lines. A single pair was not run.

Top: cause and fix
------------------

At the top the worst points are a lane (u_lane0, VSS) and the east
column's 256x256 SRAM (VDD), both far from their bumps in the M8 and M9
mesh. Wider straps alone gave 9% less drop (M8 at 2.0 um and M9 at
1.8 um). The kit allows no more than 2.0 um on M8, and a 2.0 um M9 at
the same offset would put the last VDD strap past the east edge. Halving the pitch of
both layers to 12.5 um, with M8 at 2.0 um, halves the drop. Both layers
are supply only at the top, so this costs no signal track. The new M9
straps keep the centres of the old ones (VSS at 5.0 um, VDD at 8.2 um),
so ``flow/spindle_top/bumps.tcl`` puts every bump where it is now, and the
last VDD strap ends at 609.0 um, inside the 609.12 um edge.

::

  spindle_top VSS worst 16.985 mV (2.426%) at u_lane0 (69.889, 105.398)                     release, 1.15x
  spindle_top VSS worst 9.521 mV (1.360%) at port_clock_feed_2_9_0 (547.290, 106.380)       M8 and M9 at 12.5 um, 1.15x

Results
-------

=====================================  =====  =========  =========  ==================
Grid                                   Power  VDD        VSS        Sign-off estimate
=====================================  =====  =========  =========  ==================
Lane, release                          1.0x   0.646%     0.602%     0.465% (sign-off)
Lane, release                          1.15x  0.742%     0.692%     0.53%
Lane, M6 pitch 2.7                     1.15x  0.722%     0.670%     0.52%
Lane, M6 width 0.576                   1.15x  0.725%     0.825%     0.59%
Lane, M5 over the SRAMs                1.15x  0.742%     0.821%     0.59%
Lane, M5 edge pair                     1.0x   0.335%     0.327%     0.24%
Lane, M5 edge pair                     1.15x  0.385%     0.376%     0.28%
Top, release                           1.0x   2.052%     2.110%     2.28% (sign-off)
Top, release                           1.15x  2.360%     2.426%     2.62%
Top, M9 1.8 um                         1.15x  2.328%     2.367%     2.56%
Top, M8 2.0, M9 1.8 um                 1.15x  2.153%     2.216%     2.39%
Top, M8 2.0 and M9 1.6 um, 12.5 pitch  1.0x   1.061%     1.183%     1.28%
Top, M8 2.0 and M9 1.6 um, 12.5 pitch  1.15x  1.220%     1.360%     1.47%
Top, M8 2.0 and M9 1.8 um, 12.5 pitch  1.15x  1.197%     1.335%     1.44%
=====================================  =====  =========  =========  ==================

Proposed settings for the grade::

  spindle_lane  STRAPS_M5 = 0.3 0.12 0.072 5.4   (unchanged, pins follow it)
                STRAPS_M6 = 0.513 0.288 0.096 5.4 (unchanged)
                STRAPS_M5_EDGE = 34.4 0.12 0.072 50.0 2  (new pair)
  spindle_top   STRAPS_M8 = 5.0 2.0 1.2 12.5
                STRAPS_M9 = 5.0 1.6 1.6 12.5
                others unchanged

What was not checked
--------------------

The power model does not match sign-off's, and in the lane its worst point
is not sign-off's. The estimates are ratios, and the grade's own sign-off
drop has to confirm them. The top was studied with release 1.1's lane
grid inside its lanes. The 56.9 mW lane figure is the lane's whole power,
so the lane's new pair does not change the top's figures. No candidate was routed, so the
new M5 pair's effect on the lane's routing and timing, and DRC of the
12.5 um M8 and M9 mesh with its V7 and V8 arrays, are open. Both need the
grade's first layout.
