Chip power grid on Metal5 and supply pads joined to the ring
============================================================

Metal5 straps
-------------

The specification puts the grid on Metal5, TopMetal1 and TopMetal2, but the
top had no Metal5: straps made by the grid generator at a fixed pitch lay
over rails of both nets, and a strap of one net blocked the stacked vias
from the other net's rails to TopMetal1. Adding a Metal5 layer to the
generator's grid also stopped it with PDN-0179, because it then looked for
a Metal1 connection in every channel between two Metal5 straps.

The grid step (``flow/melanite/pdn.tcl``) now lays the Metal5 straps itself
after the generator: a 1.8 um strap over every eighth rail of each net,
along the rail's own length, VDD and VSS straps 11.34 um apart. Each strap
lies centred on a rail of its own net, so the rail's stacked vias to
TopMetal1 land on it and join it, and the other net's stacks pass 3.78 um
away. A piece that crosses no stacked via would float and is left out; none
was. The step places 308 pieces and checks that each lies on a rail of its
own net, and the grid step then checks that each supply's shapes form one
grid.

Supply pads
-----------

The drop analysis fed the ring at one point straight inward from each core
supply pad, and the configuration noted that the south pads reached the
ring only through the pad ring's own rails. The layout confirmed it: the
ring's pad connection had drawn TopMetal2 stubs at every west and east pad
position, none inside a supply pad's own outline, and none on the south
edge. No core supply pad had metal of its own into the ring.

All 12 core supply pads changed. The ring's pad connection was dropped, and
the grid step draws straps from each pad straight to its ring, inside the
pad's outline. A VDD pad leaves on its TopMetal2 tab and a VSS pad on its
TopMetal1 rail; where a strap must cross the other net's ring, it does so
on the other top layer and drops to its own ring through a TopVia2 array.
The straps are cut around the other net's shapes with 6 um clearance and
split into pieces of at most 29 um, under the top metals' slot rule of 30
um (the first layout read Slt.c.TM1 and Slt.c.TM2 there). The step writes
each joint, and those 30 joints (16 VDD, 14 VSS) are the drop analysis's
sources. The floorplan check traces each pad's own metal to the ring and
was seen to fail on a DEF copy with one pad's straps removed.

==========  ======  =====================================
Pad         Joints  Strap
==========  ======  =====================================
west VDD    2       TopMetal2 to the TopMetal1 ring
west VSS    2       TopMetal2 over the VDD ring, TopVia2 at both ends
east VDD    2       as west
east VSS    2       as west
south VDD   3 each  TopMetal2 into the TopMetal2 ring
south VSS   2 or 3  TopMetal1 under the VDD ring, TopVia2 at the VSS ring
==========  ======  =====================================

Results
-------

The drop was read with ``signoff run --only lock,design,bench,power,ir`` on
the same layout with and without the Metal5 straps (runs
``closure-grid-1`` and ``closure-grid-2``). The ``melanite-final-1`` figures
came from an older layout, another power window and the six idealized
points per rail, so they are not a like-for-like comparison.

===========================  ====================  ================  ================
Figure                       ``melanite-final-1``  without Metal5    with Metal5
===========================  ====================  ================  ================
sources, VDD + VSS           6 + 6, facing pads    16 + 14 joints    16 + 14 joints
power at the workload        70.34 mW              70.35 mW          70.58 mW
drop on VDD                  0.320 %               0.470 %           0.469 %
drop on VSS                  0.318 %               0.436 %           0.425 %
===========================  ====================  ================  ================

The Metal5 straps lower the drop only a little, because every rail already
reaches TopMetal1 through its own stacks every 40 um. The worst points lie
near the window region under the north pads, farthest from the south and
side supply pads; the north edge holds only I/O supply pads. Both rails stay
under the top's 2% share of the requirement's 3%. The routed top stayed
clean at the router, and the whole sign-off's DRC, LVS, grid and routing
checks passed on it (``runs/closure-timing.rst`` gives its timing).
