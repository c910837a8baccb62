Lane first pass to GDS and sign-off
===================================

The lane was taken from its routed database through a new ECO stage to GDS,
and the whole sign-off was run on it five times. The last run gives SIGNOFF
PASS with no pending row. The report lines quoted below are kept in
``runs/lane/first-pass-signoff.txt``.

What was run
------------

The layout steps ran with ``make lane-route lane-eco lane-gds lane-abstract``.
Floorplan to the end of the ECO stage takes about 4 s, and the GDS stream 2 s. Each sign-off ran as
``signoff run signoff/lane.toml -j 4 --out build/signoff/lane`` and took
4 min 36 s to 5 min 11 s.

============================  ================================================  =========
Run                           Layout                                            Verdict
============================  ================================================  =========
``lane-first-pass-1``         routed database (``route.def``), GDS streamed     FAIL
                              from it
``lane-first-pass-2``         ECO stage with hold repair at the fast corner     PASS
``lane-first-pass-3``         ECO stage with input diodes, legalized freely     FAIL
``lane-first-pass-4``         ECO stage with input diodes, others locked        PASS
``lane-first-pass-5``         the same layout, record compared                  PASS
============================  ================================================  =========

First run
---------

The routed lane failed one check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane: run once with --record, and commit it

Every other check passed: DRC with 862 rules of the kit's deck and no marker,
LVS over 18,718 instances, 6,701 nets and 327 ports, setup and hold in func,
bist and shift at all three corners, clocks, electrical, power and IR drop.
Hold at the fast corner passed with little to spare, into an address pin of
the crystal map::

    hold/func/fast_1p32V_m40C 0.029943 ns (at least 0), u_position.y_s4[1]$_DFF_P_/Q to u_lookup.u_map.u_macro/A_ADDR[6]

The routing stage repairs hold against the slow views alone, with a 0.1 ns
margin, so the fast corner is never aimed at.

Fixes
-----

The ECO stage (``flow/lane/eco.tcl``) opens the routed lane with the slow and
the fast views, times the extracted wires, and repairs slew and load, setup,
and hold with a 0.05 ns margin. It then routes the touched nets, repeats the
antenna repair until ``check_antennas`` finds nothing, and fills the rows with
filler cells alone. In run 2 this added 101 hold buffers and resized 5 cells,
and hold at the fast corner rose from 0.030 to 0.077 ns. The run was made with
``--record``, which wrote the figures to ``runs/signoff.csv``, and a repeat
without it passed the record check. A ``[frozen]`` table now holds the ECO
stage to the routed lane's logic, ports, pins, outline and clock tree.

The top reaches the lane's inputs over wires of up to about 1 mm, and a
strict antenna count gives no credit to a driver that only a higher metal
joins. The ECO stage therefore also puts an antenna diode beside each of
the lane's 205 inputs other than the clock, so that the gates behind them are
protected whatever the top routes. The abstract then states the diode's area
(``ANTENNADIFFAREA 2.0154``) on each input beside its gate area. In run 3 the legalization
of the diodes moved six clock buffers near the event pins, and frozen failed::

    fail clock_tree: 6 changes: clkbuf_leaf_0__00146_ (was sg13g2_buf_4 on clkbuf_2_0__f__00146_.X at 28.32 294.84 R0, is sg13g2_buf_4 on clkbuf_2_0__f__00146_.X at 33.12 294.84 R0) and 5 more

The ECO stage now locks every cell that it didn't add or resize around the
detailed placement, so only the diodes and the hold buffers move. Run 4
passed with 59 hold buffers, 5 resizes and no cell moved, and was recorded.
Run 5, on the same files, passed all 31 checks that apply, the record
included.

==========================  =========  =========  =========  =========
Figure                      Run 1      Run 2      Run 3      Run 4
==========================  =========  =========  =========  =========
setup slack (ns)            0.990      0.990      0.990      0.990
hold slack, fast (ns)       0.030      0.077      0.052      0.052
cell area (um2)             135,790    136,514    137,325    137,325
placed cells                6,366      6,467      6,630      6,630
wire length (um)            375,407    376,552    378,178    380,750
router violations           0          0          0          0
DRC markers                 0          0          0          0
power, typical (mW)         2.676      2.679      2.679      2.681
IR drop on VDD (%)          0.026      0.026      0.027      0.026
clock slew, typical (ps)    54.4       54.4       54.4       54.4
port register skew (ns)     0.033      0.033      0.033      0.033
==========================  =========  =========  =========  =========

The setup slack in ``runs/runs.csv`` stands in the column ``wns_ns``.

Supply feed
-----------

The IR drop check feeds each supply at the crossings of the lane's TopMetal1
straps with the top's TopMetal2 straps, which run 60 um apart in each net:
189 points on VDD and 216 on VSS, taken at the place of ``u_lane0`` in the
top's floorplan. The drop is 0.316 mV (0.026%) on VDD and 0.175 mV on VSS,
against the lane's share of 1%.

What was not checked
--------------------

* Power and IR drop rest on the testbench run ``test=latency``, the first run
  of the bench, because no run is named as a workload. A sustained workload at
  the full event rate would draw more, though the drop has a wide margin.
* The SRAMs are black boxes in DRC and LVS, and the density rules were not
  run.
* A strict antenna deck, which counts only drivers joined below the checked
  layer, was not run on the lane's GDS.
* The three SPEF files beside the timing views come from the flow's one
  extraction and hold the same parasitics. Sign-off's own extraction for each
  corner is in its ``parasitics`` folder.
* Flat timing of the top with the lane's netlist and parasitics was not run.
