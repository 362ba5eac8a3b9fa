spindle-hdr interface
=====================

spindle-hdr takes four bracketed exposures of one equirectangular frame from
the warp engine and sends one fused 10-bit RGB stream to the encoder. This
page gives what is seen at the ports and registers of both levels, the top
(``spindle_top``) and the exposure lane (``spindle_lane``). The arithmetic
behind the fused pixel values is in the plan, section "Arithmetic".

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``expK_tdata`` (K = 0 to 3)
     - in
     - 24
     - clk
     - exposure K pixel, ``{B, G, R}`` with 8 bits a channel
   * - ``expK_tuser``
     - in
     - 1
     - clk
     - first pixel of a stripe
   * - ``expK_tlast``
     - in
     - 1
     - clk
     - last pixel of a row
   * - ``expK_tvalid``
     - in
     - 1
     - clk
     - AXI4-Stream valid
   * - ``expK_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready
   * - ``fused_tdata``
     - out
     - 32
     - clk
     - fused pixel, ``{2'b0, B, G, R}`` with 10 bits a channel
   * - ``fused_tuser``
     - out
     - 1
     - clk
     - first pixel of a stripe
   * - ``fused_tlast``
     - out
     - 1
     - clk
     - last pixel of a row
   * - ``fused_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid
   * - ``fused_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - unmapped address
   * - ``irq``
     - out
     - 1
     - pclk
     - level interrupt, ``STATUS & IRQ_ENABLE`` not zero
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - holds every clock gate open
   * - ``scan_in``
     - in
     - 17
     - shift
     - chain inputs; 0 to 15 run through the lanes, 16 is the pclk chain
   * - ``scan_out``
     - out
     - 17
     - shift
     - chain outputs

Input AXI4-Stream signals are sampled on the rising edge of ``clk``. A
transfer takes place in a cycle in which ``tvalid`` and ``tready`` are both
high. ``tdata``, ``tuser`` and ``tlast`` need to be stable only in that cycle.

Stripes and streams
-------------------

A frame is sent as stripes of 320 columns: 256 interior columns with a
32-column apron on each side. Every row of a stripe is sent before the next
stripe starts. Each row is sent left to right, and the rows top to bottom. The
number of rows in a stripe is ``STRIPE_ROWS`` (3840 for 8K).

.. list-table::
   :header-rows: 1

   * - Stream
     - ``tuser``
     - ``tlast``
     - Pixels a row
   * - exposure inputs
     - row 0, column 0
     - column 319
     - 320
   * - fused output
     - row 0, column 0 (input column 32)
     - column 255 (input column 287)
     - 256

The fused stream carries only the interior columns. Fused row ``r`` column
``x`` is the blend of input row ``r`` column ``x + 32``.

Framing
~~~~~~~

The engine counts columns and rows from the first pixel that follows a core
reset with ``tuser`` high. Each lane checks the flags of every pixel that it
takes from its FIFO against that count. A pixel whose ``tuser`` differs from
"row 0, column 0" sets ``STATUS.TUSER_ERROR`` for that exposure, and one whose
``tlast`` differs from "column 319" sets ``STATUS.TLAST_ERROR``. The pixel is
still used at its counted place, so a stream that drops or adds a pixel stays
shifted until the next core reset.

After a core reset each lane takes and drops transfers until one with
``tuser`` high arrives. It looks at each pixel before it raises ``tready``,
so it drops one pixel in three cycles. The four lanes take their first
pixels with ``tuser`` in the same cycle (section Flow control), and those are
the first pixels written to the FIFOs. A pixel with ``tuser`` that directly
follows that first one replaces it, since the stream has started again. A
source that was reset together with the engine, hands over the pixel it was
presenting and then begins a new stripe is therefore joined at the new
stripe. Only pixels written to a FIFO count as credits for the lockstep
join, so all four exposures are joined at the first pixel of the same
stripe.

Flow control
~~~~~~~~~~~~

Each exposure input has an 8-entry FIFO in its lane, and ``expK_tready`` is
high when that FIFO has room. The four lanes advance together, one pixel from
each FIFO in the same cycle, so a stream may run up to 8 pixels ahead of the
slowest one, and beyond that its ``tready`` falls until the others catch up.
The engine also stops advancing while its band stores are full, which happens
when ``fused_tready`` is held low.

The first pixel of every stripe is taken on all four inputs in the same
cycle. Each lane counts the pixels of its stripe, and once it has taken the
last one, its ``tready`` stays low until all four inputs present a pixel and
every FIFO has room for it. ``tready`` then rises on all four in the same cycle,
five cycles after the last of them began to present. A stream that is ahead
therefore waits at the stripe boundary with its first pixel presented. The
pixel taken there is the next stripe's first one whether or not ``tuser`` is
high on it (section Framing).

At the end of each stripe the lanes spend ``TAIL_ROWS`` row times (320 cycles
each) feeding the mirrored rows below the stripe through the pyramid. The
first pixel of the next stripe is not taken from the FIFOs until that tail has
passed, although the FIFOs go on filling. ``TAIL_ROWS`` and the throughput
that follows from it are derived in the plan.

``fused_tvalid`` stays high until the transfer is taken, and ``fused_tdata``,
``fused_tuser`` and ``fused_tlast`` do not change meanwhile. ``fused_tuser``
and ``fused_tlast`` are low while ``fused_tvalid`` is low.

APB registers
-------------

The APB slave has no wait states for the ID and IRQ_ENABLE registers. A write
to ``STRIPE_ROWS``, ``STATUS`` or a table entry is carried into the core clock
domain, and ``apb_pready`` stays low until the core has taken it. While the
core is in reset such a write waits. Unmapped addresses give ``apb_pslverr``,
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5348_0004
     - ``0x5348`` in bits 31:16, pyramid levels in bits 3:0
   * - 0x004
     - ``STRIPE_ROWS``
     - RW
     - 3840
     - rows a stripe in bits 11:3 (bits 2:0 read 0); values below 48 are
       taken as 48 and read back as written
   * - 0x008
     - ``STATUS``
     - R/W1C
     - 0
     - bit 0 ``STRIPE_DONE``, bits 7:4 ``TUSER_ERROR`` (one per exposure),
       bits 11:8 ``TLAST_ERROR`` (one per exposure)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``STATUS`` bit, at the same places
   * - 0x400 to 0x5FC
     - ``TABLE``
     - WO
     - not reset
     - weight table entries, see below; read as 0

Bits that the table does not name read 0 and ignore writes. ``apb_pslverr``
marks unmapped addresses only. A write to ``ID``, or to 0x580 to 0x5FC, which
hold no table, completes without wait states and changes nothing.

``STRIPE_ROWS`` and ``STATUS`` are held in the core clock domain and reset by
``rst_n``. Their read values pass through two-flop synchronizers, which
``presetn`` does not reset, so a read shows a change at most three ``pclk``
cycles after it took place in the core, and a read never returns a mix of an
old and a new ``STRIPE_ROWS``. ``irq`` is registered on ``pclk`` from the same
synchronized ``STATUS``, so it follows a read by one ``pclk`` cycle, and
follows a write of ``IRQ_ENABLE`` one ``pclk`` cycle after the write completes.
``STRIPE_DONE`` is set two core cycles after the last pixel of a fused
stripe is taken on the port.

``STRIPE_ROWS`` is sampled when the first pixel of a stripe is advanced. A
write during a stripe applies from the next stripe on.

Weight tables
~~~~~~~~~~~~~

Entry ``I`` of table ``T`` is at ``0x400 + 4 * (32 * T + I)``, with the value
in bits 7:0. A write goes to all four lanes' copies in the same core cycle.

.. list-table::
   :header-rows: 1

   * - T
     - Table
     - Index
   * - 0
     - contrast
     - ``min(C >> 1, 31)`` of the Laplacian magnitude ``C``
   * - 1
     - saturation
     - ``(max - min) >> 3`` over R, G and B
   * - 2
     - well-exposedness
     - luma ``>> 3``

The tables are not reset, so software loads all 96 entries before the first
stripe.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and a look-up of the same entry in one core cycle
     - the look-up returns the old value; look-ups in later cycles return the
       new one
   * - A table write during a stripe
     - allowed; pixels weighted after the write use the new entry, so the
       stripe mixes both (load tables between frames)
   * - ``STRIPE_ROWS`` written during a stripe
     - the stripe in flight keeps its row count; the next stripe uses the new one
   * - A ``STATUS`` read against a new event
     - the event sets its bit in the core; a read returns it once it has
       passed the synchronizers, either in that read or the next
   * - A ``STATUS`` write of 1 against a new event of the same bit in one core cycle
     - the bit stays set (the event wins)
   * - Two APB writes
     - they take effect in the core in the order of the APB transfers

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - input FIFOs, the join, band stores' row state, collapse and output
       FIFO, ``STRIPE_ROWS``, ``STATUS``, the core side of the APB handshake
     - weight tables, ``IRQ_ENABLE``, the APB side
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``IRQ_ENABLE``, ``irq``, the APB side of the handshake
     - everything in the core clock domain

Both resets are asserted asynchronously and leave synchronously. While
``rst_n`` is low and for the cycles its synchronizer and reset tree still
hold it, ``expK_tready`` and ``fused_tvalid`` are low, and so are
``fused_tuser`` and ``fused_tlast``. A stripe in flight is dropped, and the
next output starts with ``fused_tuser`` on the first fused pixel of the next
whole stripe. The inputs take each stripe's first pixel in the same cycle,
so no stream can have begun a stripe that another has not. The next whole
stripe is the first one that no stream had begun when ``rst_n`` was
asserted, whether ``presetn`` is asserted too or not.

While ``presetn`` is low, and until its synchronizer releases it,
``apb_pready`` is low. A write cut by ``presetn`` either lands whole in the
core or not at all. Reads of ``STRIPE_ROWS`` and ``STATUS`` return the core's
values from the first cycle after ``presetn``. The first write to
``STRIPE_ROWS``, ``STATUS`` or a table entry after ``presetn`` waits about
four ``pclk`` and three ``clk`` cycles longer than other writes, while the APB
side makes sure that no acknowledge of a cut write is still on its way.

Lane ports
----------

The lane sits between the top's exposure pins and its blend slices. Every
lane output is driven by a flip-flop, and every input goes to a flip-flop
within one gate of the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset tree, active low
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - in
     - 24, 1, 1, 1
     - the exposure stream
   * - ``in_tready``
     - out
     - 1
     - FIFO has room, the lane is out of reset and not at a stripe start
   * - ``ctl_advance``
     - in
     - 1
     - move every lane one column on
   * - ``ctl_tail``
     - in
     - 1
     - with ``ctl_advance``: a tail column, which takes nothing from the FIFO
   * - ``ctl_first``
     - in
     - 1
     - with ``ctl_advance``: row 0, column 0 of a stripe
   * - ``ctl_rows``
     - in
     - 12
     - rows of the stripe in flight, stable from its first advance to its last
   * - ``ctl_start``
     - in
     - 1
     - every lane offers a stripe start: take it, two cycles later
   * - ``cfg_write``
     - in
     - 1
     - table write strobe
   * - ``cfg_addr``
     - in
     - 7
     - table in bits 6:5, entry in bits 4:0
   * - ``cfg_data``
     - in
     - 8
     - entry value
   * - ``fine_valid``, ``fine_first``
     - out
     - 1, 1
     - a level-0 band pixel; ``fine_first`` on row 0, column 0
   * - ``fine_data``
     - out
     - 35
     - ``{W, L_B, L_G, L_R}``: 8-bit weight and three 9-bit signed bands
   * - ``coarse_valid``, ``coarse_first``
     - out
     - 1, 1
     - a band pixel of level 1 to 3; ``coarse_first`` on its row 0, column 0
   * - ``coarse_level``
     - out
     - 2
     - the pixel's level
   * - ``coarse_data``
     - out
     - 35
     - as ``fine_data``
   * - ``sts_accept``
     - out
     - 1
     - a transfer was written to the FIFO, one cycle earlier, and the first
       start after a reset once the next pixel is seen
   * - ``sts_start``
     - out
     - 1
     - the lane offers a stripe's first pixel and has room for it
   * - ``sts_tuser_error``, ``sts_tlast_error``
     - out
     - 1, 1
     - framing error pulses
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

Each level's band pixels leave in raster order, whole rows of
``320 >> k`` pixels for level ``k``, from every column of the stripe. The top
keeps only the columns that it needs. Only the columns that the top keeps (the
plan, section Band stores in the top) follow the Arithmetic section. Band
words and weights in other columns are free. The four lanes get the same
control inputs in the same cycles, so their band streams leave in the same
cycles.
