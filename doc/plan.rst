spindle-hdr plan
================

spindle-hdr is the exposure fusion engine of a 360-degree camera SoC. The warp
engine sends it four bracketed exposures of one equirectangular frame, and it
sends one fused 10-bit RGB frame to the encoder. Four identical exposure
lanes weight their pixels and build Laplacian pyramids, and the top blends
the four pyramids level by level and collapses the result. The engine runs at
1.06 GHz (943 ps) on ASAP7 at SS, 0.63 V, 100 C. The ports and registers are
in the interface specification.

Arithmetic
----------

This section is the reference for the model and the RTL. Every value is an
integer, and every shift of a signed value is arithmetic (it rounds toward
minus infinity).

Geometry
~~~~~~~~

A stripe has ``N`` rows (``STRIPE_ROWS``, a multiple of 8) and 320 columns.
Level ``k`` of the pyramid has ``N >> k`` rows and ``320 >> k`` columns. The
plan keeps ``PYRAMID_LEVELS = 4``, so the levels are 0 to 3 and level 3 is
the top level ``T``.

Mirroring
~~~~~~~~~

Every vertical filter, at every level and in both the lane and the top,
reads rows beyond the edge of its own level by reflection about the edge row,
without repeating it. For a level of ``M`` rows, row ``-j`` reads row ``j``
and row ``M - 1 + j`` reads row ``M - 1 - j``. So row ``M`` reads row
``M - 2``. The contrast window, REDUCE and both EXPANDs use this rule.

Columns beyond the stripe's edges follow the same rule in the model. The
32-column apron covers the support of every filter that reaches the 256
interior columns (29 columns at four levels), so the fused output never
depends on them, and the RTL may put any value there.

Weights
~~~~~~~

For each input pixel with channels ``R``, ``G`` and ``B`` (8 bits each):

.. code-block:: text

   Y  = (77 R + 150 G + 29 B + 128) >> 8
   C  = | 4 Y(r,c) - Y(r-1,c) - Y(r+1,c) - Y(r,c-1) - Y(r,c+1) |
   ci = min(C >> 1, 31)
   si = (max(R,G,B) - min(R,G,B)) >> 3
   ei = Y >> 3
   W  = ((Tc[ci] * Ts[si] * Te[ei]) >> 16) + 1

``Tc``, ``Ts`` and ``Te`` are the contrast, saturation and well-exposedness
tables (32 entries of 8 bits). ``W`` lies in 1 to 254. The added LSB keeps
the sum of the four weights at 4 or more, so a flat area, where every table
gives 0, gets an equal blend.

Gaussian pyramid
~~~~~~~~~~~~~~~~

``G_0`` is the input pixel with its weight, four 8-bit channels (R, G, B,
W). With ``w = (1, 4, 6, 4, 1)`` over offsets -2 to 2, each channel of level
``k + 1`` is

.. code-block:: text

   G_k+1(i,j) = ( sum over m,n of w(m) w(n) G_k(2i+m, 2j+n) + 128 ) >> 8

Laplacian bands
~~~~~~~~~~~~~~~

EXPAND doubles a level with the same kernel. Only the taps that land on a
coarse sample are used, so each output sums to 64 times the input:

.. code-block:: text

   S(r,c)    = sum over m,n with r-m and c-n even of w(m) w(n) X((r-m)/2, (c-n)/2)
   E_s(X)    = (S + (1 << (s-1))) >> s

For even ``r`` the vertical taps are 1, 6, 1 on coarse rows ``r/2 - 1`` to
``r/2 + 1``; for odd ``r`` they are 4, 4 on rows ``(r-1)/2`` and
``(r+1)/2``. Columns alike. Coarse rows and columns beyond the edges are
mirrored by the rule above, at the coarse level's own size.

The bands of R, G and B are

.. code-block:: text

   L_k = G_k - E_6(G_k+1)      for k < T        (9 bits, signed)
   L_T = G_T                                     (9 bits, 0 to 255)

and each band pixel carries the Gaussian weight ``W_k = G_k.W`` of its
level, which is at least 1 because every ``G_0.W`` is.

Blend
~~~~~

For each level ``k``, pixel and channel, over the four exposures ``i``:

.. code-block:: text

   num   = sum_i W_ik * L_ik                  (19 bits, signed)
   den   = sum_i W_ik                         (10 bits, 4 to 1016)
   recip = (floor(2^20 / den) + 1) >> 1       (18 bits, 2^19 / den rounded)
   B_k   = (num * recip + 2^17) >> 18         (10 bits, signed)

``B_k`` is the normalized blend in units of half a code, and lies in -510 to
510. The reciprocal is rounded to nearest rather than cut, so that its error
stays under half an LSB of ``B_k`` for every ``den``: four equal bands of
value ``v`` blend to exactly ``2 v``.

Collapse
~~~~~~~~

.. code-block:: text

   R_T   = B_T
   R_k   = B_k + E_6(R_k+1)                   for 0 < k < T   (12 bits, signed)
   F     = clamp((4 B_0 + E_4(R_1) + 1) >> 1, 0, 1023)

``R_k`` is in half codes like ``B_k``. ``E_4`` keeps two more fraction bits,
so ``F`` is a 10-bit value in quarter codes, and an 8-bit code ``v`` that
passes unchanged comes out as ``4 v``. The fused pixel at row ``r`` and
column ``x`` is ``F(r, x + 32)`` for each of R, G and B.

Operation
---------

Stripes and edges
~~~~~~~~~~~~~~~~~

A frame arrives as stripes of 320 columns, which are 256 interior columns
with a 32-column apron on each side. All ``N`` rows of a stripe (3840 for 8K)
come before the next stripe starts, and an 8K frame of 7680 columns is 30
stripes. At the 0/360-degree seam the warp engine fills the apron from the
opposite edge of the frame, so the horizontal filters wrap in longitude with
no seam logic in the engine. The apron is wider than the reach of the filters
at four levels (see Sizes), and only the interior columns are sent out.

The first and last rows of a stripe are the poles. Every vertical filter
mirrors there by the rule of the Arithmetic section, at each level and in
both the lane and the top. Row ``M`` of a level with ``M`` rows reads row
``M - 2`` (R14). For example, with ``N = 48`` level 1 has 24 rows. The EXPAND
of level-0 row 47 (odd) reads level-1 rows 23 and 24, and row 24 reads row
22.

Lockstep and credits
~~~~~~~~~~~~~~~~~~~~

Each exposure input writes into an 8-entry FIFO in its lane, and the four
lanes move together. The join in the top sends one registered advance to all
four lanes, and each lane then takes one pixel from its FIFO in the same
cycle. Every pixel written to a FIFO is reported to the join by a registered
pulse (``sts_accept``). The join keeps a credit count for each lane, which is
the pulses received less the advances sent, and it advances only while every
count is at least one. We count credits because a registered "FIFO not
empty" flag is one cycle stale and can pop an empty FIFO (R1). A stream may
run up to 8 pixels ahead of the slowest one, and beyond that its ``tready``
falls.

