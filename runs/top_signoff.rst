Top sign-off
============

Top route 7 (commit 5afaf17) is the first top layout whose whole sign-off
ran to the end. ``make signoff SIGNOFF_OPTIONS="-j 8 --record"``, started at
commit 987376c, found both
levels built, ran the whole sign-off of the lane and then of the top, and
then our own checks on the final layouts. Both levels passed::

   SIGNOFF PASS spindle_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS spindle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 48 minutes on eight cores, 2,885 s of it in DRC. Its
figures are in ``signoff.csv``. Some lines of the report::

   PASS  slack        42 of 42 items passed, 433 s
           note: paths that touch fakeram7_256x256, fakeram7_64x256 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: spindle_lane
   PASS  crossings    8 of 8 items passed, 101 s
   PASS  gatesim      24 of 24 items passed, 1043 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 2212 s
   PASS  drc          3 of 3 items passed, 2885 s
           note: the deck ran on 385 of the die's 1922 windows; --seed draws others
           note: 179731 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

=======================================  =====================  ===================
Figure                                   Top route 5            Top route 7
                                         (run stopped in DRC)
=======================================  =====================  ===================
Verdict                                  not reached            SIGNOFF PASS
Setup at SS, func                        0 ps (lockup latches)  0 ps (lockup
                                                                latches)
Hold at FF                               +11.7 ps               +11.6 ps
Worst slew, SS                           85 ps                  83 ps
                                                                (``rebuffer932/A``)
IR drop, VDD and VSS                     2.09%, 2.30%           2.09%, 2.30%
Power at TT, workload                    306 mW                 305.9 mW
DRC beyond stock rules                   not judged             0
crossings                                2 unlisted             8 of 8 pass
gatesim, goals, record                   not judged             pass, pass,
                                                                written
Mutants caught, all and control          not judged             26 of 30, 16 of 20
Lines and branches covered               not judged             99.9%, 99.8%
Placed cells                             60,603                 60,551
=======================================  =====================  ===================

The own checks on the same layouts passed but one. Every chain flushes (16
lane chains of 468 or 469 flops, 16 top chains of 2,446 to 2,451 flops
through the lanes, and the pclk chain of 67), no control output is unknown
after either reset, and flat timing across both levels, on sign-off's own
netlists and parasitics, meets every mode and corner:

==============  ==========  ==========  ===============================
Mode, corner    Setup WNS   Hold WNS    Worst path into or out of a lane
==============  ==========  ==========  ===============================
func SS         0 ps        +26.9 ps    setup +108.1 ps, hold +40.2 ps
func FF         +135.3 ps   +9.0 ps     setup +302.1 ps, hold +9.0 ps
shift SS        +335.7 ps   +26.9 ps
shift FF        +615.8 ps   +9.0 ps
==============  ==========  ==========  ===============================

The miss is the top's size::

   FAIL cells: 60551 cells, 2.02 x the planned 30000 (at most 1.5 x), 199031 with the 4 copies of spindle_lane

It stays on the pending list. Sign-off's own size check, which counts the
synthesized netlist (42,208 cells against 45,000), passes. The layout adds
18,343 cells, and buffers account for 18,122 of them (18,512 in the final
netlist against 390 in the synthesized one). By their names, 14,936 are the
rebuffers that timing-driven placement puts on long wires across the 618 um
die, 2,068 repair slew, 824 repair hold and 213 buffer the ports.

Not checked: DRC ran on 385 of the die's 1,922 windows, and 179,731 markers
in the rules that stock blocks also break were not judged. The SRAMs are
black boxes with typical views, so their paths, power and IR drop are
estimates. The rtl check rests 601 of its 30,182 compare points (the coarse
products of the blend) on 20,000 random cycles instead of a proof. The lanes
are timed by their Liberty views in sign-off and flat only by our own
script.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit 7656ff5 with an empty build folder ran
``make final-spindle_lane views-spindle_lane final-spindle_top`` in five
minutes (lane to GDS in 2 minutes, top in 3). Its lane and top DEF,
netlists, SPEF, lane LEF and Liberty are byte for byte those that were
signed off, and both GDS files hold the same cells, instances and shapes
(KLayout's layout compare), differing only in their time stamps.
