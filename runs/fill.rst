Fill of the lane and the chip
=============================

The chip's DRC failed only on density rules. No Activ or GatPoly fill was
drawn, because the kit's ``filler.py`` had not finished its Activ and
GatPoly step after 20 minutes and 25 GB on this die, and the lanes' GDS had
no fill at all, so Metal2 to Metal5 stayed under 25% in the 800 x 800 um
windows over them. Both GDS steps now run an own fill,
``flow/lane/fill.py``, and the chip's ``flow/melanite/fill.py`` calls it with
the chip's keep-outs. The kit's ``filler.py`` is no longer run.

How the fill works
------------------

The fill draws boxes on the kit's filler datatype (22) straight into the top
cell, on lattices fixed to the origin, so the shapes stay on the 5 nm grid.
A box is placed where the free area covers its whole footprint. The free
area is the fill region less every existing shape of the layer grown by
the rule spacing.

==================  ==============================================  ==========================
Layer               Shapes                                          Kept from
==================  ==============================================  ==========================
Metal1 to Metal5    4.0 um squares at 5.0 um, then 1.0 um squares    metal and other fill by
                    at 1.5 um, each on two or four shifted           0.42 um, TRANS by 1.0 um
                    lattices
Activ, GatPoly      one 3.4 x 3.4 um Activ square and one            cell outlines and the top
                    4.0 x 1.6 um GatPoly bar apart from it, in a     cell's front-end shapes by
                    5.0 x 6.4 um tile                                1.5 um
==================  ==============================================  ==========================

In the lane, the fill stays 3 um inside the outline, where the chip's wires
reach the lane's pins, and 1 um clear of the SRAM macros. In the chip, it
stays inside the seal ring, 1 um clear of the lanes, and out of the 300 x 300
um keep-out at the southwest core corner on every layer it draws. Metal fill
may lie over the pads, with the same spacing to their metal. TopMetal1 and
TopMetal2 get no fill, because both pass their global density without it.

Run with ``make lane-gds`` and ``make melanite-gds``. The lane's fill takes
5 s and the chip's 39 s on four workers. The chip's log reads::

    fill: Activ and GatPoly get 20434 tiles in 0.8 s
    fill: Metal2 gets 322803 shapes, 1849908 um2, in 19.3 s
    fill: wrote build/melanite/melanite.gds, 1509714 fill shapes, in 39.2 s

Results
-------

The lane's whole sign-off passes on the filled GDS (30 items, with the DRC
at its own level and the LVS). Its record check had tripped on the power
figure alone (3.109 mW against 2.681 mW recorded), which now comes from the
random event stream workload, so the figures were recorded again.

The chip's DRC ran alone, with ``signoff run signoff/melanite.toml --only drc
--out build/signoff/melanite.drc -j 4``, in 17 minutes. All 863 rules
passed. The run failed only on the four pending rows under which nothing
failed any more, and these rows were removed. The GDS was then streamed and
filled again from the chip's next layout, and the same DRC run passed::

    PASS  drc          3 of 3 items passed, 973 s

==================  =========================  =========================
Rule                Before                     After
==================  =========================  =========================
AFil.g              1 (Activ 34.90%)           0 (38.22%)
GFil.g              1 (GatPoly 14.20%)         0 (16.06%)
M2.j                1 (Metal2 31.24%)          0 (42.53%)
M2Fil.h             9 windows                  0
M3Fil.h             8 windows                  0
M4Fil.h             5 windows                  0
M5Fil.h             10 windows                 0
other rules         0                          0
==================  =========================  =========================

Global densities after the fill are Metal1 45.90%, Metal3 49.45%, Metal4
52.78%, Metal5 50.23%, TopMetal1 29.95% and TopMetal2 32.70%, all within
the kit's limits.

Not checked
-----------

The chip's LVS, antenna and other checks were not run on the filled GDS.