Below the advance every stage is valid-qualified and never stalls. The cycles
in which band pixels leave a lane depend only on the control inputs. The
four lanes therefore send their bands in the same cycles, and each blend slice sees its
lane's pixel in step with the running sums from the west.

The four inputs take each stripe's first pixel in the same cycle. Each lane
counts the pixels of its stripe at the port, with the stripe's row count from
``ctl_rows``, which is in place long before the port reaches the last row,
since a port runs at most a FIFO's depth ahead of the advances. After the
last pixel the lane holds ``tready`` low and looks at the pixel presented.
With room for it in the FIFO, the lane reports the offer (``sts_start``).
Once all four offer, the join answers with one pulse (``ctl_start``), and
all four lanes raise ``tready`` in the same cycle. ``tready`` stays a
register output, since the inputs' outside delays leave no time for a path
from one exposure's ``tvalid`` to another's ``tready``. While a stripe's
last pixel may be in flight, the lane allows nothing more, so that it knows
whether that pixel was taken before it allows another.

A core reset therefore never falls between the ports' stripe starts (R13).
After the reset each lane takes and drops transfers until one with ``tuser``,
looking at each before it takes it, and the four such pixels are taken
together as above. That first start is held in its FIFO slot, counted for
room but not reported, until the next pixel is seen. If that pixel also has
``tuser``, the stream has started again, and the new pixel is written over
the held one. Otherwise the start is reported with ``sts_accept``. For
example, with exposure 1 five pixels short of the end of stripe 0 at the
reset, exposures 0, 2 and 3 are waiting with stripe 1's first pixel
presented. After the reset exposure 1 drops its five pixels, and all four
take stripe 1's first pixel in one cycle. If the sources were reset with the
engine instead and begin a new stripe after the pixel they were presenting,
exposures 0, 2 and 3 hand over stripe 1's first pixel and then the new
stripe's, which replaces it. Only pixels written to a FIFO count as
credits, so the four exposures are joined at the first pixel of the same
stripe. Nothing here depends on a state from before the reset, so the
power-up values and ``presetn`` play no part.

Stripe tail and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bottom mirror needs rows below the stripe that never arrive on the
inputs. After the last input row the join sends ``TAIL_ROWS x 320`` tail
advances (``ctl_tail``). They take nothing from the FIFOs, and the lanes feed
the mirrored rows from their line stores through all levels. Tail
advances need no credits, since no input is left, but they need store room
like any other advance. The first advance of the next stripe
(``ctl_first``) is sent only after the last tail advance, because the new
rows would overwrite line-store rows that the tail still reads (R4). The
FIFOs go on filling during the tail, and their ``tready`` falls when they are
full.

The turnaround between stripes is ``320 x TAIL_ROWS`` cycles, which is 6,400
at the package's ``TAIL_ROWS = 20``. The tail must last until the last band
row of every level has been reserved (see the next section). The last one is
on the level below the top level, at input row ``N + 2^PYRAMID_LEVELS - 1``.
At four levels that is row ``N/4 - 1`` of ``B_2`` at input row ``N + 15``, so
the tail needs at least 16 rows. The other four rows give the lanes'
pipelines time to send that row out.

Store reservation
~~~~~~~~~~~~~~~~~

The top keeps each row of ``B_k`` until the collapse has read it for the last
time, and it holds at most ``store_rows(k)`` rows of a level. Rows are
reserved ahead of their arrival, at a fixed lag from the input. No pixel of
band row ``i`` of level ``k`` leaves a lane before the first advance of input
row ``(i << k) + band_lag(k)``. The input rows of a stripe count as ``q = 0``
to ``N - 1``, and the tail rows count on from ``N``.

At the first advance of input row ``q`` the join reserves one row of ``B_k``
for each level ``k`` where ``q - band_lag(k)`` is a non-negative multiple of
``2^k`` and the row index ``(q - band_lag(k)) >> k`` is below ``N >> k``. It
holds the advance while any of those levels already has ``store_rows(k)``
rows in use. A level's count goes up by one at each reservation and down by
one at each ``row_free`` pulse from the collapse, which frees rows in order
once it will not read them again.

The lags follow from the filters. Row ``j`` of ``G_k`` is complete with input
row ``(j << k) + gaussian_lag(k)``, where ``gaussian_lag(k) = 2^(k+1) - 1``,
because the contrast window needs the next input row and each REDUCE needs
two more rows of the level below. An odd row ``i`` of ``L_k`` needs row
``(i + 1) / 2`` of ``G_k+1``, so ``band_lag(k) = 2^k + gaussian_lag(k+1)``.
An even row needs one more coarse row and comes ``2^k`` input rows later. The
top level has its Gaussian lag only. The lane sends every row of ``L_k``
below the top level at the even rows' time, ``2^k`` input rows after
``band_lag(k)``, and ``L_T`` at its lag, so the reservation always comes
first.

=====  ========  ========  ========
Level  3 levels  4 levels  5 levels
=====  ========  ========  ========
0      4         4         4
1      9         9         9
2      7 (top)   19        19
3                15 (top)  39
4                          31 (top)
=====  ========  ========  ========

At four levels, input row 23 reserves row 19 of ``B_0``, row 7 of ``B_1``,
row 1 of ``B_2`` and row 1 of ``B_3``. Input row 24 reserves row 20 of
``B_0`` only. With ``N = 48`` the last reservation of the stripe is row 11 of
``B_2`` at tail row 63.

The tail pays for store room like the rows before it. When ``fused_tready``
is held low near the end of a stripe, the join stops at the first full level
and waits for the collapse to free a row. The tail then neither hangs for
want of input nor overwrites rows of ``B_0`` that have not been read (R12).

Collapse and output
~~~~~~~~~~~~~~~~~~~

The collapse reads a stored row once the coarser rows that it needs are
written. It runs two datapaths side by side, one for ``R_0`` and one for
``R_1`` with ``R_2`` (R2), and stalls only when the 16-entry output FIFO is
full. Rows of ``R_0`` become ready in groups of ``2^(PYRAMID_LEVELS - 1)``,
one group for each new row of the top level. At four levels, fused rows 66 to
73 all wait for row 10 of ``G_3``, which is complete with input row 95.

Sizes
-----

The sizes below follow from the Arithmetic section, the package and the
shapes of the macros. Cell counts, areas and the measured latency come from
trial synthesis and the workload run. Until those runs are recorded, the
figures marked as estimates are the plan's.

Reach and latency
~~~~~~~~~~~~~~~~~

