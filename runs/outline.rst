Final outline and the lane's grid
=================================

Lane route 8, which sign-off passed, had 5,295 um2 of cells in a
119.232 x 190.08 um lane beside 12,449 um2 of macros, which is 51.8% of the
outline less its macros against the specification's 54%. Its M5 straps also
ran 23 nm past the outline at the north and south edges, so the top had to
read a copy of the lane's abstract with its obstructions cut back.

Outline
-------

The width that 54% gives from the routed cell area is
``(5,295 / 0.54 + 12,449) / 190.08 = 116.6`` um, and the next width on both
the site (0.054 um) and the M5 pitch (0.048 um) is 117.072 um. The top then
narrows by four times 2.16 um and keeps its 2:1 ratio at 609.12 x 304.56 um.
The channel between the lane's macro columns narrows from 50.7 to 48.6 um.
Pins, macros, grid and bumps are placed by query and followed without change.

Lane grid
---------

pdngen extends each strap to enclose its vias to the followpin rails, and
the lane's rows ran to its north and south edges, so the outer rails lay on
the edges and the M5 straps reached 23 nm beyond them (``( 81300 -23 )
( 81300 190103 )`` in the DEF of lane route 8). The rows now stop one row
(0.27 um) short of both edges. The first route of that grid left two M5
spacing violations::

   1 at ( 54.22 189.83 ) - ( 54.24 189.89 ): pins or wires hemmed in by obstructions or supply wires
   1 at ( 70.44 0.19 ) - ( 70.44 0.25 ): pins or wires hemmed in by obstructions or supply wires

Both were pins 24 nm beside a strap whose end now faced them. pdngen cuts
a strap back from a pin that is that close, and the pin script had counted
the strap offset as the strap's edge where pdngen takes it as its centre.
The pin tracks now keep one free track from each strap, and the M5 straps
run to the edges (``-extend_to_boundary``), as they did before. Lane route 9
routes with no violation.

The macros span the full height and now stand outside the rows, which
``place_macro`` refuses (MPL-0034), so the lane places them in the database
directly and checks each location.

Check
-----

The floorplan check now holds a routed lane to 54% within one point, and
checks that every supply shape and instance of the lane lies within its die
and every rectangle of its abstract within its size. On lane route 8 it
fails both::

   FAIL utilization: 52.4% of 10215 um2 (routed band 53 to 55%)
   FAIL outline_shapes: 97 outside, such as VSS shape (81.240 -0.023) (81.360 190.103); ...

and on lane route 9 it passes::

   PASS utilization: 54.5% of 9804 um2 (routed band 53 to 55%)
   PASS outline_shapes: supply shapes and instances within 117.072 x 190.080 um, 480 abstract rectangles within it

The lane's GDS has the bounding box (0, 0; 117.072, 190.08). The top and
sign-off now read the lane's own abstract.

=========================  ==================  ==================
Lane                       lane route 8        lane route 9
=========================  ==================  ==================
Outline (um)               119.232 x 190.08    117.072 x 190.08
Die area (um2)             22,664              22,253 (goal 22,340)
Routed cells               34,620              34,503
Cell area (um2)            5,295               5,288
Utilization                51.8%               54.5%
Shapes outside outline     97                  0
Router violations          0                   0
=========================  ==================  ==================

The top's edge rows (top route 29, not kept)
--------------------------------------------

Top route 28 has 468 supply shapes past its outline: the M1 and M2 rails
of the rows on the north and south edges (9 nm), the via stacks from them
up to the M5 straps (M3 17 nm, M5 23 nm) and the M9 straps, which the grid
runs half a rail past the core (9 nm). The lane's cure, a core one row
short of each edge, stops the top's macro placement, since the east
column's SRAMs stand flush with the north edge::

   [ERROR MPL-0034] Cannot place u_collapse.u_store.g_fine\[0\].u_sram.u_macro at (575.87, 220.56) (609.12, 304.56), outside of the core (0, 0.27) (609.12, 304.29).

Route 29 therefore kept the core and removed the two edge rows before the
taps, and ran the M9 straps only to the die's edge
(``-extend_to_boundary``). Its floorplan and routed DEF have no shape
outside the outline. Sign-off's placement, grid, electrical, parasitics,
slack, corners, routing and clocks checks passed on it (``--only``, its ir
check could not run there without the lane's sign-off report). But the two
rows moved every cell of the top, and the clock tree came out different:

=================================  ==================  ==================
Top                                route 28            route 29
=================================  ==================  ==================
Supply shapes past the outline     468                 0
Routed cells                       63,723              61,989
Hold buffers                       3,629 (3.3%)        2,392 (2.2%)
Top flops' mean arrival, SS / FF   680.2 / 360.4 ps    607.0 / 322.6 ps
Hold at FF (flow)                  +13.1 ps            +11.3 ps
Lane flops from the top's, SS      -4.9 to +0.3 ps     -13.0 to +6.0 ps
=================================  ==================  ==================

Our clock-pin check fails route 29 at u_lane2, 13.0 ps early at SS against
the 10 ps it allows, though 4.2 ps late at FF. The clock balance can only
add delay ahead of a lane pin, and its smallest step (a BUFx6f, +16.6 ps
at SS and +18.3 ps at FF) would put the lane 22 ps late at FF, so it left
the pin alone. A lane that is early at one corner and late at the other
needs a different pad, not a longer path, and the balance has no such
move yet. Route 28 stays stepping A's layout.

The top's edge rows (top route 30)
----------------------------------

The lane's clock pin now drives a root buffer beside it (lane clock
record), which gives the balance lanes that it can land at both corners,
so the top takes route 29's floorplan again: the edge rows go before the
taps and the M9 straps end at the die's edge. The floorplan check now holds
the top as it holds the lane, and reads the top's hand-off abstract. On
top route 28 it fails::

   FAIL outline_shapes: 1173 outside, such as VDD shape (607.400 -0.009) (609.000 304.569); ...

(it counts each wire of the DEF's supply nets, a finer count than the 468
shapes above), and on top route 30 it passes::

   PASS outline_shapes: supply shapes and instances within 609.120 x 304.560 um, 3329 abstract rectangles within it

The merged GDS's bounding box, read with KLayout, is (0, -0.044; 609.12,
304.583) for route 28 and (0, 0; 609.12, 304.56) for route 30.

=================================  ==================  ==================
Top                                route 28            route 30
=================================  ==================  ==================
DEF wire segments past outline     1,173               0
GDS bounding box                   -0.044 to 304.583   0 to 304.56
Routed cells                       63,723              60,053
Hold buffers                       3,629               850
Top flops' mean arrival, SS / FF   680.2 / 360.4 ps    578.6 / 311.2 ps
Hold at FF (flow)                  +13.1 ps            +14.8 ps
=================================  ==================  ==================

The arrivals in this table are the flow's final report's, over every
register.

Open
----

Nothing of the outline. Route 29's u_lane2 case, a lane early at SS and
late at FF by 17 ps between them, is not met by the balance's moves (lane
clock record).
