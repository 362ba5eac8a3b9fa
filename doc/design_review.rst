spindle-hdr design review
=========================

The plan was reviewed before design work, and a second read found R12 to R14.
Each row gives the failing case, the plan's change and the run that covers it.
Rows V1 to V5 are gaps of the testbench that mutants surviving the release's
sign-off showed (the run record Mutant survivors of the release). Rows G1 to
G5 are the review of the 1.2 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - R1
     - The join advanced on a registered "FIFO not empty" flag, which is a
       cycle old. When exposure 2 drops ``tvalid`` for two cycles with 2
       pixels in its FIFO, the stale flag pops lane 2's empty FIFO, and lane 2
       stays one column behind for the rest of the stripe.
     - high
     - A credit count per lane (accept pulses less advances). An advance
       needs every count at least one.
     - r1 input stalls, random stalls
   * - R2
     - ``B_1`` held 9 rows with no slack, and the join checked room in
       ``B_0`` only. One collapse datapath needs 1,352 cycles of work for
       1,280 input cycles and falls 72 cycles behind each four rows. After
       about five groups ``B_1[2v+9]`` is written over ``B_1[2v]`` before it
       is read. Holding ``fused_tready`` low for 300 cycles does the same.
     - high
     - A second datapath for ``R_1`` and ``R_2`` beside ``R_0``. ``B_1``
       holds 12 rows (1,196 of 1,280 words), and the join checks room in
       every band store.
     - workload, r2 output back-pressure
   * - R3
     - At eight pixels a word the lane's stores needed 430 words, not 353,
       plus about 40 words of one-row pixel delay, which a macro with no write
       mask cannot merge into the ``G_0`` word later. The one macro planned
       for luma and EXPAND lines needed 150 words.
     - medium
     - The two contrast rows are kept as RGB and serve as the pixel delay.
       EXPAND rows are read from each level's own store. Eight macros hold
       370 of 512 words with at most 5 accesses in 8 cycles.
     - workload at one pixel a clock, trial synthesis at 3, 4 and 5 levels
   * - R4
     - The next stripe's first rows overwrote lines that the old stripe's
       bottom mirror still read. At ``N = 3840``, ``L_0`` row 3839 needs
       ``G_1`` rows 1918 and 1919, but the new stripe has already written its
       ``G_1`` row 0 over row 1918. Levels 1 and 2 fail alike, so up to seven
       fused rows at the end of each stripe were wrong.
     - high
     - The first pixel of the next stripe waits until the tail has passed
       every level. The turnaround is 20 rows (6,400 cycles), which leaves a
       throughput of 994 per 1000 cycles.
     - r4 stripes back to back
   * - R5
     - In a flat region wider than about 30 pixels all weights of all four
       exposures are zero, and so is their sum at each level. The blend then
       divides zero by zero.
     - medium
     - Each lane adds one LSB to its weight product, so the sum of four is at
       least 4 and a flat area gets an equal blend.
     - r5 flat and clipped
   * - R6
     - A register behind a clock gate whose enable is idle gets no edge in a
       synchronous reset. ``presetn`` held for 20 cycles with no access leaves
       ``IRQ_ENABLE`` unknown, and ``irq`` with it. A core reset in mid-stripe
       leaves level 1's row parity at its old value.
     - medium
     - The synchronized reset is ORed into the enable of every clock gate in
       front of reset registers.
     - four-state reset simulation, core reset, apb reset
   * - R7
     - The pyramid depth lived in the lane only, while the top's store and
       collapse were built for four levels. A 3-level lane deadlocks the top
       after about 11,500 cycles, and a 5-level lane sends a level that has
       no tag or store.
     - medium
     - One package holds ``PYRAMID_LEVELS`` for the lane and the top (collapse
       depth, tag width, store rows). The plan derives latency, store rows and
       macros for 3, 4 and 5 levels.
     - trial synthesis at 3, 4 and 5 levels
   * - R8
     - About 5,760 of a lane's flops hold store words, so its cells come to
       about 3,720 um2 before the tree and repair. In a 96 x 190 um lane that
       fills 64% of the 5,791 um2 beside the macros.
     - high
     - The centre channel is sized from the cell estimate with 12% growth,
       which gave 107 x 190 um lanes and a first outline of 572 x 286 um. The
       54% is taken over the core less its macros, and the width is set at RTL
       freeze from the synthesized area.
     - placement of each level
   * - R9
     - The sign-off notes for the kit give 2.7% of drop at 1.6 W/mm2 with one
       feed point a bump on a 50 um pitch, and 1.3% with the points spread
       over a 16 um pad. Near 1.5 W/mm2 a top share of 2.0% was out of reach,
       while a lane's own drop is near 0.2%.
     - medium
     - Bumps are modelled as feed points over a 16 um pad on the M9 straps,
       and the 3% is shared as 2.5% for the top and 0.5% for a lane. The
       integration notes state the feed.
     - sign-off ir at each level
   * - R10
     - With three store macros in the north strip and their writer and reader
       in the east, a cut under them carried 256 read wires, 266 write wires
       and about 140 bits of sums. That is 662 wires against about 875 tracks
       before power and pin escapes, or 105% without a read mux. A 256x256 at
       R90 would also put 521 pins on M4 against its preferred direction.
     - medium
     - All seven top macros stand unrotated in the east column, around the
       channel that holds the normalizers, store control and collapse, so the
       word buses never leave the column.
     - global route of the top, with its congestion map
   * - R11
     - With 8 chains a lane, each top chain carried
       ``(4 x 6,800 + 3,400) / 8``, about 3,800 flops, before any table flop.
     - low
     - 16 chains a lane and 16 at the top, about 2,000 flops each.
     - scan shift simulation
   * - R12
     - The stripe tail had no working flow control. An advance needed every
       credit count at least one, so with no input left the tail hung. A lane
       that flushed by itself instead would overwrite unread ``B_0`` rows
       while ``fused_tready`` was low.
     - high
     - The join paces the tail with advances that need store room but no
       credits, and it reserves each band row at a fixed lag from the advance
       (the plan, section Store reservation).
     - tail under back-pressure
   * - R13
     - After a core reset in mid-stripe the four exposures would be joined at
       different pixels. With exposure 1 five pixels ahead, each fused pixel
       after the reset would blend pixels from different places.
     - high
     - After a core reset each lane drops transfers until one with
       ``tuser``, and only pixels written to a FIFO count as credits. The
       four inputs take each stripe's first pixel in the same cycle
       (``sts_start``, ``ctl_start``), so a reset never falls between the
       streams' stripe starts, and a start directly after the first one
       after a reset replaces it (the plan, section Lockstep and credits).
     - core reset, with one exposure 5 pixels ahead; stripe skew reset, with
       the streams 1 to 8 pixels apart across a stripe boundary; power-up
       with the resets apart, both resets at a stripe boundary, a stream
       stalled across two resets, and streams that start again
   * - R14
     - The mirror rule at the last row had two readings, and the lane and the
       top had to agree on one. Row 24 of level 1 in a 48-row stripe could
       repeat row 23 or reflect to row 22, and the two give different
       EXPANDs.
     - medium
     - One rule for every level and both EXPANDs. Row ``M`` reads row
       ``M - 2`` (the plan, section Arithmetic).
     - the model's edge checks, and bench runs with strong vertical
       gradients in the last 16 rows of a stripe
   * - L1
     - The plan did not say what happens to skew between the streams beyond
       the input FIFOs.
     - low
     - The FIFOs absorb 8 pixels of skew, and beyond that ``tready`` follows
       the slowest stream (the interface specification, section Flow
       control).
     - r1 input stalls, random stalls
   * - L2
     - The latency estimate left out the time for a group of rows to leave.
     - low
     - With it the latency is about 31 rows, 3 under the bound (the plan,
       section Sizes).
     - workload (``latency_rows``)
   * - L3
     - Weight tables of 256 entries of 8 bits would take most of a lane's
       cell area.
     - low
     - Three tables of 32 entries, 768 flops a lane, within about 1,024.
     - trial synthesis at 3, 4 and 5 levels
   * - L4
     - An APB access could arrive while the APB side is still held by its
       synchronizer.
     - low
     - ``apb_pready`` stays low until the APB side is out of reset.
     - apb reset, core reset, minimum resets (an access in the first cycle
       after each reset)
   * - L5
     - The early clock of the macros had one figure for all corners.
     - low
     - About 60 ps at SS and 33 ps at FF, both stated in the plan, section
       Clock structure.
     - sign-off setup and hold at SS and FF
   * - L6
     - The lane's bands come to fewer bits than the statement of work's
       estimate of about 140.
     - none
     - No change needed. A lane sends 76 bits of bands to its slice, and the
       140 bits are the running sums between slices (the plan, section
       Sizes).
     - global route of the top
   * - V1
     - The bench compared ``fused_tuser`` and ``fused_tlast`` only on
       transfers. A port that drives the flags of its last pixel while
       ``fused_tvalid`` is low, against the interface specification, section
       Flow control, passed every run.
     - medium
     - Every run holds both flags low while ``fused_tvalid`` is low, from
       the first core reset on, in the cycles of a core reset too. The tail
       run holds a flag on the stalled port through core resets.
     - every run
   * - V2
     - APB writes were only run with ``clk`` about ten times faster than
       ``pclk``. A slave that starts the next write while the last
       acknowledge is still high passes there, because that acknowledge is
       always gone in time. With ``clk`` slower than ``pclk``, which the
       integration notes allow, it completes a write that the core never
       took.
     - medium
     - Back-to-back ``STRIPE_ROWS`` writes with ``clk`` four times slower
       than ``pclk``, each read back.
     - apb
   * - V3
     - A ``STATUS`` write of 1 was never timed against a later event of the
       same bit. A core that goes on clearing until its request synchronizer
       falls loses a ``STRIPE_DONE`` that is set after ``apb_pready`` rose.
     - medium
     - The last fused pixel of a stripe is held and let go so that
       ``STRIPE_DONE`` is set in the first core cycle after the clear
       completes, and the bit must stay set.
     - apb reset
   * - V4
     - The bench sees a lane only through the top, which takes the valid
       flags of lane 0 alone and keeps only the band columns that the
       interior output reaches. A fault in lanes 1 to 3 that changes only
       their valid flags, or a lane fault that changes only dropped apron
       columns, leaves every top port as it was.
     - low
     - None in the bench, which sees only ports. Where such a fault changes
       no output of the top, an equivalence proof shows it.
     - ``make mutant-proofs``
   * - V5
     - The top changes a lane's ``cfg_addr`` and ``cfg_data`` only in the
       cycle of ``cfg_write``, and the weight tables are loaded before the
       first stripe. A lane that writes its table in every cycle gives the
       same pixels.
     - low
     - None. The lane's behaviour for other inputs is not reachable from
       the top's ports.
     - none
   * - G1
     - The grade draws about 13% more power into the released grids, which
       would give 0.53% in the lane and 2.58% at the top, 3.1% together.
     - high
     - One more M5 pair beside the lane's west SRAM column, whose rows were
       fed from one side only, and the top's M8 and M9 mesh at half the
       pitch (the plan, section The 1.2 GHz grade).
     - grid study; sign-off's drop at both levels of the grade; hand-off IR
       reports
   * - G2
     - At 833 ps every slack of the released layout falls by 110 ps. The
       clock returns about a tenth of any insertion that it saves, because
       the derate falls on what launch and capture don't share.
     - high
     - Synthesis maps to LVT and SLVT and layout takes each cell's flavour
       from its slack. At the top, RVT buffers and delay cells are barred,
       which shortens the tree and keeps hold padding from costing 2.2
       times its FF delay at SS.
     - the grade's trial; the grade's attempts
   * - G3
     - The lane's port budgets were shares of 943 ps and left 143 to 373 ps
       inside the lane at 833 ps. ``cfg_data[5]`` needs about 210 ps.
     - high
     - Each crossing's budget comes from both sides' measured parts (the
       plan, section Lane port budgets at 833 ps).
     - flat timing of the grade at SS and FF in both modes
   * - G4
     - The throughput goal was rounded down to 917 from 83%, where 8K at
       30 fps needs 921.2 per 1000 cycles at 833 ps.
     - medium
     - The goal is 922. The workload run accepts 994.
     - sign-off's goals of the grade's top
   * - G5
     - The SRAM paths rest on typical-only views, and a 10% derate is
       likely kind at SS.
     - medium
     - The limit stays the 1.06 GHz part's. The records give each SRAM
       read and write class with a 30% derate too, and call the SRAM
       figures estimates.
     - the grade's trial and setup classes