Each level doubles the reach of the one below it. A fused pixel depends on
input pixels up to 12, 28 or 60 columns away at 3, 4 or 5 levels
(``2^(L+1) - 4`` for ``L`` levels), and the contrast window adds one. Rows
reach as far as columns. Below a fused row the reach sets the latency,
because row ``r`` can only be computed once the input row that its top-level
row needs has arrived. The first row of a group then needs about one more row
time to leave, since 256 pixels take 256 cycles and the pipeline adds a few
dozen.

=================================  ========  ========  ========
Quantity                           3 levels  4 levels  5 levels
=================================  ========  ========  ========
Reach, columns on each side        13        29        61
Apron, columns                     32        32        32
Input rows needed below a row      13        29        61
``latency_rows``, estimate         14 to 15  30 to 31  62 to 63
Latency bound, rows                34        34        34
Last reservation, input row        N + 7     N + 15    N + 31
Tail rows needed, at least         8         16        32
=================================  ========  ========  ========

Five levels break both the apron and the latency bound, so the plan keeps
four, and three and five levels are built for trial synthesis only.
``TAIL_ROWS`` follows the depth (``5 << (PYRAMID_LEVELS - 2)``, so 10, 20 and
40 rows), but ``store_rows`` is set for four levels and is enough at three. A
5-level engine would need about 60 rows of ``B_0`` and 26 of ``B_1`` (see
below), so with the package's values it would stall for good once ``B_1`` is
full. The workload run at four levels measures ``latency_rows`` = 31 (run
``workload``, ``N = 48``).

Lane line stores
~~~~~~~~~~~~~~~~

A line store holds 8 pixels of 32 bits (``{W, B, G, R}``) in each 256-bit
word. A row of level ``k`` takes ``ceil((320 >> k) / 8)`` words, which is
40, 20, 10, 5 and 3 words for levels 0 to 4. A level keeps its last four rows
for the vertical REDUCE, and the top level keeps the two rows that the EXPAND
below it needs. The contrast window keeps the last two input rows as RGB,
and they also serve as the one-row pixel delay, with luma recomputed. The
macros have no write mask, and a word is always written whole.

==========================  ========  ========  ========
Store, words                3 levels  4 levels  5 levels
==========================  ========  ========  ========
Contrast rows, 2 x 40       80        80        80
``G_0``, 4 x 40             160       160       160
``G_1``, 4 x 20             80        80        80
``G_2``                     20        40        40
``G_3``                               10        20
``G_4``                                         6
Total                       340       370       386
64x256 macros               7         8         9
==========================  ========  ========  ========

At four levels ``G_0`` takes three macros (54, 53 and 53 words), the contrast
rows two (40 each), ``G_1`` two (40 each), and ``G_2`` with the two rows of
``G_3`` one (40 and 10). A store word holds two columns of four rows, so a
word is read once before its first column and written back, one row slot
down with the live row on top, after its second. The macros are
single-port, and the lane's own unit tests measured at most 4 accesses to any
macro in any 8 cycles. At three levels the lane has seven macros, and at five
levels nine (``G_2`` alone, ``G_3`` with the rows of ``G_4``). Nine macros do
not fit the 190 um column, which is one more reason to keep four levels.

Band stores in the top
~~~~~~~~~~~~~~~~~~~~~~

The fine store keeps rows of ``B_0`` and ``B_1`` in five 256x256 macros,
1,280 words in all. A row of ``B_0`` keeps the 256 interior pixels at 30 bits,
8 to a word, which is 32 words. For the interior output the collapse needs
level-1 columns 15 to 144, and a row of ``B_1`` keeps those 130 pixels in 17
words.
The deeper levels need columns 7 to 73 at level 2, 3 to 37 at level 3 and 1
to 19 at level 4, and their rows stay in the collapse's two 64x256 macros.

The rows in use follow from the reservation lag and from the time at which
the collapse reads a row for the last time. A row of ``B_0`` is reserved 4
input rows after its own and freed once its fused row has been computed,
which at four levels is up to 29 rows later, plus the group's output time.
The collapse writes each ``R_1`` and ``R_2`` row over its ``B_1`` or ``B_2``
row in place, so a ``B_1`` row stays until the last fused row that expands
it is done. A ``B_1`` row keeps 19 words, the 130 columns the collapse needs
plus the pixels that a waiting word keeps twice. The table gives the rows
held and the most rows in use in the collapse's own unit tests, with the
output always ready.

===================  ====  =====  =========  ========  ========================
Store                Rows  Words  In use     Macro     Accesses per 8 cycles
===================  ====  =====  =========  ========  ========================
``B_0``              32    1,024  28         4 x 256   at most 2 a macro
``B_1``, ``R_1``     13    247    13         1 x 256   at most 6
``B_2``, ``R_2``     6     60     4          1 x 64    at most 6
``B_3``              8     40     3          1 x 64    at most 4
===================  ====  =====  =========  ========  ========================

The fine store holds ``32 x 32 + 13 x 19 = 1,271`` of its 1,280 words. B_1 is
the binding store: it fills but never holds the join in the collapse's
tests. Every macro access has a fixed phase of a free-running 8-cycle slot,
so no macro gets two requests in one cycle, and a band write waits at most
two cycles for its phase. A 5-level engine would need about 60 rows of
``B_0`` and 26 of ``B_1``.

Cell counts
~~~~~~~~~~~

The statement of work estimates 26,000 cells a lane and 15,000 for the top's
own logic. Trial synthesis at each depth (slow corner, RVT and LVT, registers
kept, 943 ps) gives these counts, with the lane counted once and as a black
box in the top.

======  ==========  =========  ===========  ==========
Levels  Lane cells  Top cells  Lane macros  Top macros
======  ==========  =========  ===========  ==========
3       18,012      38,760     7            6
4       22,751      42,298     8            7
5       27,968      44,330     9            7
======  ==========  =========  ===========  ==========

The lane lands within 13% of its estimate at four levels, the depth nearest
26,000 that keeps the apron and the latency bound. The top is 2.8 times its
estimate at every depth, because the estimate left out the collapse's
vertical tap registers (about 2,160), the band writers' word buffers (about
1,200 registers), the output skid and FIFO, the two reciprocal tables (about
830 cells each) and the six 19 x 9 products of each normalizer, and about
3,000 inverters that synthesis places behind flops that have only an
inverted output. We correct the planned size of the top to about 42,000
cells. This is within the 1.5 x 30,000 cells that sign-off allows a
synthesized netlist, but the top is the first place to recover area.

These counts are estimates, and the statement of work lists them under
Function, not under its targets. Layout then adds about a third: buffers on
the full adders' and scan flops' weak outputs, which the 75 ps slew repair
needs at SS, on ``scan_en`` and on the long buses between the lanes, the
blend and the east column, and hold buffers on the SRAM inputs (the run
record on cells that layout adds gives the breakdown). We therefore report
the routed counts, what layout adds by class and the chip's total against
119,000 as figures, and hold no bar on them. The bars that stand on cells
are sign-off's on the synthesized netlists and the specification's on the
SLVT share and the hold buffers' area.

