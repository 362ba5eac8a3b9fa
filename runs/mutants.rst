Mutant survivors of the release
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, runs the 12 bench runs on each, and counts a mutant as caught
when a run fails or hangs. The release run at 27fe108 passed it with
survivors that no record named. We listed them, added one more draw at each
level with ``--seed 2``, and gave every survivor a test, a proof that it
changes no output, or a written reason why it stays. The RTL, the draws and
the sign-off configuration are as released; the RTL and testbench of
27fe108 are the same as those of the branch base aeedd0f.

Method
------

Each survivor was first written into a copy of the RTL in the build folder
and the bench run on that copy (``make bench RTL_DIR=...``). A test counts
once its run fails there and passes on the unchanged RTL. The same mutants
were then judged by sign-off itself, in ``signoff run ... --only
bench,mutants`` at both levels and both draws, each in its own folder.

A mutant that should change no output got an equivalence proof
(``make mutant-proofs``, the scripts in tools/ and the cases in
``tests/cases/mutants/``). The mutated module is synthesized, the netlist is
checked against the mutated RTL as the flow checks its own netlists, and then
against the unchanged RTL from a reset of two cycles. Where the top limits
what a module's inputs can do, a small wrapper gives the module exactly that
context: the join drives the lane (or only its control unit) with the lane's
reset left free, and a control unit sees no row count of zero. Scan inputs
are held at 0. Only a proof of both steps counts, and an undecided one does
not. A case that the bench does catch (``join_row_counted``, row bit 2
cleared while rows are counted) must be refuted, and is.

Survivors and answers
---------------------

The default draw's survivors are those of the release run; those of the
second draw come from runs at the branch base with ``--seed 2``. Numbers are
sign-off's, in ``mutants/mutants.csv`` of each run.

