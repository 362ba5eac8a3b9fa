Macro clocks on the lane's tree
===============================

These are the lane's first runs past placement (lane route 1 to 5). Every run
started from the same placed lane and went on to the GDS, because the whole
back end takes under two minutes. The plan (section Clock structure) wants
the eight SRAM clock pins about 60 ps ahead of the flops' mean arrival at SS.
The flow takes the macro clock pins off the net before the tree is built,
and afterwards hangs each one on a buffer of the built tree. Between the
runs only that last step changed.

In lane route 1 all eight macros were hung directly on the tree buffer whose
arrival came closest to the aim, and several ended up on the same leaf
buffer. The added wire slowed that leaf, so the macros on it came late, and
the flops on the same leaf came late with them. The spread of the early
amount was far too wide::

   slow_macro_early_ps min 14.1 max 89.9
   fast_macro_early_ps min 0.8 max 47.4

In lane route 3 each macro got a tap of its own, and six candidate taps
were tried by timing, but every macro still came 12 to 29 ps early. The
timer showed why. The BUFx4 that we had put in front of each macro clock pin
drives the pin's 25 fF and adds 63 ps at SS, with an 85 ps slew::

   macro_clock_buffer_.../A   (clk ^) r 200.4:232.8
   macro_clock_buffer_.../Y   (clk ^) r 256.6:295.5   slew 85.2

From lane route 4 on, the macro buffer is a BUFx12f, and from lane route 5
on the ten best candidate taps are tried. The macros then land 55 to 63 ps
ahead of the flops when the tree is built, and 58 to 67 ps ahead at SS in
the final report.

==============  ===============  ===============  =========  ==============
Run             Early, SS (ps)   Early, FF (ps)   WNS (ps)   Hold, FF (ps)
==============  ===============  ===============  =========  ==============
lane route 1    14 to 90         1 to 47          -25.3      +11.6
lane route 2    22 to 67         9 to 35          -8.7       +10.2
lane route 3    12 to 29         3 to 14          -12.4      +12.3
lane route 4    45 to 68         22 to 30         +1.0       +12.0
lane route 5    58 to 67         22 to 31         -9.8       +11.4
==============  ===============  ===============  =========  ==============

These figures come from the flow's final report on extracted parasitics.
Its worst setup paths in every run run from the scan lockup latches to
``scan_out`` in mode func. Sign-off reads them better (lane route 4 had
+18.2 ps of setup and +11.7 ps of hold there, in both modes and at every
corner).

The FF figures stay under the plan's 33 ps, since the tree at FF is about
half as long. The fakeram's hold of 50 ps at FF is still met, because
hold repair pads the macro inputs. No run has had an SRAM model other than
the typical-only fakeram view, so every macro figure here is an estimate.