Rates
~~~~~

=============================  ===============================================  ======================
Quantity                       Derivation                                       Value
=============================  ===============================================  ======================
Input rate needed              30 stripes x 320 x 3840 x 24 fps / 1.06 GHz      834.7 per 1000 cycles
Fused output rate needed       30 stripes x 256 x 3840 x 24 fps / 1.06 GHz      667.7 per 1000 cycles
Turnaround between stripes     320 x ``TAIL_ROWS`` = 320 x 20                   6,400 cycles
Throughput (accept_permille)   floor(1000 x 320 x 3840 / (3840 x 320 + 6,400))  994
=============================  ===============================================  ======================

The engine takes one pixel a cycle on each input, and the turnaround costs
half a percent of that. The difference of about 159 per 1000 cycles to the
needed rate is what the inputs may lose to skew between the streams. With
the 32 tail rows that five levels would need, the throughput would be 991.

When the encoder takes fused pixels at about the needed rate, the output sets
the pace and not the inputs. The fused stream pauses for about 4,300 to 6,300
cycles at the start of each stripe, while the new stripe's first rows come in
after the tail. An encoder at exactly 667.7 per 1000 cycles therefore lets the
inputs take only about 831 per 1000, and a steady 671 lets them take about
836.

Widths between lane and top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ====================================================  ====
Path                      Signals                                               Bits
========================  ====================================================  ====
Lane to slice, fine       ``fine_data`` (weight and three 9-bit bands),         37
                          ``fine_valid``, ``fine_first``
Lane to slice, coarse     as fine, and ``coarse_level``                         39
Lane to top, status       ``sts_accept``, ``sts_tuser_error``,                  3
                          ``sts_tlast_error``
Top to lane               ``ctl_*`` (15) and ``cfg_*`` (16)                     31
Slice to slice, fine      three 19-bit numerators, 10-bit denominator,          69
                          valid, first
Slice to slice, coarse    as fine, and the level                                71
========================  ====================================================  ====

Each lane sends 76 bits of bands up into its slice. The statement of work's
estimate of about 140 bits is met by the running sums, which cross each
slice boundary eastward along the north strip. At five levels the level tags
grow by one bit.

Clocks, resets and modes
------------------------

========  ==========  ============================  ===========================
Name      Kind        Period or length              Notes
========  ==========  ============================  ===========================
clk       core clock  943 ps in func, 10 ns in      enters on the north edge
                      shift
pclk      APB clock   10 ns                         asynchronous to ``clk``
rst_n     core reset  at least 4 ``clk`` cycles     asserted asynchronously
presetn   APB reset   at least 4 ``pclk`` cycles    asserted asynchronously
========  ==========  ============================  ===========================

=====  ===========  =============  =====================================
Mode   ``scan_en``  ``test_mode``  Use
=====  ===========  =============  =====================================
func   0            0              normal operation
shift  1            1              scan shift at 100 MHz on both clocks
=====  ===========  =============  =====================================

Both resets leave synchronously, each through a reset synchronizer in its
clock domain. The core reset goes on from its synchronizer through a
registered tree of equal depth to the four lanes and the top's units, so that
all of them leave reset in the same cycle. The last stage of a lane's branch
is the flop at the lane's own ``rst_n`` input, and the top's branch for the
lanes is one stage shorter to match. Each exposure port and the fused port
also have a reset synchronizer of their own by their pins, which gates the
port's handshake. It asserts as ``rst_n`` does and releases at least three
cycles before the logic behind the port leaves reset, so no port accepts a
transfer while that logic is in reset, and the gate's path to the pin stays
short. ``rst_n`` enters on the west edge within the south strip, so that it
reaches the five port synchronizers along the strip within a core period. Datapath registers carry no reset.
Control registers take the synchronous reset, because the kit's scan flops
have no asynchronous one. The synchronized reset is ORed into the enable of
every clock gate in front of reset registers, since those registers would
otherwise see no clock edge during reset (R6).

Each reset can be asserted alone, and the other domain carries on.

========  =========================================  ===========================
Reset     Clears                                     Keeps
========  =========================================  ===========================
rst_n     the input FIFOs, the join, the stores'     the weight tables,
          row counts, the collapse, the output       ``IRQ_ENABLE`` and the APB
          FIFO, ``STRIPE_ROWS``, ``STATUS`` and the  side of the handshake
          core side of the APB handshake
presetn   ``IRQ_ENABLE``, ``irq`` and the APB side   everything in the core
          of the handshake                           clock domain
========  =========================================  ===========================

A core reset drops the stripe in flight, and output starts again with the
next whole stripe. While the core or its synchronizer is in reset,
``expK_tready`` and ``fused_tvalid`` are low, and an APB write to a core
register waits. While the APB side is in reset, ``apb_pready`` is low, and a
write cut by ``presetn`` lands whole in the core or not at all. The
synchronizers that bring the core's acknowledge, ``STATUS`` and
``STRIPE_ROWS`` to ``pclk`` carry the core's state and have no reset, so a
read in the first cycle after ``presetn`` returns the core's values.

A write cut by ``presetn`` can still be taken by the core after the APB side
has been reset, when its request was already in the core's synchronizer, and
its acknowledge can then come after the reset ends. With ``clk`` slower than
``pclk`` the next write could take that acknowledge as its own. After each
``presetn`` the APB side therefore runs one flush handshake before its first
write to a core register. The core answers the flush only once its request
synchronizer and its acknowledge are both low, which is at most four ``clk``
edges after ``presetn`` was asserted. That write waits about four ``pclk``
and three ``clk`` cycles longer.

``STRIPE_ROWS`` crosses as two parts. The value as written has no reset and
changes only on a write, while ``apb_pready`` holds the APB side. A single
flag, set by the core reset and cleared by a write, selects the reset value
instead. A core reset in the middle of a read therefore changes one bit, and
the read returns the old or the new value, never a mix.

The interface specification, section Resets, gives what is seen at the ports.

A reset synchronizer asserts at once and releases two edges after its input,
so a reset of 4 cycles reaches every leaf of its domain as at least 6 cycles
of synchronous reset. Every control register takes that reset directly, a
register behind a clock gate included (R6), so a single edge clears it and no
pipeline or FIFO has to be flushed through. The minimum of 4 cycles therefore
has margin. The testbench runs both resets at that length, alone and
together, and in each cycle of a table write between the clocks.

Scan
----

The engine has full scan in mode shift at 100 MHz. Every flop is swapped for
the kit's scan flop after the floorplan, and the chains are stitched by
location after the first global placement. Only the reset synchronizers and
the clock-domain synchronizers stay out of the chains. The kit's scan flop
has an inverted output only. A chain therefore inverts at each flop, and the
shift simulation allows for it.

