Sign-off of release 1.2
=======================

Release 1.2 adds the 1.2 GHz grade (``spindle_lane_1200``,
``spindle_top_1200``) beside steppings A and B, which stay as released.
Release 1.2 is commit dc3fe50, and its release run is the first section
below: one ``make signoff`` of all six configurations in a fresh clone at
that commit. The sections after it are the two earlier parts that led to
it, since the fix of the grade's top (attempt 7 in `grade <grade.rst>`_)
landed while the first of them ran.

Release run: fresh clone at dc3fe50
-----------------------------------

``make signoff SIGNOFF_OPTIONS="-j 8 --release"`` ran in a fresh clone of
commit dc3fe50 with an empty build folder, from 12:25 to 15:23. Commit
dc3fe50 differs from a87f849, where the grade's top was recorded, only in
records, the README and a comment of ``scripts/report_excerpts.py``. The
six builds took 46 minutes; then the lanes' sign-offs ran one after
another beside the tops' three, and our own checks of A, B and the grade
ran once their sign-offs were done.

=================  ==============================  =============  =============
Configuration      Verdict                         Sign-off time  Record check
=================  ==============================  =============  =============
spindle_lane       SIGNOFF PASS, 28 passed         14 min         15 of 15 equal
spindle_top        SIGNOFF PASS, 29 passed         56 min         16 of 16 equal
spindle_lane_b     SIGNOFF PASS, 29 passed         20 min         15 of 15 equal
spindle_top_b      SIGNOFF PASS, 30 passed         49 min         16 of 16 equal
spindle_lane_1200  SIGNOFF PASS, 28 passed         17 min         15 of 15 equal
spindle_top_1200   SIGNOFF PASS, 29 passed         47 min         16 of 16 equal
=================  ==============================  =============  =============

The record check of each run compares its measured figures with
``runs/signoff.csv``; every one of them (bench cycles, throughput and
latency, slacks, transition, IR drop, power, cells, area, wire) came out
equal to its recorded value, and none was missing on either side. Lock is
not applicable in the clone, which has no copy of the specification's lock
beside it; frozen is not applicable to A and the grade, which have no
ECO. The run ended with "signed off: SIGNOFF PASS for A, B and the 1.2 GHz
grade at both levels, and every own check passed": ``checks-a``,
``checks-b`` and ``checks-grade`` (scan shift, four-state reset, targets,
flat timing in both modes at SS and FF, setup classes, clock pins,
floorplan, the ECO budget for B and the pins against release 1.1's
abstracts for the grade): 800 lines of the log read PASS and none FAIL.

Each routed DEF is byte for byte the one recorded below:

==================  ==================================
Level               Routed DEF (md5)
==================  ==================================
spindle_lane        ff1797134552fc23ee7e330782a75d30
spindle_top         c6c53ea9c2216d75768dbf14cecf1934
spindle_lane_b      1e48d5e60ed05780272b17a6927bb9c0
spindle_top_b       678151ea68c012c23ac167dcfde932ec
spindle_lane_1200   8dfb5049839637e9b5cd167c359b56c3
spindle_top_1200    103d6005c676f4e7dca61176ee4a070b
==================  ==================================

The grade's top, from this run::

   pass port_skew/func/SS/clk 0.0091975 ns (at most 0.04165), u_output.port_data[20]$_DFFE_PP_/CLK at 0.5015, mean 0.4923; 0 of 41 port registers over
   pass hold/func/FF: 0.011556 ns (at least 0), u_join.column[5]$_DFFE_PP_/QN to u_join.column[2]$_DFFE_PP_/SI
   pass slew/func/SS: 0 pins over; worst load_slew28546/A 0.06785 ns (at most 0.075)
   pass drop/VSS: 1.802 % (at most 2.5), 12.6 mV at u_lane2 (320.202, 105.444)

and our clock pin check of it::

   PASS flops spindle_top SS: 9205 flops on clk, mean 519.3 ps, min 457.0, max 597.0
   PASS sram_clock spindle_top SS: u_collapse.u_store.g_fine[3].u_sram.u_macro/clk at 468.3 ps, 51.0 ps ahead of the flops (aim 60 +/- 20)
   PASS lane_clock spindle_top SS: u_lane2/clk at 257.7 ps plus 271.4 ps inside the lane: its flops at 529.1 ps, +9.7 ps from the top flops' mean (within 10)

