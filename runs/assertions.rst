Design assertions of the store and collapse
============================================

Ten assertions of the top's store and collapse were taken out of the RTL
with the fixes of commit e1eb8c8, because they fired from the random start
state before the first reset in the gate-level and random-start runs. The
bench compares every fused pixel, but an invariant that breaks without
changing a pixel in the bench's scenes went unwatched.

They are back, each disabled until ``rst_n`` has been low at two clock edges
in a row (``reset_done``). Two edges, because the reset tree's own registers
start at random too. Nothing but the assertions reads the two guard flags,
so synthesis drops them: both levels synthesize to netlists that are byte
for byte those of the RTL without the assertions (22,970 and 42,208 cells,
the same reference netlists for equivalence), and the lint and sign-off's
design check pass. This RTL change adds no logic.

=======================  ========================  ==========================================
Assertion                Module                    Condition
=======================  ========================  ==========================================
no_second_macro          top_collapse              no second line macro is requested when
                                                   there is only one
band_phases              top_collapse              a band write of line macro 0 never meets
                                                   the collapse's request of it
source_rows_in_order     top_collapse_coarse (2)   a coarse level reads no row that its
                                                   store has not written
write_phase              top_collapse_coarse       a coarse write falls in phase 2
source_rows_in_order     top_collapse_fine         the same at level 0
no_overflow              top_collapse_skid         no push into a full skid buffer
fine_read_phase          top_store                 a fine read falls in phase 2
one_level1_access        top_store                 one level-1 macro access a cycle
no_overwrite             top_store_writer (4)      no banked word is overwritten before it
                                                   is written out
=======================  ========================  ==========================================

``make bench-faults`` builds one RTL copy per assertion with a fault that
breaks it (``tests/cases/assertion_faults.py``) and runs the bench on it in
the four-state simulator; each run must fail on its assertion::

   PASS  source_rows_in_order       workload     ...u_coarse.g_level[0].source_rows_in_order fails 10810 times, first at 19332 ps
   PASS  no_overflow                ready_holds  ...u_fine.u_skid.no_overflow fails 4 times, first at 17469547 ps
   PASS  no_overwrite               workload     ...u_store.u_fine_writer.no_overwrite fails 2976 times, first at 7488835 ps

With the guard removed, the random-start workload run fails at time 0, as
before; with it, seeds 1 to 3 and the all-ones and all-zeros starts pass,
and sign-off's bench passes at both levels (16 of 16 and 15 of 15 items).

Weak points:

- ``no_second_macro`` exists only with one line macro, at three pyramid
  levels, so at the planned four it checks nothing.
- No bench run reaches the overlap that ``band_phases`` forbids, so its
  fault grants the band write directly; the assertion is shown to work, not
  that the bench could break it. It covers line macro 0 only.
- The two ``source_rows_in_order`` faults set a counter's reset value,
  because counting faults made the bench fail on pixels first.
