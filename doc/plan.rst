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