The line for u_lane2 is the check's view-based reading (the lane's
arrival from its own timing view); the flat timing on sign-off's
parasitics, which the same check also runs, gives the +1.6 to +4.9 ps at
SS and -6.7 to -1.5 ps at FF of the grade's table.

After the run, ``make handoff handoff-1200`` in the same clone wrote the
packages of A, B and the grade, 37 files each under ``SHA256SUMS``
(``sha256sum -c`` clean in all three), with the IR figures of the
integration notes: A's and B's lane 0.50% and top 1.32% (VDD), the
grade's 0.42% and 1.23%.

``runs/signoff_excerpts.rst`` holds the timing and IR items of all six
reports of this run, written by ``scripts/report_excerpts.py``; they are
the figures of the README's tables.

Fresh clone at 6093784
----------------------

``make signoff SIGNOFF_OPTIONS="-j 8 --release"`` ran in a fresh clone of
commit 6093784 with an empty build folder. It built all six configurations
from the RTL (A and B in 22 minutes, the grade's two levels in 26 more),
ran the sign-off command with the release bars on each, and then our own
checks on the final layouts. With ``--release`` each run compares its main
figures with ``runs/signoff.csv`` and fails on anything pending, so these
runs are the release runs as well.

=================  =========================================  =====================
Configuration      Verdict                                    Sign-off time
=================  =========================================  =====================
spindle_lane       SIGNOFF PASS, 28 passed                    16 min
spindle_top        SIGNOFF PASS, 29 passed                    55 min
spindle_lane_b     SIGNOFF PASS, 29 passed                    19 min
spindle_top_b      SIGNOFF PASS, 30 passed                    59 min
spindle_lane_1200  SIGNOFF PASS, 28 passed                    18 min
spindle_top_1200   stopped (attempt 6's layout, see below)
=================  =========================================  =====================

Lock is not applicable in the clone, which has no copy of the
specification's lock beside it. Each record check compared 15 figures of a
lane and 16 of a top with the recorded ones, all within 2%, and the
figures are those of the README's tables. The grade's lane is attempt 6's
layout (routed DEF md5 8dfb5049, as in the working build). The own checks
of A and B (``checks-a``, ``checks-b``: scan shift, four-state reset,
targets, flat timing, setup classes, clock pins, floorplan, ECO budget)
all passed, as did those of the grade's lane. The grade's top in this
clone was attempt 6's layout, whose two open items (port skew and our
clock pin check) were known. Its sign-off was stopped; the command's
worker processes ran on for half an hour until they were stopped too, and
the top's setup classes and clock pin checks, which read that sign-off,
failed. They pass on attempt 7 below.

The grade's top at 5244f27
--------------------------

Commit 5244f27 gives late SRAM clock pins a feed of buffers, as late port
registers have, under a setting that only the grade's top sets, and makes
the grade's feed buffers SLVT. Since the changed script is an input of
every level's route stage, each level was built again in the working
build at that commit:

==================  ==================================  =======================
Level               Routed DEF (md5)                    Against the clone
==================  ==================================  =======================
spindle_lane        ff1797134552fc23ee7e330782a75d30    the same
spindle_top         c6c53ea9c2216d75768dbf14cecf1934    the same
spindle_lane_b      1e48d5e60ed05780272b17a6927bb9c0    the same
spindle_top_b       678151ea68c012c23ac167dcfde932ec    the same
spindle_lane_1200   8dfb5049839637e9b5cd167c359b56c3    the same as attempt 6
spindle_top_1200    103d6005c676f4e7dca61176ee4a070b    attempt 7, new
==================  ==================================  =======================

The GDS files differ from build to build in their time stamps alone (the
grade's lane in 912 bytes of 47 MB, each in a date field of the library's
or a structure's header), and
sign-off's levels check holds a top to the lane GDS that a run of the
lane's own has judged. The grade's lane was therefore signed off again on
the working build's GDS (``--release``), and then the grade's top
(``--record``, then ``--release`` with its own ``--out``).

===================  ==========================================  ===============
Run                  Verdict                                     Time
===================  ==========================================  ===============
spindle_lane_1200    SIGNOFF PASS, 29 passed (``--release``)     19 min
spindle_top_1200     SIGNOFF PASS, 29 passed (``--record``)      55 min
spindle_top_1200     SIGNOFF PASS, 30 passed (``--release``)     54 min
===================  ==========================================  ===============

Lock passes in the working checkout, and the top's release run compared
its 16 figures with the record run's, all within 2%. The top's first
release run, beside its record run and a DRC draw, was killed by the
kernel's out-of-memory killer 55 minutes in (exit 137, a 16 GB sign-off
process) and ran again alone; the counts above are the second run's. The
grade's top, from its record run::

   pass port_skew/func/SS/clk 0.0091975 ns (at most 0.04165), u_output.port_data[20]$_DFFE_PP_/CLK at 0.5015, mean 0.4923; 0 of 41 port registers over
   pass hold/func/FF 0.011556 ns (at least 0), u_join.column[5]$_DFFE_PP_/QN to u_join.column[2]$_DFFE_PP_/SI
   pass slew/func/SS 0 pins over; worst load_slew28546/A 0.06785 ns (at most 0.075)
   pass drop/VSS 1.802 % (at most 2.5), 12.6 mV at u_lane2 (320.202, 105.444)
   pass all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)

