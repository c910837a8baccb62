Chip timing through the closure changes
=======================================

The chain order, the Metal5 straps and the supply-pad straps changed the
placement, the clock tree and the scan paths. Each layout below was timed
with ``signoff run signoff/melanite.toml --only lock,design,slack`` (with
``electrical`` and ``routing`` from the fourth run on) after
``make melanite-gds``.

Hold at the fast corner
-----------------------

With the chains in the RTL's order, sign-off read hold misses at the fast
corner in every mode (run ``closure-timing-1``)::

    fail hold/func/fast_1p32V_m40C: -0.063569 ns (at least 0),
        u_coinc_window.u_pair_fifo.g_entry[0].storage_q[45]$_DFF_P_/Q to
        u_coinc_window.u_pair_fifo.g_entry[4].storage_q[43]$_DFF_P_/SCD;
        17 of 11637 endpoints miss

The paths are scan paths between two entries of the pair FIFO, each behind
its own clock gate. The capture branch arrived 0.30 ns after the launch
branch. The ECO stage repaired hold only with the slow views, where these
paths have room.

Two ECO sessions were added after the slow ones, one for func and one for
shift, that repair hold alone with the fast views. At margins of 0.06 and
0.09 ns the same path still read -0.007 ns at sign-off (runs
``closure-timing-2`` and ``-3``): the flow's timer read it at +0.108 ns. The
difference is the sign-off's 5% on-chip variation on about 1.2 ns of clock
insertion. ``set_timing_derate`` left this timer's latencies unchanged, so a
wider margin stands in for it. At 0.15 ns the layout passed (run
``closure-timing-4``), but with 1,932 hold buffers the routed utilization
rose to 55.6%, over the floorplan check's 52% +- 3.

The cause of most of those buffers was the chain order itself: the
serpentine stepped between gated branches at almost every flop. The stitch
now groups each segment's flops by clock net, so a chain leaves each branch
once. At a margin of 0.12 ns the fast sessions added 980 hold buffers
without the grouping and 188 with it, on the same floorplan. The margin
stays at 0.12 ns.

Output window
-------------

The rebuilt clock tree sized the output branch's two sides differently, a
buf_4 driving 114 fF on the output flops' side and buf_8 on the forward
cell's side, and the output setup fell to -0.053 ns on ``out_data[8]`` at
the slow corner (run ``closure-timing-5``). Every buffer of the branch is now
set to buf_8 after the tree is built.

Utilization
-----------

The route stage's repair buffers nets that run into or over the lanes for
sharper edges (9,828 buffers, 87,000 um2). A trial without that repair
reached 52.9% but left 8 pins over the slew limit (4.3 ns against 2.5 ns),
so the repair stays. The core was widened by 34 sites (16.32 um) instead,
which keeps the die within its outline goal.

=====================================  ===============  ===============  ===============
Figure                                 run 1            run 4            run 6
=====================================  ===============  ===============  ===============
setup slack, slow (ns)                 +0.083           +0.080           +0.147
hold slack, fast (ns)                  -0.064           +0.020           +0.081
fast-corner hold buffers               0                1,932 + 190      297 + 43
shift hold buffers (slow)              184              184              200
routed utilization                     not measured     55.6%            54.8%
die (um)                               2,928 x 2,463    2,928 x 2,463    2,944 x 2,463
die area (um2), goal 7,260,000         7,211,664        7,211,664        7,251,072
=====================================  ===============  ===============  ===============

Flat timing
-----------

On the layout of run 6, flat timing across the levels (``make
melanite-flat-timing`` on that layout's sign-off extraction) read::

    flat: func slow_1p08V_125C setup WNS -0.027 ns, TNS -0.050 ns, hold 0.154 ns
    u_coinc_window.u_pick_gate.u_cell/GATE (sg13g2_slgcp_1)   11.621   11.648   -0.027 (VIOLATED)

The path runs from ``u_coinc_window.lower_bound[1]`` through the window's
20-bit compare chain into the pick clock gate. The routing step's repair had
put an edge buffer after each of the chain's 17 ``a221oi`` stages, about
0.17 ns each, for edges over and into the lanes rather than for any limit.
The top alone read the path at +0.154 ns, and flat timing, with the lanes'
netlists, 0.18 ns later. The functional ECO session now removes the edge
buffers on paths with under 0.4 ns of slack (47 of them) before its setup
repair. Run ``closure-timing-7`` passes sign-off slack (+0.146 ns setup,
+0.078 ns hold) and the electrical checks, and flat timing passes in every
mode and corner with +0.041 ns of setup at the slow corner and +0.054 ns of
hold at the fast corner (``runs/melanite/closure-flat-timing.txt``).

Run ``closure-timing-7`` is the layout of the closure's sign-off runs. The
decks, power and drop were not part of these timing runs; they are in
``runs/closure-grid.rst`` and ``runs/release-1.0.rst``.