.. list-table::
   :header-rows: 1
   :widths: 12 6 20 36 26

   * - Draw
     - Number
     - Place (rtl/)
     - Change
     - Answer
   * - top, default
     - 1
     - top_cdc.sv:54
     - ``!acknowledge`` stuck at 1 in ``u_cdc.capture``
     - caught by apb reset (``STATUS`` clear against ``STRIPE_DONE``)
   * - top, default
     - 4
     - lane_ctrl.sv:107
     - ``row[11]`` stuck at 1 in ``row >= 2 * UNIT`` of level 2, lane 3, so level 2 also passes at row count 4
     - stays: proof ``ctrl_real_level2`` undecided
   * - top, default
     - 7
     - top_join.sv:112
     - ``go`` stuck at 1 in ``go && in_tail``, so ``ctl_tail`` also rises without an advance
     - proved: ``join_tail_go``
   * - top, default
     - 17
     - top_apb.sv:75
     - ``!acknowledge`` stuck at 1 in ``u_apb.load``
     - caught by apb (writes on a slow ``clk``)
   * - top, default
     - 98
     - lane_level.sv:156
     - lane 3, level 2: ``valid`` pipeline not reset
     - stays, see below
   * - top, default
     - 101
     - reset_sync.sv:10
     - ``u_core_sync.stage`` stuck at 1
     - stays, see below
   * - top, default
     - 103
     - lane_ctrl.sv:144
     - lane 2: ``level_tail`` loaded in every cycle, not at column 0 of an advance
     - stays: proof ``ctrl_tail_every_cycle`` undecided
   * - top, default
     - 110
     - top_output.sv:158
     - ``port_valid`` stuck at 1 in ``fused_tuser``
     - caught by the idle flag check (flat clipped, in sign-off's run)
   * - lane, default
     - 6
     - clock_gate.sv:9
     - level 2: enable of ``u_hold_gate`` inverted
     - stays, see below
   * - lane, default
     - 25
     - lane_weight.sv:59
     - last word of a row taken as 78, not 79, in ``next_word``
     - stays, see below
   * - lane, default
     - 29
     - lane_band.sv:105
     - level 2: ``edge_count[1]`` cleared while the count is held
     - stays: proof ``band_edge_hold`` undecided
   * - lane, default
     - 103
     - lane_ctrl.sv:144
     - ``contrast_bottom`` loaded at every advance, not at column 0
     - proved: ``ctrl_contrast_bottom``, with no row count of zero
   * - lane, seed 2
     - 3
     - lane_table.sv:26
     - table write strobe ``write`` stuck at 1
     - stays, see below
   * - lane, seed 2
     - 11
     - lane_level.sv:246
     - level 1, macro 0: ``own_read_here`` stuck at 1
     - stays, see below
   * - lane, seed 2
     - 92
     - lane_weight.sv:94
     - contrast store, macro 0: ``write_pending`` stuck at 1 in ``write_here``
     - stays, see below
   * - lane, seed 2
     - 96
     - lane_level.sv:252
     - level 0: ``macro_enable`` set, not cleared, in reset
     - stays, see below
   * - lane, seed 2
     - 106
     - lane_table.sv:49
     - entry 10: ``write`` stuck at 1 in its gate enable
     - stays, see below
   * - lane, seed 2
     - 108
     - lane_level.sv:246
     - level 1, macro 1: ``own_read_here`` inverted
     - stays, see below
   * - top, seed 2
     - 15
     - clock_gate.sv:9
     - lane 0, table entry 32: clock of its gate inverted
     - stays, see below
   * - top, seed 2
     - 17
     - top_output.sv:159
     - ``port_valid`` stuck at 1 in ``fused_tlast``
     - caught by the idle flag check
   * - top, seed 2
     - 96
     - lane_weight.sv:68
     - lane 2: ``u_weight.capture`` not reset
     - stays, see below
   * - top, seed 2
     - 98
     - top_collapse.sv:120
     - bit 3 of ``rows_written[3]`` stuck at 1
     - stays, see below
   * - top, seed 2
     - 104
     - reset_sync.sv:10
     - exposure 3's port synchronizer: ``stage`` never reset
     - stays, see below
   * - top, seed 2
     - 105
     - top_collapse_coarse.sv:188
     - reset value of ``next_count`` stuck at 1
     - stays, see below
   * - top, seed 2
     - 109
     - top_join.sv:132
     - ``row[2]`` cleared in a tail row
     - proved: ``join_row_in_tail``

Tests added
-----------

Three checks went into the main bench, inside runs that already existed,
because the bench has its twelve runs already.

Every run now holds ``fused_tuser`` and ``fused_tlast`` low whenever
``fused_tvalid`` is low, in every ``clk`` cycle from the first core reset on,
the cycles of a core reset included (the interface specification, section
Flow control). The bench had compared the flags only on transfers. After
each fused row the output FIFO runs dry, and the port register then holds
the row's last pixel, so a ``tlast`` that is not gated by the valid flag
shows at once. The tail run also asserts ``rst_n`` while a row's last pixel
and while a stripe's first pixel wait on the stalled port, which shows a
flag that is not gated like ``fused_tvalid`` during the reset. Sign-off's
mutant runs start every register at one, which shows it in the first
cycles after the power-up reset as well.

The apb run writes ``STRIPE_ROWS`` in four back-to-back pairs with ``clk``
at 40 ns, four times slower than ``pclk``, and reads back the second value of
each pair. The integration notes, section Clocks and resets, assume no ratio
between the clocks. With the ``!acknowledge`` term of ``u_apb.load`` gone,
the second write starts while the first one's acknowledge is still on its
way back, sees it, and completes before the core has taken it::

   ERROR at 5838.2 ns, cycle 5954: read of 004 gave 00000040, expected 00000048 under mask 00000fff

The apb reset run now holds the stripe's last fused pixel, writes 1 to
``STATUS.STRIPE_DONE``, and lets the pixel go so that the bit is set in the
first core cycle after ``apb_pready`` rises. The write has been taken by
then, so the bit must stay set. The release is timed from the write's first
access edge through the two synchronizers each way, and the run checks that
the bit really was set after ``apb_pready`` rose (886 ps after, at the
specified periods) before it holds the design to the outcome. With the
``!acknowledge`` term of ``u_cdc.capture`` gone, the clear is applied in
every cycle until the request synchronizer falls, two core cycles after
``apb_pready`` rises, and the bit is lost::

   ERROR at 29688.2 ns, cycle 31483: read of 008 gave 00000080, expected 00000081 under mask 00000ff1

All 12 runs together took 32.3 s in ``make bench`` (30.3 s before), under
the bench's 40 s.

Proofs
------

The join's tail flag with ``go`` stuck at 1 (7) also rises in tail cycles
without an advance. A lane reads ``ctl_tail`` only in its control unit,
where it takes nothing from the FIFO on an advance, so a tail flag without
an advance does nothing. The proof covers the join with one control unit
whose reset is free. The join's row bit 2 cleared in a tail row (seed 2,
109) changes nothing, because the row count is zero through the tail.
``contrast_bottom`` loaded at every advance (lane 103) takes the value it
took at the row's first advance, since the row offset that it reads changes
only at a row's end or at a stripe's first advance. The one exception is a
first advance with a row count of zero, which would set the offset to 1;
the top never sends fewer than 48 rows, and the wrapper turns a count of
zero into 48.