The reset synchronizer of exposure 2, 60.5 ps after the port registers'
mean in attempt 6, is now within 10 ps of it at SS, and every port
register lies within 15 ps of the mean at SS, TT and FF (9.2, 9.8 and
14.8 ps at worst). The record
run rewrote the top's row of ``runs/signoff.csv``: cell area 9,398.4 um2
(was 9,403.6), power 349.4 mW (349.4), wire 627,802 um (627,938); its other
13 figures are unchanged.

A first record run of this top, started before the port skew row left
``signoff/pending``, failed its clocks check on that row alone ("nothing
fails under the pending row ... remove the row") and was stopped. A second
one, started before the grade's lane had a run of its own on the working
build's GDS, failed its levels check alone ("no run of its own has judged
this GDS") and counted the top's power without the lanes' (90.3 mW); its
figures were not kept.

The routed top of attempt 7 (``make picture-final-spindle_top_1200``):

.. image:: spindle_top_1200.png

The excerpts of these runs were replaced by those of the release run
above, whose figures are the same.

Own checks of the grade
-----------------------

``make checks-grade`` at a87f849, on the grade's final layouts and the
record run's parasitics, passes every step:

============================  ======================================================
Check                         Result
============================  ======================================================
scan shift, both levels       pass, every chain
four-state reset, both        pass
targets, both                 pass (SLVT 10.3% and 13.5%, hold buffers 3.9% and 1.7%)
flat timing, func and shift   pass: setup 0 at the latches (flops met), hold +10.6 ps
at SS and FF                  at FF; crossings +40.4 ps setup (SS), +18.4 ps hold (FF)
setup classes, both levels    pass; top flops +11.9 ps, macro inputs +96.0 ps,
                              output ports +81.6 ps at SS; lane flops +6.7 ps
clock pins, lane              pass
clock pins, top               pass: SRAMs 51.0 to 54.2 ps ahead of the flops at SS
                              (aim 60 +/- 20), lanes +1.6 to +4.9 ps at SS and
                              -6.7 to -1.5 ps at FF in flat timing (window 10 ps)
floorplan, both levels        pass (the lane at 60.4% of its core)
pins match, both levels       pass, every signal pin where release 1.1 has it
============================  ======================================================

``make handoff-1200`` at a87f849 wrote the grade's package, 37 files under
``SHA256SUMS`` (``sha256sum -c`` clean); its figures are in the integration
notes, section The 1.2 GHz grade.

DRC on further windows
----------------------

Sign-off's DRC judges a sample of each level's windows. Further draws
(``--only drc --seed N``, each with its own ``--out``, four threads) ran on
the grade's final layouts:

==================  ==============================  ===========  ========
Level               Run                             Windows      Verdict
==================  ==============================  ===========  ========
spindle_lane_1200   sign-off's default draw         48 of 240    pass
spindle_lane_1200   --seed 4                        48 of 240    pass
spindle_lane_1200   --seed 5                        48 of 240    pass
spindle_top_1200    sign-off's default draw         379 of 1891  pass
spindle_top_1200    --seed 4                        379 of 1891  pass
spindle_top_1200    --seed 5                        379 of 1891  pass
==================  ==============================  ===========  ========

The lane's two draws ran at 6093784 on the working build's lane of attempt
6, before the rebuild at 5244f27, which gave the same DEF and a GDS that
differs in its time stamps; the top's ran on attempt 7's final layout, with
four threads beside other runs (82 and 73 minutes). A and B keep release
1.1's further draws (seeds 4 and 5 at each level, `closure signoff
<closure_signoff.rst>`_), made on release 1.1's layouts.