Each lane has 16 chains through its ports ``scan_in`` and ``scan_out``, on its
south edge with the inputs to the west. Each lane chain ends in a lockup
latch, which holds the last flop's value for half a cycle. This keeps hold
across the boundary into the next lane or the top, whose clock arrives at a
different time. The top runs chain ``i`` (0 to 15) from ``scan_in[i]`` on the
west edge through chain ``i`` of ``u_lane0`` to ``u_lane3``, west to east
along the south strip, and then through the top's flops to ``scan_out[i]``.
Chain 16 holds the ``pclk`` flops.

=========================  ==========================================  ======
Chain                      Derivation                                  Flops
=========================  ==========================================  ======
Lane chain                 7,497 flops / 16, after the scan swap       469
Top chain 0 to 15          4 x 469 lane flops, then about 560 of the   2,440
                           top's 9,039 flops
=========================  ==========================================  ======

The counts are from the placed lane and top (stitching after global
placement). The scan shift simulation flushed every chain of the placed
netlists and measured 468 or 469 flops a lane chain, 2,430 to 2,434 a top
chain with its four lanes, and 67 on the ``pclk`` chain. A load of the
longest chain takes about 25 us at 100 MHz.

In mode func the chain paths carry no data, so the func constraints take
their setup check off (``set_false_path -setup``) where they run between
the lanes and the top, and from the lockup latches to ``scan_out``. Hold
stays timed. The reason is structural. ``scan_en`` is held at 0 in that
mode, and a scan flop with its enable low stores its D input. Sign-off's
equivalence check proves it on the routed layouts: with ``scan_en`` and
``test_mode`` at 0, every register of the routed lane and of the routed top
has the same next state as in the synthesized netlist, which has no chain,
and the check passed at both levels in the whole sign-off of top route 7.
The tester reads ``scan_out`` only in mode shift, as the interface's table
of top ports gives it.

Floorplan
---------

Lane
~~~~

The lane's eight 64x256 macros (33.25 x 46.8 um) stand in two columns of
four, 187.2 um tall. The west column is mirrored, so that both columns turn
their pin faces to a centre channel that holds the logic. Data runs north.
The input pins are on the south edge, level 0 sits in the south half, levels
1 and 2 above it, and the fine and coarse pins are on the north edge under
the blend slices.

We size the channel from the cell area. The utilization target of 54% is
taken over the core less its macros (R8).

============================  ===============================  =======
Item                          Derivation                       um2
============================  ===============================  =======
Flops (estimate)              6,800 x 0.36 (scan flop)         2,480
Other cells (estimate)        19,200 x 0.08                    1,540
After tree and repair         12% more                         4,500
Macros                        8 x 33.25 x 46.8                 12,449
Free area at 54%              4,500 / 0.54                     8,330
Lane core                     12,449 + 8,330                   20,780
============================  ===============================  =======

At a height of 190 um this estimate gives a lane about 110 um wide, with a
channel of about 43 um between the macro columns. The first outline of
107 x 190 um was derived from an earlier estimate of 4,200 um2. The width is
fixed at RTL freeze from the synthesized area ``A`` after the scan swap, as
``(1.12 x A / 0.54 + 12,449) / 190`` um.

The synthesized lane places at 5,025 um2 of cells after the scan swap,
repair and taps (placement run of the lane), so the first placed outline was
119.232 x 190.08 um, on the kit's 0.216 um and 1.08 um grids, with a
52.7 um channel. Routed, it held 5,295 um2 of cells, which is 51.8% of the
outline less the macros. The final width is set from that routed cell area
``C`` as ``(C / 0.54 + 12,449) / 190.08`` um, which is 116.6 um, rounded up
to 117.072 um, the next width that is a multiple of both the site (0.054 um)
and the M5 pitch (0.048 um). That outline is 22,253 um2, and its routed
cells (5,288 um2, lane route 9) fill 54.5% of the 9,804 um2 left beside the
macros. The channel between the macro columns is 48.6 um wide.

The RTL that takes stripe starts on all four inputs together came after the
outline was fixed, and added about 270 cells to the lane. Routed (layout at
37cd448), the lane holds 5,431 um2 of cells by our floorplan check, 55.4%
of the area beside the macros, which is 0.4 points over the band of 53 to 55% that our floorplan
check allows. The outline stays, because the top's floorplan is built on
it, and the lane routes without violations and meets timing in it. The
check's miss is listed as pending.

The lane's rows stop one row (0.27 um) short of its north and south edges,
and its M5 straps run from edge to edge. A row on the edge would put a rail
there, whose vias the straps would have to enclose 23 nm beyond the
outline. Nothing of the lane's layout or abstract then lies outside
117.072 x 190.08 um, so the top places the lane by its own abstract.

Top
~~~

The top is a 2:1 rectangle. Its width is four lanes, four channels of 8 um
(three between the lanes and one before the east column), the 97 um east
column and about 15 um left for the die edges. With 107 um lanes that is
``4 x 107 + 4 x 8 + 97 + 15 = 572`` um, so the first outline was
572 x 286 um. With the final lane of 117.072 um it is
``12.048 + 4 x 117.072 + 4 x 8.064 + 96.528 + 0.048 = 609.12`` um, so the
outline is 609.12 x 304.56 um (185,513 um2), on the 2.16 um grid that the
rows and the M4 and M6 tracks share. As in the lane, nothing of the top
lies outside this outline: its rows on the north and south edges are removed
before the taps, and its M9 straps end at the die's edge. The lanes stand in a row at ``y = 12.1`` um
above the south strip of port buffers, ``u_lane0`` to ``u_lane3`` from west
to east, each above its exposure pins, with 8.064 um channels. The 2:1 ratio
leaves a north strip about 102 um high. The specification allows plain
channels of up to 10 um between lanes.

The east column holds all seven top macros, unrotated, in two columns around
a 30 um channel, which makes ``2 x 33.25 + 30 = 96.5`` um. Three 256x256 stand
on the east side (``3 x 84 = 252`` um), and two 256x256 stand above the two
64x256 on the west side (``2 x 84 + 2 x 46.8 = 261.6`` um). The west column is
mirrored, so that its pins face the channel too. Both columns fit in the
270 um above the south strip. The normalizers sit at the north end of the
channel, the store and collapse logic along it, and the output FIFO with the
fused pins at its south end. The blended stream runs from the north end back
to the south edge past the macros and must be registered along the column.
The store's word buses stay inside the column (R10).

