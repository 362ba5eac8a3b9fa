spindle-hdr integration notes
=============================

spindle-hdr sits between the warp engine, which abuts its south edge, and
the encoder's scaler on the far side of the die. Four exposure streams come in
and one fused stream goes out, all on the south edge. APB, the interrupt,
scan and the resets are on the west edge, and the core clock enters on the
north edge. The ports and registers are specified in the interface
specification, and the floorplan in the plan, section Floorplan.

Outline and pins
----------------

The outline is 609.12 x 304.56 um, set from the lanes' routed cell area at
54% utilization (the plan, section Floorplan). The engine routes signals on M1 to M7, and M8 and M9 over it
carry its power mesh, so no chip signal can cross it.

=======  ==================================================================
Edge     Pins
=======  ==================================================================
south    west to east: ``exp0``, ``exp1``, ``exp2``, ``exp3``, ``fused``.
         Each group runs ``tdata`` LSB first, then ``tuser``, ``tlast``,
         ``tvalid`` and ``tready``. Each exposure's pins lie under its own
         lane, and the fused pins under the east column.
west     ``apb_*``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``,
         ``scan_out[16:0]``, ``rst_n``, ``pclk``, ``presetn``
north    ``clk``, at the middle of the edge
=======  ==================================================================

The south edge follows the warp engine's pin order, and its outputs meet our
inputs straight across the abutment.

Clocks and resets
-----------------

==============  ===========================================================
Signal          Requirement
==============  ===========================================================
``clk``         943 ps (1.06 GHz) in functional mode, 10 ns in scan shift
``pclk``        10 ns, asynchronous to ``clk``. No phase or ratio is
                assumed.
``rst_n``       asserted asynchronously, low for at least 4 ``clk`` cycles
                while ``clk`` runs. Release needs no timing to ``clk``.
``presetn``     asserted asynchronously, low for at least 4 ``pclk`` cycles
                while ``pclk`` runs. Release needs no timing to ``pclk``.
``scan_en``     low in functional mode
``test_mode``   low in functional mode, static
==============  ===========================================================

Both resets are synchronized inside, and the registers behind them take a
synchronous reset. Each clock must therefore run during its reset. Either
reset may be asserted alone while the other domain carries on. A core reset
drops the stripe in flight, and the fused stream starts again with the next
whole stripe. The weight tables are not reset, and software loads all 96
entries after power-up and before the first stripe.

Stream budgets
--------------

Port budgets count from the mean arrival of ``clk`` at the engine's
registers. The chip's tree must clock the warp engine's and the scaler's port
registers at that same mean arrival, or the difference comes out of these
budgets. The driver and load are those of the specification's limits.

That mean arrival, from the ``clk`` pin on the top's north edge, is 588.0 ps
at SS and 318.9 ps at FF in flat timing on sign-off's parasitics of top
route 31 (release 1.1), with each lane's flops within 3.4 ps of it. The lane's own tree
takes 290.3 ps at SS and 162.4 ps at FF of that from its clock pin, which
is the floor for the top.

===================  ========  ==============  ======  ======================
Interface            Outside   Driver          Load    Inside, after 30 ps of
                                                       uncertainty
===================  ========  ==============  ======  ======================
``expK_*``           425 ps    BUFx2 (RVT)     5 fF    488 ps
``fused_*``          470 ps    BUFx2 (RVT)     10 fF   443 ps
``apb_*``, ``irq``   4 ns      BUFx2 (RVT)     5 fF    about 6 ns
===================  ========  ==============  ======  ======================

The exposure inputs go to a register in the lane above them, and
``expK_tready`` comes from a register, so the warp engine sees a plain
flop-to-flop path of one cycle across the abutment. While ``rst_n`` is
asserted, ``expK_tready`` and ``fused_tvalid`` fall with it without waiting
for a ``clk`` edge, so a warp engine or encoder that is not reset with
``rst_n`` needs ``rst_n`` asserted synchronously to ``clk``. The fused stream leaves
from registers at the south end of the east column, and the 470 ps outside
budget covers the wire across the die and the scaler's own input logic.

Rates
-----

