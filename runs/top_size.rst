Top size
========

The own target check holds each level's routed cells to 1.5 times its
planned count. The top misses it::

   FAIL cells: 60551 cells, 2.02 x the planned 30000 (at most 1.5 x), 199031 with the 4 copies of spindle_lane

Top route 7 synthesizes to 42,208 cells, which is already 1.41 times
30,000, and layout adds 18,343, nearly all buffers. By their names, 14,936
are rebuffers that the timing-driven global placement puts on long wires,
2,068 repair slew, 824 repair hold and 213 buffer the ports. The long wires
come from the floorplan: each lane's bands and weights climb to the blend
in the north strip, the blended levels run east to the store and collapse in
the east column, and the fused stream comes back to the south edge, over a
die 618 um wide. The reset from the west edge alone passes 20 buffers on its
way east.

Two runs from the same netlist, each in a separate clean build and not
kept, tested whether a flow setting rather than the wires sets the count:

==================================  ===========  ===========  ===========
Top route 7 with                    as built     no timing-   slew margin
                                                 driven       0 (repair to
                                                 placement    100 ps)
==================================  ===========  ===========  ===========
Cells                               60,551       60,059       64,798
Rebuffers, slew buffers             14,936,      5,712,       15,929,
                                    2,068        9,221        2,221
Hold buffers                        824          1,576        3,085
Flow setup at SS                    -0.0 ps      -0.7 ps      -121.6 ps
Flow hold at FF                     +11.3 ps     +5.6 ps      -1.1 ps
==================================  ===========  ===========  ===========

Without timing-driven placement, slew repair and the timing repair after
the tree put in about as many buffers, and hold lost 6 ps. With no slew
margin, the slower edges cost 122 ps of setup and timing repair added more
buffers. Neither changes the count by more than 1%, so the count follows
the wire lengths and stays as built. Meeting 1.5 times the plan (45,000
cells) would take a floorplan with shorter buses between the lanes and the
blend, or a smaller top in the RTL, and the target stays on the pending
list.