The north strip west of the column holds a blend slice above each lane's fine
and coarse pins, the chain of running sums to the east, the APB block, the
registers and the reset synchronizers at its west end by their pins, and the
clock trunk. The top's own logic synthesizes to 42,309 cells, which place at
8,304 um2, in some 80,000 um2 outside the lanes and macros. The strip is
large for what it holds, which is the price of the 2:1 outline with four
lanes in a row.

Three placement regions hold registers that meet pins or far units. The
fused port stage, its reset synchronizer and the end-of-stripe register sit
by the fused pins under the column's channel, so that ``fused_tready`` and
``fused_tvalid`` have short paths. The end-of-stripe pulse goes on through
one register at the west end of the south strip to ``STATUS``. The join sits
mid-row in the north strip above the channel between ``u_lane1`` and
``u_lane2``, so that its advance and row count reach the farthest lane's
north pins within their budget.

Pins and layers
~~~~~~~~~~~~~~~

=============  ======  ========================================================
Level          Edge    Pins
=============  ======  ========================================================
spindle_top    south   west to east ``exp0`` to ``exp3``, then ``fused``, each
                       as ``tdata`` LSB first, ``tuser``, ``tlast``,
                       ``tvalid``, ``tready``
spindle_top    west    APB, ``irq``, scan, ``rst_n``, ``pclk``, ``presetn``
spindle_top    north   ``clk``, at the middle
spindle_lane   south   ``in_*``, ``scan_in`` to the west, ``scan_out`` to the
                       east
spindle_lane   north   ``clk``, ``rst_n``, ``ctl_*``, ``cfg_*``, ``fine_*``,
                       ``coarse_*``, ``sts_*``
=============  ======  ========================================================

Lanes route on M1 to M6 and the top up to M7. M8 and M9 carry power only. No
macro is rotated, and all macro pins stay on M4 in that layer's preferred
direction.
The layout scripts place the macros from the data flow, on the track grid and
flush with the edge of their region.

Power
-----

A lane has M1 and M2 followpins and M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M7 straps over the lanes, which land on the
lanes' M6 pins, and a mesh on M8 and M9. The top is fed on its M9 straps at
bumps on a 50 um pitch, and each bump is modelled as feed points spread over
a 16 um pad. This feed is an integration assumption, and the integration
notes state it.

The static drop limit of 3% a rail is shared between the levels, because a
lane's own drop adds to the top's drop at the lane's pins. The top gets 2.5%
and each lane 0.5%. The sign-off notes for the kit report about 2.7% at
1.6 W/mm2 for one feed point a bump on a 50 um pitch, 1.3% with the points
spread over a 16 um pad, and about 0.2% inside a block. With one point a
bump, a top share of 2.0% was out of reach, so the plan both spreads the feed
and gives the top 2.5% (R9).

=================  ====  =====  ==================================
Macro              Each  Count  Total at full activity
=================  ====  =====  ==================================
fakeram7_64x256    3 mW  34     102 mW (8 a lane, 2 in the top)
fakeram7_256x256   6 mW  5      30 mW
=================  ====  =====  ==================================

A lane carries 24 mW of macros on 0.020 mm2, which alone is 1.2 W/mm2. The
logic's share comes from the workload run.

Clock structure
---------------

Each lane has its own tree from the ``clk`` pin on its north edge, where a
root buffer beside the pin drives the wire to the tree's root, so that the
pin sees one buffer's input in the lane's views. The top's
tree runs from the ``clk`` pin at the middle of the north edge along the north
strip and reaches the lanes' ``clk`` pins and the top's registers. The
top's registers are balanced to the lanes' internal insertion delay, the mean
of a lane's flops taken from the lane's timing view and the clock figures of
its session, so that a top flop and a lane flop at a crossing see the same
arrival. The lanes are aimed 4 ps after the top's flops, which is how much
later sign-off's extraction puts the top's flops against the lanes'. The
registers on the stream ports' data paths are held within 30 ps
of the flops' mean at SS and FF, since the port budgets count from that mean
and sign-off allows 5% of the period (47 ps). A late one moves to an earlier
leaf of the tree or shares a chain of buffers from an earlier tap. Every lane port is driven by a flop or goes to one
within one gate of the pin, which makes each crossing a short flop-to-flop
path.

At both levels the macros' clock pins are taken from an upper level of the
tree, about 60 ps ahead of the flops at SS and about 33 ps at FF, where the
tree is faster. Each hangs on a BUFx12f by the macro, fed from a tap of its
own. Where every near tap would land it more than 20 ps (lane) or 30 ps
(top) late, the buffer is fed instead by a chain of BUFx12f, one every
60 um, from an earlier tap, which then may be shared. One SRAM of the lane
and five of the top's seven take such a chain. The routed lane has its
SRAM clocks 56.8 to 65.2 ps early at SS and 25.3 to 34.9 ps at FF, and the
top 54.7 to 63.8 ps and 30.8 to 43.2 ps (layout at 37cd448). The fakeram's typical-only view asks for 50 ps of hold at
every corner. The early clock adds to the launching flop's clock-to-output
(about 75 ps at SS and 35 ps at FF for the scan flop), which meets that hold
with few buffers, and the read data, 218 ps after the macro's clock, gains
the same time. The macro inputs lose it from their setup window, which still
leaves about 800 ps (943 - 60 - 50 - 30). FF is the tight corner. There
``35 + 33 - 50 - 5`` leaves about 13 ps of hold slack before any wire delay,
and the routed lane's worst hold at FF is +12.2 ps after repair.

Clock gates are the kit's ICG with a test enable. They sit on the level 1 to
3 stages of each lane, the weight tables and the APB registers, and
``scan_en`` or ``test_mode`` holds every gate open.

Lane port budgets
-----------------

Every lane port meets a top flop across the top's wires, or a top port
through the south strip. The top's clock tree is balanced to the lanes'
insertion delay, so the flops at both ends of a crossing see the same clock
arrival, and the lane's budgets count from its own mean arrival like the
top's. A crossing therefore has the period less the setup uncertainty,
943 - 30 = 913 ps, to share between the two levels.

We estimate each side's part at SS and give each side its estimate plus half
of the slack that is left. The lane's input or output delay is the top's
part of that share. The estimates use these figures, taken from the kit's SS
Liberty in STA:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Clock to output, DFFHQNx1
     - 84 ps, taken as 85 ps
   * - Setup, DFFHQNx1
     - 29 ps, taken as 30 ps
   * - BUFx4 driving 100 um of wire (17 fF)
     - 77 to 83 ps, plus about 20 ps of wire RC at 32 ohm and 0.17 fF per um
   * - Buffered wire
     - 1 ps per um
   * - Port buffer in the south strip
     - 40 ps

