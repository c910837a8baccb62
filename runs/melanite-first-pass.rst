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

=========================  ===============================================  ============================
Run                        Layout                                           Result
=========================  ===============================================  ============================
``melanite-first-pass-1``  window region at a density of 0.55               5,419 router markers, all
                                                                            in the window region
``melanite-first-pass-2``  window region at 0.35 across the whole centre    global route stopped, up to
                           column                                           437% at lane 2's pin edge
``melanite-first-pass-3``  window region at 0.45 with a 40 um channel to    setup -0.025 ns (2 ends),
                           each lane, shift hold ECO                        hold met, no router marker
``melanite-first-pass-4``  ECO repaired to a 0.1 ns setup margin            setup -0.033 ns (2 ends),
                                                                            listed as open
=========================  ===============================================  ============================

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

Second round
============

The second round mended the scan chain ends, the I/O supply feeds and the
power workload, and then took the window's setup apart. The layout was
rebuilt from the power grid with ``make melanite-eco`` (45 s), and the checks
ran as ``make scan-shift-check``, ``make melanite-check``, ``make
melanite-flat-timing MELANITE_SIGNOFF_OUT=build/signoff/melanite.round2`` and
``signoff run signoff/melanite.toml --only layout,timing,logic,project -j 4
--out build/signoff/melanite.round2``.

Scan chain ends
---------------

The swap in placement turned every top flop into a scan flop, the eight pad
flops of ``out_data[0]`` to ``[7]`` included, and the stitch put them into
the top segments. In shift their scan enable selected the segment, so the
lane chains' tails on their D inputs never reached the pins::

    scan-shift: FAIL: chain 0 trace: u_lane0/scan_out[0] does not reach the output flop ...

The placement script now finds these flops behind their pads and leaves
them out of the swap and the segments, because in test mode the RTL feeds
them the lane chain tail on D and they are each chain's last stage. The
segments hold 674 to 675 flops::

    scan-shift: pass: chain lengths 1374 to 1375, spread 0.07% of the shortest (limit 5%)
    scan-shift: pass: chain 0 shift: 1439 bits out after 1375 cycles
    25 passed, 0 failed
    PASS  chains                 8 chains of 674 to 675 flops, spread 0.1% (limit 5%)

The plain output flops are faster than the scan flops beside them. The
output window still passes with the flops and the forward cell on their own
branch: setup 0.111 ns and hold 0.161 ns at the slow corner, 0.432 ns and
0.351 ns at the fast one.

I/O supplies and power
----------------------

``IOVDD`` and ``IOVSS`` now have chip pins on TopMetal2 over the bond
terminals of their own pads (four pads each), so the grid check finds a way
in. The workload for power is the bench's workload run with SPI at its
signed-off 100 ns (``+spi_ns=100 +spi_bulk_ns=100``) and a 4 ms watchdog,
since the memory loads then take about 2 ms. Activity is counted over the
first case's sustained traffic, from 2.06 to 2.15 ms. The core supplies are
fed at one point of the core ring straight inward from each of the six VDD
and six VSS pads. The south pads reach the ring only through the pad ring's
own rails, which the drop analysis does not model.

=====================  ===================================  ============================
Item                   First pass                           Second round
=====================  ===================================  ============================
grid fed/IOVDD, IOVSS  no block pin and no feed point       pass
power                  not judged (SPI run at 10 ns)        68.97 mW, 42.13 mW of it in
                                                            the pads into 10 pF
ir                     no figure                            VDD 0.31% (3.69 mV), VSS
                                                            0.30% (3.64 mV), limit 2%
=====================  ===================================  ============================

These figures come from a run of ``slack,grid,power,ir``, in which each lane
counted with the 2.681 mW of its own sign-off run. In the round's run the
lane's GDS had been streamed again after that run, so the lane counted by
its Liberty alone and the figures are estimates: 58.25 mW, and a drop of
0.20% (2.37 mV) on VDD and 0.19% on VSS.

Window to pair FIFO setup
-------------------------

After the scan change the sign-off run meets setup at the slow corner
(0.026 ns, ``g_entry[1].entry_q[22]`` to ``u_pair_fifo.g_entry[2].storage_q[31]``),
but flat timing still misses on the same paths::

    flat: func slow_1p08V_125C setup WNS -0.182 ns, TNS -11.078 ns, hold 0.055 ns

The worst path starts at ``u_coinc_window.g_entry[0].entry_q[23]`` (2.88 ns
of clock latency behind the entry's clock gate) and ends at
``u_pair_fifo.g_entry[4].storage_q[15]`` (2.25 ns). It holds about 8.7 ns of
logic and wire: the 20-bit window compare as a ripple of 17 ``a221oi_1``
cells, each followed by a ``buf_1`` that repair added (``load_slew`` and
``wire`` buffers, 3.5 to 8.4 ns), the pick and its fan-out to the 42-bit partner select through
a string of seven buffers (8.9 to 10.4 ns), and the partner select, the
pair mux and the FIFO data fan-out (10.5 to 11.9 ns). The cells are spread
across the 400 um width of the window region.

Two repairs were tried on a copy of the layout and left out of the flow.
A round on the layout's own extraction (taken in OpenROAD from the DEF, with
the kit's rules and the slow corner's 12% more wire capacitance) read
-0.182 ns, as flat timing does, and repair to a 0.3 ns margin changed no
cell: it stopped because further steps were judged to gain less than they
cost. Removing the 332 buffers on the paths under 0.3 ns and repairing again
left -4.88 ns elsewhere. The miss stays in the pending list. A register
stage for the assembled pair and its push, ahead of the pair FIFO, would
take the pair's fan-out to the eight FIFO entries (about 0.25 ns) off the path,
with the merge's hold-off counting the extra pair in flight.

Equivalence
-----------

``equiv`` and ``rtl`` still fail on the eight lane ``scan_in`` pins that the
stitch rewires (8 of 824 macro inputs), and ``rtl`` leaves the eight CRC
registers ``u_out_link.words_rest[0]`` to ``[7]`` undecided while those pins
differ. ``equiv`` proves every register against the synthesized netlist.

Not checked or still open
-------------------------

The decks were not run in this round. The chip's GDS was not rebuilt, so
DRC and LVS figures are those of the first pass. The round's run fails
``levels`` (the lane's GDS is newer than its own sign-off run), ``record``
(no chip row in ``runs/signoff.csv`` yet) and ``goals``, whose bench figures
come only from the function group. That group ran on its own into
``build/signoff/melanite.round2.function`` (10 min): bench 20 of 20, gatesim
24 of 24 and coverage pass, ``bench_pair_cycles`` is 6 and
``bench_bist_cycles`` 10,266, and mutants stay at 76.7% (23 of 30).