Each input accepts one pixel a cycle while its FIFO has room, and a
stripe's first pixel once all four inputs present theirs. The streams
may be up to 8 pixels apart. For 8K at 24 fps each exposure must deliver
834.7 pixels per 1000 cycles. The fused stream pauses for up to about 6,400
cycles at the start of each stripe, so the encoder must take at least 671
fused pixels per 1000 cycles over a stripe. The engine sustains about 994
pixels per 1000 cycles on each input. Between stripes it spends about 6,400 cycles on the
tail of the old stripe, and the FIFOs take only their first 8 pixels of the
new one during that time. When ``fused_tready`` is held low the band stores
fill, and then the inputs stop.

Power
-----

Our IR analysis feeds the engine on its M9 straps at bumps on a 50 um pitch
for each rail, and models each bump as feed points spread over a 16 um pad.
This feed is an integration assumption. A coarser bump pitch or smaller pads
will raise the drop, and the engine's IR result then no longer holds. The
static drop limit of 3% a rail is shared as 2.5% in the top and 0.5% in each
lane, measured with this feed. The SRAM power in that analysis is the
specification's figure at full activity, 3 mW for each 64x256 and 6 mW for
each 256x256.

Hand-off views
--------------

Both steppings are handed off. Stepping A meets 100 ps of transition and
5 ps of hold uncertainty, and stepping B, an ECO on A's routed layout at each
level, meets 75 ps and 10 ps with setup still met at 943 ps. B has the same
outline, pins, macros, power grid and clock tree as A, so the two are
interchangeable in the chip's floorplan; B adds and resizes a few cells
(the plan, section Stepping B), and its timing views differ from A's. Its
constraints are A's with those two figures changed. B's ECO leaves every
clock cell as A built it, so both steppings clock their lanes alike.

Every shape of the top's and the lane's GDS and abstract lies within its
outline, so the warp engine can abut the top's south edge.

``make handoff`` writes these views of the routed top, with the four lanes
inside it as hardened blocks, to ``build/handoff/A`` and ``build/handoff/B``,
each with a ``SHA256SUMS`` file.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        the merged layout of the top and its lanes
           (``spindle_top.merged.gds``), and the layouts below
LEF        abstract of ``spindle_top`` with its pins and obstructions, and
           the lane's abstract
Liberty    timing views of ``spindle_top`` and of the lane at SS, TT and FF,
           each written in a session with that corner alone, from the
           functional constraints without their driving cells
Netlist    the routed Verilog netlists of the top, lanes as instances, and
           of the lane
SPEF       extracted parasitics of the top and of the lane
SDC        stand-alone constraints of the top and of the lane in the
           functional and scan shift modes, one file for SS and one for FF
           (``spindle_top.func.slow.sdc``, ``spindle_lane.shift.fast.sdc``
           and so on)
=========  ==================================================================

The top's Liberty leaves out the path exceptions that name internal pins,
so it is slightly pessimistic on the scan paths of the functional mode.

Layouts and reports
~~~~~~~~~~~~~~~~~~~

Each stepping's folder also holds the routed layout of each level and the
timing and IR reports made on it. Stepping A comes from
``build/spindle_lane`` and ``build/spindle_top``, and stepping B from
``build/spindle_lane_b`` and ``build/spindle_top_b``. The router is the
layout tool that the tools folder names.