The distances come from the floorplan. The join sits mid-row in the north
strip, about 230 um from the farthest lane's north pins. The APB block, the
crossing registers and the reset synchronizers sit at the strip's west end,
about 440 um from the east lane. Each blend slice sits above its own lane,
within about 90 um of the lane's band pins. Each exposure's pins sit under
its lane, about 20 um of wire from the lane's south pins. Inside the lane
every input reaches a flop within one gate (taken as 120 ps with up to 60 um
of wire and the setup), and every output leaves a flop through the port
buffer (175 ps).

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Direction
     - Top's part
     - Top (ps)
     - Lane (ps)
     - Slack (ps)
     - Budget (ps)
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - in
     - 425 outside, port buffer, 20 um
     - 485
     - 120
     - 308
     - 640
   * - ``in_tready``
     - out
     - 20 um, port buffer, 425 outside
     - 485
     - 175
     - 253
     - 610
   * - ``rst_n``, ``ctl_*``
     - in
     - clock to output, 230 um from the join or the reset leaf
     - 315
     - 120
     - 478
     - 555
   * - ``cfg_*``
     - in
     - clock to output, 440 um from the west end
     - 525
     - 120
     - 268
     - 660
   * - ``fine_*``, ``coarse_*``
     - out
     - 90 um to the slice above, setup
     - 120
     - 175
     - 618
     - 430
   * - ``sts_*``
     - out
     - 440 um to STATUS at the west end, setup
     - 470
     - 175
     - 268
     - 605

For example, ``ctl_advance`` leaves the join's flop 85 ps after the clock and
needs about 230 ps to reach the east lane, 315 ps in all. The lane needs
120 ps to register it, which leaves 913 - 315 - 120 = 478 ps of slack. The
top keeps half of it, so the lane sees an input delay of 315 + 239 = 554 ps,
rounded to 555 ps.

Every minimum delay is 0, so each level meets hold on its own. Every input
is driven by a BUFx2_ASAP7_75t_R and every output drives 10 fF, the larger
of the top's two port loads, because each lane output meets tens of um of
the top's wire before the top's first buffer. The scan ports get 30% of the
period on the far side in both modes, as the top's scan ports do (283 ps in
func and 3 ns in shift). These budgets are estimates from the plan's
floorplan and must be checked against the placed top, where the flat
timing across both levels is what counts.

Stepping B
----------

Stepping B meets a 75 ps transition limit on every net and 10 ps of hold
uncertainty, where A has 100 ps and 5 ps, with setup still met at 943 ps. It
is an ECO on A's routed database at each level, the lane first and then the
top with the lane's B views, and keeps A's RTL, floorplan, pins, macros,
power grid and clock-tree topology. B has its own constraints, which differ
from A's only in those two figures, and its own sign-off configurations.

A was laid out for this. Its layout repairs slew to 75 ps and hold with a
10 ps margin, so most of B's work is already done, and the ECO mends what
extraction and the lane's B views show beyond that. One round at each level
(``eco/eco.tcl``) does, in order:

- slew and load, by resizing and buffering; a clock net that breaks a limit
  gets a stronger driver of the same kind and keeps its place and sinks,
- hold, with the kit's delay cells, against 20 ps of uncertainty (B's 10 ps
  and the 10 ps margin that A kept), with a margin just under zero so that
  ends that already meet it are not padded,
- setup that those repairs took,
- placement of the new and resized cells only, with every other cell
  locked, and a new route of the nets whose pins changed or moved.

The statement of work allows at most 3% of a level's instances to be added
or moved. A's lane has about 35,200 standard cells and 8 macros, so B may
add or move about 1,050 of them; the top has about 63,700 and 11, so about
1,900. B's rounds added or moved 9 cells in the lane and 203 at the top,
0.03% and 0.32%, since A's layout left the margins that B needs. The
budget is checked from sign-off's own count of added and moved cells
(``make eco-budget-LEVEL_b``).

The 1.2 GHz grade
-----------------

The grade is a new build of the released RTL at 833 ps, into the released
outlines, pins, pin order, macros and layers, so that it takes the 1.06 GHz
part's place in the chip's floorplan. Its configurations are
``spindle_lane_1200`` and ``spindle_top_1200``, built into folders of their
own from the same scripts, with their own constraints and a few settings of
their own (``flow/spindle_lane_1200/config.mk``,
``flow/spindle_top_1200/config.mk``).

===========================  =====================  ======================
Figure                       1.06 GHz (A, B)        1.2 GHz grade
===========================  =====================  ======================
clk period at SS             943 ps                 833 ps
Hold uncertainty             5 ps (A), 10 ps (B)    10 ps
Transition limit             100 ps (A), 75 ps (B)  75 ps
SRAM power, full activity    3 and 6 mW             3.4 and 6.8 mW
Throughput goal              835 per 1000 cycles    922 per 1000 cycles
===========================  =====================  ======================

Setup uncertainty, derates, the top's port budgets, pclk, scan shift, the
Vt caps and the IR shares are the 1.06 GHz part's.

Rate
~~~~

8K at 30 fps is 30 stripes of 320 x 3840 pixels 30 times a second, or
1.106 G pixels a second on each input. At 1.2005 GHz that is 921.2 pixels
per 1000 cycles, so the goal is 922. The workload run accepts 994, the
same as at 943 ps, since the engine's cycle counts do not depend on the
period.

Cells and Vt
~~~~~~~~~~~~