Without the wrapper the same mutant of the control unit alone is refuted,
with ``contrast_bottom`` different ten cycles after the reset. At 9a6f1c8
``make mutant-proofs`` proved all three cases (three threads, 2 min 8 s),
and ``make mutant-proofs-fault`` refuted ``join_row_counted``. The checker's
own lines are kept in the Tools notes, section Mutant proofs.

What stays
----------

Eighteen survivors stay, each for the reason below. None of them is caught
by a run, and none was proved equal to the RTL.

Three got a proof that did not decide. Top mutant 4 lets lane 3's level 2
pass also at row count 4, and top mutant 103 loads lane 2's tail flags
between rows instead of at the next row's first advance. Lane mutant 29
drops level-2 edge columns if a coarse pixel is queued while level 2 still
owes them, which no run produced, nor 14 further seeds of random stalls and
valid gaps on the lane. None of the three changed a top port in the 12 runs.
Their proofs (``make mutant-proofs-open``), with the join driving a whole
lane or the lane alone for 29, ended undecided on one thread with a budget
of 900 s: for 29 after 843 s of search, and for 4 and 103 when the time ran
out. An earlier try of 29, in which the unchanged lane could not pick its
unreset registers after the reset, also stopped undecided, after 668 s, and
103 was still undecided with four threads and 1500 s.

The top's core reset synchronizer with one stage instead of two (101) lets
the core leave reset a cycle earlier, and ``expK_tready`` rises a cycle
earlier after ``rst_n`` rises. The interface gives no count of those cycles,
and the second stage is there against metastability, which no zero-delay
simulation shows, so we set no rule on the count. Exposure 3's port
synchronizer without a reset on its first stage (104) opens the port gate a
cycle early after a reset, while lane 3 still holds ``in_tready`` low. The
top's port gates are built so that the logic behind a port opens at least
three cycles after the core synchronizer releases, so the port should stay
shut. That is read from the RTL and was not proved.

Lane 3's level-2 ``valid`` pipeline without its reset (default 98) and lane
2's ``u_weight.capture`` without its reset (seed 2, 96) only matter after a
reset shorter than their pipelines, as read from the RTL. The top takes the valid flags of lane 0
alone, and in the 12 runs every top port was the same in every cycle as
without the mutant. That comparison was made outside the bench, on traces of
the ports from sign-off's own mutated netlist.

Lane mutants 6 and 25 change band values only in apron columns that the top
drops. In the workload run, lane 0's ports differed from the unchanged lane
at level-1 columns 154 and 155, level-2 columns 0, 1, 74 and 75 and level-3
columns 0, 38 and 39 (mutant 6), and at level-0 columns 0 to 6 and 312 to
315, level-1 columns 0 to 6, 154 and 155, level-2 columns 0 to 6 and 75 and
level-3 columns 0 to 2, 38 and 39 (mutant 25). The top keeps columns 32 to
287, 15 to 144, 7 to 73 and 3 to 37 of levels 0 to 3, and no top port
changed in any of the 12 runs. The bench sees the lane only through the top
(V4), and a proof at the lane's ports cannot hold.

The lane's table write strobe stuck at 1 (seed 2, 3) and entry 10's gate
enable without the strobe (seed 2, 106) write the entry that ``cfg_addr``
selects in every cycle. The top changes ``cfg_addr`` and ``cfg_data`` only
in the cycle of ``cfg_write``, so after the table load that the interface
requires before the first stripe the entries are the same (V5). Before the
load only the power-up value of one entry differs.

The line macro changes of the lane's seed-2 draw touch only a macro's pins.
Mutants 11 and 108 read a level-1 macro in other cycles than the original,
92 writes macro 0 of the contrast rows in more cycles than its own, and 96
enables the level-0 macros in reset. Every run passes with them, and we
have no scene that shows them. Sign-off sets such mutants aside when its
analysis finishes (a RAM's idle pins or unused reads), which it did not on
the lane, and a proof that compares the macros at their pins cannot hold.

Lane 0's table entry 32 clocked on the falling edge (top, seed 2, 15) takes
a write half a cycle early, which shows only for a look-up of that entry in
the cycle of the write. The interface says that such a look-up returns the
old value (section Requests that meet), but which pixel is looked up in
which core cycle cannot be seen at the ports, so a test would have to assume
the lane's pipeline. We wrote none.

The collapse's count of written level-3 rows with bit 3 stuck at 1 (seed 2,
98) and its job counts reset to ones (seed 2, 105) change when a coarse
collapse job may start. Every run passes with them, we found no scene that
shows them, and no proof was tried on the collapse with its macros.