==================================  ======================================  ============  ====================
File                                Contents                                Written by    From
==================================  ======================================  ============  ====================
``spindle_lane.odb``,               routed database of the level, in the    the router    ``final/*.odb``
``spindle_top.odb``                 router's own format                                   (copied)
``spindle_lane.def``,               the same layout as DEF, with the        the router    ``final/*.def``
``spindle_top.def``                 lanes as placed blocks at the top                     (copied)
``spindle_lane.gds``                the lane alone, SRAMs as empty cells    KLayout, in   ``final/*.gds``
                                                                            the flow's    (copied)
                                                                            GDS step
``spindle_top.merged.gds``          the top with the four lanes merged      KLayout, in   ``final/*.gds``
                                    in, SRAMs as empty cells                the flow's    (copied)
                                                                            GDS step
``spindle_top.own.gds``             the top's own layout, with              KLayout       ``final/*.gds``,
                                    ``spindle_lane`` as an empty cell       (``make       lanes emptied
                                    to be filled from the lane's GDS        handoff``)
``LEVEL.MODE.CORNER.timing.rpt``    worst setup and hold paths of one       OpenSTA       ``final/*.v``,
                                    mode at ``slow`` (SS) or ``fast``                     ``final/*.spef``
                                    (FF), and worst slack by endpoint
                                    class
``LEVEL.ir.rpt``                    static drop of VDD and VSS, the         the router    ``final/*.odb``,
                                    worst points and the power assumed                    ``final/*.spef``,
                                                                                          the workload's
                                                                                          activity
==================================  ======================================  ============  ====================

The top's final GDS is the merged one, since the flow merges the lane's GDS
into it. A chip that takes the lanes from ``spindle_lane.gds`` needs the
top's own file. The merged file already holds the lanes, so it must not be
merged with them again.

Each timing report is made in a session of its own for one level, mode and
corner. It reads the level's final netlist and the final parasitics for
that corner, the corner's cell libraries and the SRAM views, and at the top
the lane's Liberty view of the same stepping and corner. The port budget
helper of our constraints refuses a second input delay on a port, so the
two modes do not share a session either. The endpoint classes are those of
our setup class check (flops, latches, macro inputs, output ports, clock
gate enables and flop resets). Sign-off extracts its own parasitics for
each corner, so these reports differ from it by a few picoseconds (on the
lane of stepping A, setup at SS is +1.4 ps here against +5.5 ps in
sign-off). The worst setup and hold lines of the functional mode in the
release run at commit 8a98fd7:

============  ==========================================  ==========================================
Level         Setup at SS                                 Hold at FF
============  ==========================================  ==========================================
lane, A       +6.0 ps, ``u_weight.exposure_11[2]`` to     +14.1 ps, ``u_weight.middle_4[16]`` to
              ``u_weight.high_12[15]``                    ``u_weight.middle_5[16]/SI``
top, A        0.0 ps at the lockup latches; flops         +14.8 ps, ``u_collapse.u_store.u_fine_writer``
              +19.0 ps, macro inputs +144.6 ps            ``.held[0][15]`` to ``held[2][18]/SI``
lane, B       +6.0 ps                                     +11.1 ps
top, B        0.0 ps at the lockup latches                +10.4 ps
============  ==========================================  ==========================================

The IR report solves each rail on the final database at the conditions of
the specification's IR limit: the typical corner's libraries at the nominal
0.7 V, the cells at the workload's activity, and 3 mW for each 64x256 SRAM
and 6 mW for each 256x256. The top is fed at the bump points of its
sign-off configuration (648 a rail on its M9 straps, see Power above). A
lane is fed where the top's V6 vias join the top's M7 straps to the lane's
M6 pins. These points are read from the top's routed database, and they
differ between the four placements (350 to 396 a rail), so the lane is
solved once for each and the report keeps the worst. At the top each lane
counts with the total of its own report.

The activity comes from one run of the testbench's workload test on the
RTL, with the design dumped as SAIF over the whole run (53,099 cycles,
two stripes of 48 rows, power-up and table load included). Synthesis keeps
each register's RTL name on its instance (``u_weight.rows[159]$_DFF_P_``)
but not on its output net, which is the flop's QN pin. So
``flow/handoff_activity.py`` renames the dump to each level's final
netlist: every register's activity goes to its QN pin with the time high
and low swapped, and the pins of the ports, SRAMs, clock gates and lanes
keep theirs. The lane takes the activity of ``u_lane0``. The timer
annotates those pins and propagates the rest. The report's Power assumed
section gives the counts:

============  =================  ==================  ====================
Level         Registers found    Pins annotated      Pins propagated
============  =================  ==================  ====================
lane          7,498 of 7,498     12,396              112,874
top           8,382 of 9,312     13,017              218,365
============  =================  ==================  ====================

The 930 registers that the top misses are the words of two-dimensional
arrays (``leading`` in the store writers and ``window`` in the vertical
filters), in which synthesis joins the index of the word and that of the
bit into one, so their activity is propagated from their inputs. The simulator numbers every
vector from bit 0, so a vector declared from another bit (27 registers in
the lane, 2 at the top) is matched by shifting it down to that numbering. In the release run at
commit 8a98fd7 the report of stepping A reads::

    spindle_lane  VDD: worst drop 3.53 mV (0.50% of 0.700 V), fed at u_lane2
                  VSS: worst drop 3.36 mV (0.48% of 0.700 V), fed at u_lane2
                  power: 34.90 mW in all, as the analysis took it
    spindle_top   VDD: worst drop 9.24 mV (1.32% of 0.700 V), fed at bumps
                  VSS: worst drop 9.42 mV (1.35% of 0.700 V), fed at bumps
                  power: 202.00 mW in all, as the analysis took it

Stepping B reads the same to within 0.02 mV. Top and lane together drop
1.83% of 0.7 V at most, within the specification's 3% a rail. Against the plan's
shares the top has 1.15% to spare, and the lane's 3.53 mV is 0.03 mV over
its 0.5% (3.5 mV). Sign-off gives 2.28% for the top and 0.46% for the lane
in the same run. On the build of release 1.0 (commit 27fe108) this report
read 1.55% at the top. The top reads lower here because it takes less
power. Sign-off's report counts 48.0 mW of macro power in each lane, where
this report takes the specification's 3 mW for each of the lane's eight
64x256 SRAMs, 24 mW in all, and so 202 mW at the top against sign-off's
306.5 mW. The lane reads
higher here on less power. Its feed is the one input that we know differs,
because this report feeds it only at the top's V6 vias and the lane's
sign-off configuration gives no feed points.

The reports above come from ``make handoff`` in the clone of the release
run at commit 8a98fd7, which wrote 37 files a stepping under SHA256SUMS
(``sha256sum -c`` clean). The rules were first tried on the build of
release 1.0, where on the shared machine a timing session took 21 to
31 s at the lane and 43 to 72 s at the top, and ``make handoff-reports``
took 642 s in all, with four threads. For the IR reports the testbench's
build with the dump took 134 s, its workload run 9 s (a 13 MB SAIF
file), the renaming 1 to 2 s a level and an IR session 6 s at the lane
and 9 to 10 s at the top, about 3 minutes in all from an empty activity
folder, with four threads. Every report rule fails where its inputs
are missing or a section of the report is empty. ``make handoff-faults``
shows this on bad inputs. It also renames the activity under a lane
instance that the testbench lacks, and gives the lane's IR session an
activity file whose names match nothing in the netlist. At commit 81ca6e5
it printed::

    PASS missing_spef fails on its bad input: Error: handoff_timing.tcl, 11 cannot read .../faults/spindle_lane.spef
    PASS missing_report fails on its bad input: awk: cannot open ".../faults/missing_spef.rpt" (No such file or directory)
    PASS empty_section fails on its bad input: .../faults/empty_section.rpt: no section "Worst slack by endpoint class" or nothing in it
    PASS wrong_scope fails on its bad input: no nets under spindle_tb/dut/u_lane4 in .../activity/workload.saif
    PASS wrong_activity fails on its bad input: Error: handoff_ir.tcl, 28 no pin took the workload's activity from .../faults/wrong_activity.saif: unannotated 125270

Through make, a missing ``final/spindle_lane.spef`` already stops the rule
at its input hash (``sha256sum: ... No such file or directory``).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Our own constraints count each port budget from the mean arrival of the
clock at the level's registers. The sign-off installation's budget script
(``at_mean_arrival``) finds that arrival in the built tree and names the
register nearest it as the delay's reference pin. A chip session has neither
the script nor our tree, so the hand-off gets constraints that stand alone.
Each mode of each level is read in a session on its routed database, with
the libraries of one corner and the level's parasitics, and written out as
plain SDC commands on named ports and pins, with every port delay as a
number. The tree is about 45% faster at FF, so each mode has a file for SS
and one for FF, and a chip session reads the file of the corner it times. A max input delay adds the
late arrival at the reference register and a min input delay the early one,
and an output delay subtracts the arrival that its check captures with. For
example, at SS ``clk`` reached the lane's reference register 246 ps early
and 291 ps late in lane route 8, so the 640 ps outside budget of ``in_tdata``
became a max input delay of 931 ps and its min budget of 0 a min input delay
of 246 ps. The header of each file names the reference registers and their
arrivals.

==========================  =================================================
Kept                        Reason
==========================  =================================================
clocks, uncertainty         ``clk`` and ``pclk`` with 30 ps of setup and
                            5 ps of hold uncertainty, propagated, because the
                            port delays already hold the tree's arrival
case analysis               ``scan_en`` and ``test_mode`` select the mode
derates                     5% on cells and nets, and 10% on the SRAMs, which
                            have a typical view only
max transition              100 ps on the whole design
port delays                 every budget, as above
exceptions                  the top's crossings between ``clk`` and
                            ``pclk``, its asynchronous resets and its scan
                            paths of the functional mode, whose reasons are
                            given in the top's own constraints
driving cells and loads     the drivers and loads of the budgets. They act
                            only where the level is timed on its own, since
                            a chip session drives and loads the pins with its
                            own cells and nets.
==========================  =================================================

The files state ``set_units -time ps -capacitance fF``, so that a session
whose libraries use other units warns instead of misreading the numbers. The
comments, variables and loops of our constraints are not carried over.

Every file is read back on the level's netlist and Liberty alone, in the
router's timer and in OpenSTA, and ``make handoff`` stops on any warning or
error from reading it, on a port other than a clock without a delay, and on
a register without a clock. The check does not count unconstrained
endpoints, because in the shift mode OpenSTA reports endpoints that the case
analysis leaves without a path (the scan flops' D pins among them) with our
own constraints as well.

A number cannot share clock path with the block's registers as a reference
pin does, so the credit for that common path is lost. On lane route 8 and
top route 7 at SS, the inputs timed exactly as in our own sessions, and the
outputs came out up to 7 ps (lane) and 30 ps (top) tighter in setup and
11 ps and 33 ps tighter in hold. These arrivals moved by as much as 140 ps
between SS and FF, which is why each corner has its own file:

=============  =======  ==================  ==================
Level          Clock    SS, early / late    FF, early / late
=============  =======  ==================  ==================
spindle_lane   clk      246 / 291 ps        134 / 157 ps
spindle_top    clk      548 / 626 ps        301 / 340 ps
spindle_top    pclk     142 / 165 ps        81 / 93 ps
=============  =======  ==================  ==================

The SRAMs are the kit's fakeram7 macros. They have a typical Liberty view
only (218 ps from clock to output, 50 ps of setup and hold), which we use at
every corner with a 10% derate, and they have no layout, so the GDS holds
empty cells in their place. Every SRAM figure in the timing and power
results is therefore an estimate, and the SRAMs must be replaced by real
views and layouts before tape-out.

The 1.2 GHz grade
-----------------

The grade (``spindle_lane_1200``, ``spindle_top_1200``) is the same engine
closed at 833 ps, for 8K at 30 fps. It has the released outline, pins, pin
order, macros and layers, which ``make pins-match-spindle_top_1200`` holds
against release 1.1's abstract, so it takes the 1.06 GHz part's place in
the chip's floorplan without change. Its port budgets, drivers, loads,
pclk, reset and scan figures are those of the tables above, with clk at
833 ps, 10 ps of hold uncertainty and 75 ps of transition, as for stepping
B. ``make handoff-1200`` writes its package to ``build/handoff/1200``, with
the same 37 files as A and B under ``SHA256SUMS``.

What differs from the 1.06 GHz part:

- The clock arrives earlier. The lane's own tree takes 268 ps at SS and
  164 ps at FF from its pin to the flops' mean (its timing views), where
  release 1.1's took 290 and 162 ps, and the top's flops sit at about
  515 ps at SS and 317 ps at FF after the top's clock pin, against 588 and
  319 ps. Both trees are LVT.
- The lanes are built from different cells, so the grade's lane views and
  GDS are its own. A grade's top must not be combined with 1.06 GHz lanes.
- Power at the workload is higher. The IR reports take the SRAMs at 3.4 and
  6.8 mW, and the workload's activity at 833 ps from a run of its own
  (``workload_grade.saif``).

The hand-off reports of the grade, from ``make handoff-1200`` at commit
a87f849 on the layouts that sign off (the lane of attempt 6 and the top of
attempt 7 in the grade's run record), read the same to the 0.1 ps and
0.01 mV as on attempt 6's top::

    spindle_lane  setup at SS +7.0 ps, hold at FF +12.3 ps
    spindle_top   setup at SS 0.0 ps at the lockup latches, hold at FF +11.6 ps
    spindle_lane  VDD: worst drop 2.97 mV (0.42% of 0.700 V), fed at u_lane0
                  power: 40.20 mW in all, as the analysis took it
    spindle_top   VDD: worst drop 8.64 mV (1.23% of 0.700 V), fed at bumps
                  power: 234.00 mW in all, as the analysis took it

Top and lane together drop 1.65% at most, within the specification's 3% a
rail and each within its share, on more power than release 1.1's 34.9 and
202.0 mW, since the lane has one more M5 pair beside its west SRAM column
and the top's M8 and M9 mesh has half the pitch (the plan, section The
1.2 GHz grade). The feed is the same bump assumption as above.