Synthesis maps to LVT and SLVT (the RTL's own clock gates stay RVT). Layout
then moves each cell to the flavour that its slack allows, so about three
quarters of the lane's cells and half of the top's end as RVT, and SLVT
stays at about 10% and 14%, well inside the cap of 32%. RVT buffers and
delay cells are barred at both levels. Their delay grows about 2.2 times
from FF to SS, so hold padding in RVT costs twice its FF delay again at SS,
where the top's port paths have no room for it. The clock trees, taps,
fill and ties are therefore LVT, and the lane's tree and the top's scale
alike between the corners.

Lane port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing now has 833 - 30 = 803 ps to share. Each side's part was
measured on release 1.1's signed-off layouts in flat timing at SS, with the
clock arrivals of launch and capture charged to the side that owns them.
Most budgets are the released ones less 55 ps, half of the 110 ps that the
period loses. The ``cfg_*`` and stream inputs get more inside the lane,
because their registers are clocked after the lane's mean, and a 0 ps
minimum input delay then needs about 50 ps of hold padding at FF. At 605 ps
for ``cfg_*`` the lane missed hold by 0.9 ps. The top's parts of those two
groups include hold buffers of the 1.06 GHz layout that the grade's top
does not need, so the top keeps room for them.

==========================  ====  ==========  ==========  ==========  ======
Ports                       Dir   Top part    Lane part   1.06 GHz    833
==========================  ====  ==========  ==========  ==========  ======
``in_tdata`` and the rest   in    538         237         640         560
``in_tready``               out   590         186         610         555
``rst_n``, ``ctl_*``        in    454         252         555         500
``cfg_*``                   in    464         243         660         510
``fine_*``, ``coarse_*``    out   518         308         430         375
``sts_*``                   out   602         203         605         550
==========================  ====  ==========  ==========  ==========  ======

Parts are in ps, each the worst over every pin of the group. The scan ports
keep 30% of the period (250 ps). The totals are checked in flat timing of
the grade at SS and FF in both modes (``make flat-timing-grade``).

Power grids
~~~~~~~~~~~

The grade draws about 15% more power into the same outlines, so both grids
are stronger, with the split of 0.5% and 2.5% kept. In the lane the rows
east of the west SRAM column were fed from one side only, because the
nearest M5 pair lies over the macro and meets no row. One more M5 pair
beside the column's halo (``STRAPS_M5_EDGE``) feeds them from both sides,
at a cost of about 8 of the lane's 2,440 M5 tracks. The released pairs, and
the pins that are placed between them, stay where they are. At the top the
M8 and M9 mesh goes to half the pitch (12.5 um, M8 at 2.0 um), which costs
no signal track. The released straps are kept, so the bumps land where they
do on the 1.06 GHz part.

Verification
------------

The reference model is a SystemVerilog package that follows the Arithmetic
section bit for bit, from the four exposures to the 10-bit fused pixel, with
rows and columns mirrored at the edges. The self-checking testbench of
``spindle_top`` is written from this specification. It drives four exposure
streams of a bracketed scene, an APB master on ``pclk`` and ``fused_tready``,
loads the weight tables over APB, and compares every fused pixel, ``tuser``
and ``tlast`` with the model. Between pixels it holds ``tuser`` and
``tlast`` low (V1). The lanes are tested where they stand, inside
the top. At least one run has strong vertical gradients in the last 16 rows
of a stripe, so that the mirror at the bottom edge is seen at every level
(R14).

=========================  ====================================================  ========
Run                        Stimulus and checks                                   Case
=========================  ====================================================  ========
workload                   inputs always valid and output always ready over two  R2, R3
                           or more whole stripes. It prints ``accept_permille``
                           and ``latency_rows``, and gives the activity for
                           power
r1 input stalls            one input at a time drops ``tvalid`` for 1, 2 and 3   R1
                           cycles and at random, mid-row
r2 output back-pressure    ``fused_tready`` low for 1 cycle, 300 cycles and two  R2
                           whole rows, at several phases of a row group
r4 stripes back to back    two and three stripes of different content, and       R4
                           ``STRIPE_ROWS`` written during a stripe
r5 flat and clipped        flat and clipped images in all four exposures         R5
random stalls              random ``tvalid`` on every input and random
                           ``fused_tready``
framing                    ``tuser`` and ``tlast`` at wrong places. ``STATUS``
                           bits per exposure, write 1 to clear and ``irq``
apb                        ``ID``, ``STRIPE_ROWS`` with a value under 48,        V2
                           ``apb_pslverr``, table reads, back-to-back writes,
                           also with ``clk`` four times slower than ``pclk``
core reset                 ``rst_n`` alone in mid-traffic with one exposure 5    R6, R13
                           pixels ahead, and an access in the first cycle
                           after. Then three resets with the streams across a
                           stripe boundary: exposure 1 four pixels short of
                           the end and the others 8 pixels further, all in
                           the tail with exposure 1 3 pixels behind, and the
                           first case with a second reset soon after. Each
                           fused stripe after them is compared with the model
apb reset                  ``presetn`` alone in mid-traffic, and an access in    R6, V3
                           the first cycle after. A ``STATUS`` clear just
                           before ``STRIPE_DONE`` is set. Reads of
                           ``STRIPE_ROWS`` and ``STATUS`` at the first and
                           second ``pclk`` edge after ``presetn``, and a table
                           write cut by ``presetn`` after the first ``clk``
                           edge, with ``clk`` at 30 and 40 ns, followed at once
                           by two more writes
minimum resets             both resets at 4 cycles, alone and together, and in
                           each cycle of a table write between the clocks
tail under back-pressure   ``fused_tready`` low near the end of a stripe with    R12
                           no stripe after it, then released. Then ``rst_n``
                           while a row's last pixel waits on the stalled port,
                           and while a stripe's first pixel does
=========================  ====================================================  ========

Every run checks that ``fused_tuser`` and ``fused_tlast`` are low while
``fused_tvalid`` is low, from the first core reset on, in the cycles of a
core reset as well (V1). More runs of the same bench go with ``make bench``
and not with the sign-off command, which takes twelve runs at most:

=========================  ====================================================
Run                        What it does
=========================  ====================================================
``reset_flags``            six core resets with a flag held on the port, for 4
                           to 6 cycles
``stripe_skew_reset``      both stripe boundary cases at every skew from 1 to 8
                           pixels, and the second reset
``apb_reset_readback``     the cut write after every ``clk`` edge of the write
                           at both periods
``power_up_apart``         ``rst_n`` and ``presetn`` apart at power-up, in an
                           order drawn from the seed, once for each of eight
                           seeds, which also draw the power-up values
``both_resets_boundary``   exposure 1 stopped 1 to 7 pixels short of a stripe's
                           end, the others as far on as their ports let them,
                           then both resets in one pulse
``stall_two_resets``       the same, with ``rst_n`` alone, then a second
                           ``rst_n`` while exposure 1 is still stopped
``streams_restart``        the same, with every source starting a new stripe
                           after the pixel it was presenting
``drop_back_to_back``      exposure 2 stopped 1 to 7 pixels short of a
                           stripe's end through ``rst_n``, then its owed
                           pixels and the next stripe's first pixel back to
                           back, so that its lane must not take the start
                           blind after a dropped pixel
=========================  ====================================================

The last five judge the stripe that each exposure joined after the reset
against the first stripe that no stream had begun.

The sign-off command runs the testbench on the RTL and the netlists and
checks coverage, mutants, equivalence, clock-domain crossings, timing in both
modes at SS and FF, electrical limits, the layout, static IR drop, DRC and
LVS, and the throughput and latency goals from the workload run's figures.
Our own scripts cover the rest.

==========================================================  ======================
Check                                                       Where
==========================================================  ======================
Every chain shifts end to end, with its length              scan shift simulation
No control output is unknown after each reset               four-state reset
                                                            simulation
Timing across the lanes and the top together                flat timing script
Utilization, keep-outs, pin sides and order, macro          floorplan check in CI
orientation, chains and routing layers
Hold buffers under 10% of cell area, SLVT under 32% of      own script at each
cells                                                       level
Cell counts at 3, 4 and 5 levels                            trial synthesis
==========================================================  ======================

The constraints set one transition limit of 100 ps for data and clock pins
alike and no separate limit on clock paths, so sign-off's electrical check
covers the clock-tree pins and no own clock slew script is needed.

Results are recorded in runs/ as each run is made.