Figures
-------

Caught mutants, all and control, before and after the new checks. Before
is the release run at 27fe108 for the default draw and the runs at aeedd0f
(same RTL and testbench) for the second; after is ``signoff run ... --only
bench,mutants -j 3`` at 12c860f, each in its own folder. The proofs above
are ours and do not enter sign-off's count.

==============  =====  =====================  =====================
Draw            Level  Before                 After (12c860f)
==============  =====  =====================  =====================
default         top    86.7% / 80%            93.3% / 85%
                       (26 of 30, 16 of 20)   (28 of 30, 17 of 20)
default         lane   90% / 95%              90% / 95%
                       (27 of 30, 19 of 20)   (27 of 30, 19 of 20)
``--seed 2``    top    93.3% / 75%            96.7% / 75%
                       (28 of 30, 15 of 20)   (29 of 30, 15 of 20)
``--seed 2``    lane   93.3% / 80%            93.3% / 80%
                       (28 of 30, 16 of 20)   (28 of 30, 16 of 20)
==============  =====  =====================  =====================

The top's run of the default draw ended so::

   PASS  bench        16 of 16 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 971 s
   note: survivor 4 (all): rtl/lane_ctrl.sv:107: u_lane3.u_ctrl.row[11] stuck at 1 in 'row >= COUNT_WIDTH'(2 * UNIT)', ...
   note: survivor 7 (all): rtl/top_join.sv:112: u_join.go stuck at 1 in 'go && in_tail', in the logic of u_join.tail

Sign-off's own runs of the survivors that the bench now catches name the run
that failed: 1 in apb reset, 17 in apb, and 110 and the seed-2 17 in flat
clipped. Sign-off's mutant runs start every register at one. From the
bench's own random start (``make bench``, seed 1) the copy of the RTL with
mutant 110 passed, because its port register started with the first flag
clear. From a start of ones the same copy failed in its first cycles after
the power-up reset::

   ERROR at 16.5 ns, cycle 18: fused_tuser 1 fused_tlast 0 while fused_tvalid is low

In the four-state simulator the port register starts
unknown, and the same copy fails at the same cycle with ``fused_tuser x``.
All 12 runs pass there on the unchanged RTL, in 27.6 s.

Bench and coverage
------------------

With the new checks, ``signoff run ... --only bench,coverage`` at 12c860f
passed at both levels::

   top   PASS  bench        16 of 16 items passed, 190 s
         PASS  coverage     3 of 3 items passed, 193 s
               lines 99.927 % (1376 of 1377), branches 99.801 % (502 of 503)
   lane  PASS  bench        15 of 15 items passed, 233 s
         PASS  coverage     3 of 3 items passed, 231 s
               lines 100 % (490 of 490), branches 100 % (178 of 178)

Open
----

Eighteen survivors stay, three of them with an undecided proof that more
threads or time might settle. The idle flag check sees the stuck first
flag (110) only from a start state in which the port register holds a set
flag or an unknown one, which sign-off's start of ones and the four-state
simulator give and the bench's own random start of seed 1 does not.
Sign-off's gate-level runs (gatesim) were not run on the new checks, because
this work tree has no synthesized or routed netlists of its own.


Draw on the repaired RTL
------------------------

The sign-off runs of the repairs at the resets (``runs/reset_repairs.rst``)
drew the same mutants where the text is unchanged, and new ones in the
changed modules. The top's run passed with 26 of 30 and 17 of 20 caught
(86.7% and 85%, bars 85% and 70%) and these survivors::

   survivor 1 (all): rtl/top_cdc.sv:56: '!acknowledge' stuck at 1, in the logic of u_cdc.capture
   survivor 4 (all): rtl/lane_ctrl.sv:107: u_lane3.u_ctrl.row[11] stuck at 1 ...
   survivor 7 (all): rtl/top_join.sv:180: u_join.go stuck at 1 in 'go && in_tail' ...
   survivor 15 (all): rtl/reset_sync.sv:10: u_reset.u_apb_core_sync.sync_rst_n stuck at 1
   survivor 99 (control): rtl/lane_level.sv:156: u_lane3.lane_rst_n stuck at 1 ...
   survivor 103 (control): rtl/lane_ctrl.sv:144: 'advance && current_column == '0' stuck at 1 ...
   survivor 105 (control): rtl/reset_sync.sv:10: u_reset.u_core_sync.stage stuck at 1

