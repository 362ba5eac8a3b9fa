Runs
====

One row per run that decided something. Setup figures are at SS with 5% OCV
and 30 ps uncertainty in mode func. Before the clock tree, clocks are ideal
and hold is not repaired, so the hold column only shows that nothing is
already broken. Area is the placed standard-cell area without taps or
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 3/4/5 levels
     - both
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     -
     - `trial synthesis <trial_synthesis.rst>`_
   * - first placement
     - spindle_lane
     - global placement
     - -40.5
     - -474
     - +3.2
     - not routed
     - not routed
     - 5,025
     - `first placement <first_placement.rst>`_
   * - first placement
     - spindle_top
     - global placement
     - -190.8
     - -3,565
     - +47.4
     - not routed
     - not routed
     - 8,304
     - `first placement <first_placement.rst>`_
