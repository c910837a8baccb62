Chip top first pass to GDS and sign-off
=======================================

The chip top was taken from placement through the clock trees, routing, two
ECO sessions, the GDS with the four lanes, the kit's seal ring and metal
fill, and a back-end sign-off run. The lines quoted below are kept in
``runs/melanite/``.

What was run
------------

The layout ran as ``make melanite-eco melanite-gds melanite-routed-picture``,
and the checks as ``make melanite-final-check melanite-flat-timing`` and
``signoff run signoff/melanite.toml --only layout,decks,timing,logic --out
build/signoff/melanite.backend -j 4``. Floorplan to the end of the ECO takes
about 50 s (routing 16 to 28 s), the GDS about 6 min, most of it in the
kit's metal fill, and flat timing 1 min for six sessions.

The die grew from 2808 x 2343 um to 2928 x 2463 um, so that the pad ring
stands 60 um inside the die edge and the seal ring fits outside it. The core
(2327.04 x 1859.76 um) and its place relative to the pads did not change.

=====================  ===============================================  ============================
Run                    Layout                                           Result
=====================  ===============================================  ============================
``melanite-first-      window region at a density of 0.55              5,419 router markers, all
pass-1``                                                                in the window region
``melanite-first-      window region at 0.35 across the whole centre    global route stopped, up to
pass-2``               column                                           437% at lane 2's pin edge
``melanite-first-      window region at 0.45 with a 40 um channel to    setup -0.025 ns (2 ends),
pass-3``               each lane, shift hold ECO                        hold met, no router marker
``melanite-first-      ECO repaired to a 0.1 ns setup margin            setup -0.033 ns (2 ends), see
pass-4``                                                                the pending list
=====================  ===============================================  ============================

Output link
-----------

Each output pad is driven through one ``sg13g2_buf_8`` placed in the row
above its launch cell, the output flops are ``sg13g2_sdfrbpq_2``, the nets
from the flops to the pads are kept from repair, and the flops and the
forward cell hang on a branch of their own (``out_branch``) at the middle of
the north pads. Without that, hold repair of the scan path put delay cells
between a flop and its pad, and the slow-corner setup of the window fell to
-0.108 ns. With it, on the placed estimates:

============================  ==============  ==============
Window check                  slow 1.08 V     fast 1.32 V
============================  ==============  ==============
setup (data at most 1.0 ns    0.095 ns        0.435 ns
after ``out_clk``)
hold (data at least 1.0 ns    0.261 ns        0.373 ns
before)
============================  ==============  ==============

Flat timing on the extracted layout reads the slow setup of ``out_data[15]``
at -0.002 ns and its hold at 0.341 ns, and both at the fast corner at 0.386
and 0.418 ns. The sign-off run passes these ports.

Clock trees
-----------

The tree of ``clk`` has 5,407 sinks and about 1,940 buffers, and the lanes'
clock pins count with the insertion delay of their timing view (1.19 ns
at the slow corner). The tree builder spends skew on timing, so the
latency runs from 1.23 to 2.80 ns. The sign-off run gives a clock
skew of 0.523 ns, a latency of 2.48 ns at the slow corner and a clock-pin
slew of 67 ps at the typical one. The link clocks and ``spi_sclk`` reach
their registers through the test clock multiplexers at 1.36 to 1.61 ns.

Routing, antennas and ECO
-------------------------

Signals route on Metal2 to TopMetal1. 1,300 antenna diodes stand beside the
lane inputs and beside the gates that lane outputs drive, and the router's
own repair leaves no antenna violation. The ports lie on the pads' bond
pins. Extraction stopped on a port pin wholly inside a pad pin (ODB-0420),
so each port's pin reaches 1 um beyond its pad towards the die edge.

The first sign-off run failed hold in shift at all corners (-2.02 ns at
``spi_cs_n`` into its synchronizer, 430 ends at the slow corner), because
the flow repaired the functional mode alone. A second ECO session with the
shift constraints added 290 hold buffers, and shift hold then passed.

Setup of two window-to-pair-FIFO paths still misses at the slow corner,
by -0.033 ns in the sign-off run and by -0.231 ns in flat timing. The
repair sees these paths about 0.05 ns better on its estimates than the
extraction does.

GDS, seal ring and fill
-----------------------

The stream merges the lanes' own GDS, the kit's cell and pad layouts and the
seal ring of the kit's ``sealring.py``, drawn into the top cell. The kit's
``filler.py`` adds metal fill with ``-rd no_activ``, because its Activ and
GatPoly step had not ended after 20 minutes on this die and held 25 GB. The
fill shapes are drawn into the top cell, and those below TopMetal2 that
touch the keep-out (16,166) are left out. The floorplan check passes on the
final DEF, and the TopMetal2 check on the final GDS::

    PASS  keepout                0 cells, 0 rows, 0 signal and 0 supply shapes below TopMetal2
    PASS  tm2_spacing            0 places where TopMetal2 lines wider than 5.0 um run ...

The TopMetal2 check fails on a copy with one wide line added 3 um beside a
strap (``runs/melanite/final-checks.txt``).

Not checked or still open
-------------------------

The function checks were not run here. The sign-off items that fail stand
in ``signoff/pending``. Activ and GatPoly density were not filled, and the
lane figures rest on the lane's hand-off views.