Mutants 4, 7, 99, 103 and 105 are the earlier 4, 7, 98, 103 and 101 and
keep their answers above. The lane's survivors are the earlier draw's 6,
25 and 29 and its ``contrast_bottom`` mutant (103 then, 105 now), with the
same answers.

Mutant 1 was caught before by the apb reset run's aimed ``STATUS`` clear.
On the repaired RTL that clear misses its aim: the run prints ``NOTE
STRIPE_DONE set before apb_pready rose, so the clear may win: last pixel at
29191001 ps, apb_pready at 29193001 ps``, 114 ps early, where release 1.2's
RTL gave 886 ps late with the same bench. A write of ``STRIPE_ROWS`` and a
wait of five ``pclk`` cycles before the clear did not move it. The cause
was not found, and the mutant stays uncaught until the aim is mended.

Mutant 15 is new. With the presetn synchronizer of the join stuck at one,
the join never sees ``presetn`` and keeps its record of stripe starts
through a reset of both domains. That differs only when both resets are
asserted while the streams straddle a stripe boundary, or from a power-up
state in which the record claims a start. Sign-off starts every register at
one, which sets the join's ``forget`` flag as ``presetn`` would, and no run
asserts both resets at a boundary, so nothing shows it.


Draw on the stripe-start RTL
----------------------------

The whole sign-off at 9a376cc (``runs/stripe_starts.rst``) drew from the RTL
that takes stripe starts on all four inputs together. The top's run passed
with 27 of 30 and 16 of 20 caught (90% and 80%), and these survivors::

   survivor 1 (all): rtl/top_cdc.sv:56: '!acknowledge' stuck at 1, in the logic of u_cdc.capture
   survivor 4 (all): rtl/lane_ctrl.sv:109: u_lane3.u_ctrl.row[11] stuck at 1 ...
   survivor 7 (all): rtl/top_join.sv:131: u_join.go stuck at 1 in 'go && in_tail' ...
   survivor 99 (control): rtl/lane_level.sv:156: u_lane3.lane_rst_n stuck at 1 ...
   survivor 102 (control): rtl/reset_sync.sv:10: u_reset.u_core_sync.stage stuck at 1
   survivor 104 (control): rtl/lane_ctrl.sv:146: 'advance && current_column == '0' stuck at 1 ...
   survivor 105 (control): rtl/lane_input.sv:55: u_lane2.u_input.in_tready stuck at 0 in '!in_tready', in the logic of u_lane2.u_input.steady

Mutants 1, 4, 7, 99, 102 and 104 are the earlier draw's 1, 4, 7, 99, 105
and 103, with the answers above. Mutant 15 of the earlier draw is gone with
the join's ``presetn`` synchronizer. The lane's survivors (6, 29 and 106)
and the grade's are the earlier draw's, with the same answers.

Mutant 105 is new. With ``steady`` stuck at one, the lane judges a pixel
without waiting for a cycle of ``tready`` low, so it may look again at the
pixel that it has just taken. After a core reset a lane that drops pixels
then takes the next one blind, and if that is the stripe's first pixel it
is thrown away and the lane joins the stripe a few pixels late. Sign-off's
twelve runs never let a dropping lane meet a start without a gap. A new run
of ``make bench``, ``drop_back_to_back``, does: exposure 2 stops 1 to 7
pixels short of stripe 0's end, ``rst_n`` is pulsed, and exposure 2 then
sends the pixels it owes and stripe 1's first pixel back to back. On a copy
of the RTL with lane 2 mutated (kept outside the repository), it fails in
both simulators with::

   ERROR at 43795.3 ns, cycle 46443: stripe 1 matches no join of the exposures to stripes 0 to 2

and it passes on the RTL (4.4 s in Verilator, 4.5 s in the four-state
simulator). Seeds 2 to 9 in the four-state simulator, with 1, 2, 4 and 6
pixels owed, pass on the RTL and fail on the mutant. ``streams_restart``
also fails on the mutant, by another path: after a restart the lane looks
again at the replacing start it has just taken. Of the other bench runs,
all twelve of sign-off's pass on the mutant. The whole ``make bench`` (27
runs) and its four-state twin pass on the RTL at 5afc09f.

Sign-off's mutant check runs only its twelve listed runs, so it still
reports 105 as a survivor. Adding the run there was not done in this
round.
