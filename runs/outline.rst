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

Open
----

- The top's own supply straps still reach 9 to 23 nm past its outline, since
  its rows run to its edges too. The check holds only the lane, which the
  top places; the top's hand-off GDS is larger than its abstract by that much.
