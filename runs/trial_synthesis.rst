Trial synthesis at 3, 4 and 5 levels
====================================

The pyramid depth moves the size most, so both levels were synthesized at
``PYRAMID_LEVELS`` 3, 4 and 5 (RTL of commit 23ca04e, slow corner, RVT and
LVT, registers kept, clk at 943 ps; the lane alone, and the top with the
lane as a black box). Counts include the macros.

======  ==========  =========  ===========  ==========
Levels  Lane cells  Top cells  Lane macros  Top macros
======  ==========  =========  ===========  ==========
3       18,012      38,760     7            6
4       22,751      42,298     8            7
5       27,968      44,330     9            7
======  ==========  =========  ===========  ==========

Four levels is the depth nearest the lane's estimate of 26,000 cells that
keeps the apron (29 of 32 columns) and the latency bound (31 of 34 rows,
workload run). Five levels need 61 columns and about 62 rows, nine lane
macros that do not fit the 190 um column, and about 60 rows of ``B_0``.

The top is 2.8 times its estimate of 15,000 at every depth, so the depth is
not the cause. The plan, section Sizes, lists where the cells go and
corrects the planned size to about 42,000. This stays within the 1.5 x
30,000 cells that the specification allows a synthesized netlist, but the
top is the first place to recover area.

Synthesis met 943 ps at both levels by its own layout estimate, with SLVT
offered it used it for only 1.7% (lane) and 5.2% (top) of the cells, so the
flow maps to RVT and LVT only. Only synthesis ran at 3 and 5 levels.
