HR trial netlist and placement
==============================

Run ``hr-trial`` took the RTL of both parts through its first synthesis and
placed ``lane_hr`` and ``melanite_hr`` on their first floorplans, at 8 ns and
the slow corner, with scan flops swapped in, clock gates, 5% OCV, 0.3 ns of
setup uncertainty and ideal clocks. Melanite-CP's levels were built from the
same RTL in the same way and stand beside HR below. The trial's target was a
worst slack of -0.4 ns or better at placement, below which a path would have
needed an RTL change. Report lines are kept in
``runs/lane_hr/hr-trial-place.txt`` and ``runs/melanite_hr/hr-trial-place.txt``.

Size
----

Cells include buffers and ties, and logic cells leave them out as the
specification's section Size does. The chip is the top and four lanes.

=========  ======  ========  ========  ==============  ==============
Netlist    Plan    HR        HR logic  Melanite-CP     Melanite-CP
                   cells     cells     cells           logic cells
=========  ======  ========  ========  ==============  ==============
lane       5,200   5,247     5,164     4,953           4,878
top        18,700  18,711    17,662    18,672          17,588
chip       39,500  39,699    38,318    38,484          37,100
=========  ======  ========  ========  ==============  ==============

``lane_hr`` has 56 registers more than ``lane`` (1,456), the 48 added map
capture flops among them, and 108,514 um2 of standard cells against
103,101 um2. The chip lands 0.5% over the plan. The top's count moved
between 18,691 and 18,711 over the day's syntheses as the lane's timing
views changed.

Floorplans
----------

``lane_hr`` is built around the 784.48 um pin edges of the map and the
singles buffer (``flow/lane/lane_hr.tcl``). The map stands along the top with
its pins down and the buffer along the bottom with its pins up. The
calibration memory is mirrored so that its pins face the map's capture flops
across a 60 um channel, flush with the map's east end. The front end takes
the 180 um column west of it under the event pins, and a 125 um column east
of all three SRAMs holds the memory access, BIST and status logic. The
outline follows from the macros (10 + 784.48 + 125 um by 10 + 191.34 +
252.4 + 118.78 + 60 + 336.46 + 10 um), and the trial placement filled it to
71.8%, within 72% +- 3. The floorplan checks (``make PART=hr lane-check
melanite-check``) pass on both placed levels, keep-out and chains included.

A first top floorplan took a lane view cut to the plan's outline (925.44 x
985.32 um) on a die of 3,050 x 3,052 um with all 88 pads
(``runs/melanite_hr/melanite_hr_trial_placed.png``). It placed 517,000 um2
of top cells, and the placed ``lane_hr`` held 623,000 um2 of cells and SRAMs.
At 52% these need 5.79 mm2, so the core was set to 5,013 sites by 637 rows
(``flow/melanite/melanite_hr.tcl``). The west column then holds the 350 um
south band, both lanes with their 30 um gap and 68 um above them. The 22
pads of each edge stand at a pitch of 113 um, from 273 to 2,646 um.

====================  ======================  ======================  ======================
Item                  Plan                    HR                      Melanite-CP
====================  ======================  ======================  ======================
lane outline          about 925 x 985 um      920.16 x 979.02 um      883.68 x 699.30 um
lane SRAMs, cells     485,000, 145,000 um2    484,899, 142,487 um2    300,626, 133,997 um2
core                  about 2,450 um square   2,406.24 x 2,407.86 um  2,343.36 x 1,859.76 um
die                   about 3,050 um square   3,007 x 3,011 um        2,944 x 2,463 um
top cells, placed     about 575,000 um2       527,408 um2             534,871 um2
chip utilization      52%                     52.4%                   52.2%
pad pitch             about 116 um            113 um                  110 um N, S, 89 um E, W
====================  ======================  ======================  ======================

Placed timing and RTL
---------------------

===============================  ========================  ========================
Slow, ideal clocks               Melanite-CP               HR
===============================  ========================  ========================
lane, func (map capture)         -0.119 ns, 16 endpoints   -0.286 ns, 64 endpoints
lane, every mode                 -0.815 ns                 -0.286 ns
lane, dividers, multiply         +0.181, +0.235 ns         +0.257, +0.392 ns
lane, calibration address        \-                        +4.206 ns
top, ``clk``, link inputs        +1.90, +1.96 ns           +2.00, +2.02 ns
top, ``out_*`` (no tree)         -4.14 ns                  -4.13 ns
hold, lane and top               -0.696, +0.357 ns         -0.646, +0.363 ns
===============================  ========================  ========================

The lane's paths past the map capture come from an OpenROAD timing session
on each placed DEF, which repeats the placement reports' worst slack.

No RTL change was needed, because no path fell below -0.4 ns. In ``lane_hr``
only the 64 map capture flops miss, where the derated clock-to-output of the
1024 x 64 (7.652 ns) meets a flop at its pin. The capture flops sit
behind their own clock gate, so the map's clock pin arrives ahead of them
once the tree is built. The tree step found +0.366 ns on the read and sized
the map's advance to 0 ns, and the routed lane's worst setup is +0.396 ns::

    cts: map read slack 0.366 ns before the advance, which is sized to 0.000 ns

The dividers (``u_position.front_s2[2]`` to ``remainder_y_s3[4]``, 38 cells)
and the multiply keep more slack than in ``lane``. Cycle 7 was the plan's
risk, and the entry select into the calibration address has +5.372 ns from
the capture flops, so the fallback that gives the select a cycle of its own
was not taken and the latency stays 13 cycles. At the top only ``out_data``
and ``out_frame`` miss, because the forwarded clock has no latency before
the tree, and they have +0.11 ns after it. The internal paths (the CRC of the
pair FIFO's head, +2.00 ns) and the link inputs are as in Melanite-CP.

Layout fixes
------------

The first placement of ``lane_hr`` was by wire length and missed by
0.339 ns in func. The read data of the calibration memory leaves at its top
edge, and by wire length the multiplier lands below the memory in the band
(``cal_word[33]`` to ``product_low_s9[14]``). Placement of ``lane_hr`` is
therefore timing-driven, which pulls the multiplier beside the gain bits at
the memory's east end. Melanite-CP's lane stays by wire length. That first
run's floorplan check also failed on the calibration memory (``pins above
with 395 um there``), and the trial's check passes it with 60 um of channel.

On the first chip layouts to GDS, the slack check of the sign-off failed at
the link inputs of both parts with release 1.3's 0.8 ns link clock delay. The
layout repairs hold in func with the test controls free, where ``clk``
reaches the receivers through their test multiplexers, so each link pin
carries the hold cells that scan shift needs (about 4.6 ns at slow on HR and
4.4 ns on Melanite-CP), and HR's larger die brings ``clk`` later still. The
delay is now set per part, 1.4 ns on HR (five cells, 1.416 ns) and 1.0 ns on
Melanite-CP (four cells, 1.132 ns). It lies ahead of each test multiplexer,
so scan shift is unchanged.

================================  =========================  ========================
Figure                            Before                     After
================================  =========================  ========================
``lane_hr``, func, placed         -0.339 ns (multiply)       -0.286 ns (map capture)
``lane_hr``, func TNS, placed     -19.050 ns                 -18.228 ns
``lane_hr``, every mode, placed   -2.084 ns                  -0.286 ns
``product_low_s9[14]``, placed    -0.339 ns                  +0.456 ns
HR link inputs, sign-off          -0.332 ns, 26 endpoints    +0.221 ns
HR worst setup and hold           -0.332, +0.056 ns          +0.091, +0.056 ns
Melanite-CP link inputs           -0.063 ns, 3 endpoints     +0.228 ns
Melanite-CP worst setup and hold  -0.063, +0.051 ns          +0.056, +0.063 ns
================================  =========================  ========================

Release 1.4 had +0.253 ns at the link inputs.

Pictures
--------

.. image:: lane_hr/lane_hr_routed.png

The routed ``lane_hr`` has its densest wiring in the channel between the pins
of the map and of the calibration memory, and along the band above the buffer.
The east column is empty beside the top 200 um of the map, and the front-end
column nearly so above 510 um. The placed picture
(``lane_hr/lane_hr_placed.png``) shows the dense cluster of the multiply
under the east end of the calibration memory.

.. image:: melanite_hr/melanite_hr_routed.png

In the routed chip the center column is full from the merge up to the
window and pair FIFO under the north pads, where the routing congestion lies
(314 of 413 entries between 2,200 and 2,400 um, all with free tracks, and no
violation at the end). The south band holds only 471 standard cells against
3,637 in Melanite-CP, whose merge reaches down into it. The keep-out is the
dark square at the southwest corner.

Not checked
-----------

* Placed timing uses ideal clocks and wires estimated from placement. Hold at
  placement (-0.646 ns, into ``A_DIN`` of the calibration memory) was left to
  the tree and the hold repair.
* Only the log summary of the first lane placement remains
  (``build/lane/logs/hr_place1.log``), so the paths behind its every-mode
  -2.084 ns were not read. The trial top floorplan was kept only as its
  picture and areas.
* The chip's routed picture predates the 1.4 ns link clock delay.
* Sign-off of both HR levels is run ``hr-first-pass``. It shows two misses
  after the trial: HR's core power at the workload is 33.10 mW (the chip's
  86.11 mW less 53.00 mW of pads) against 32.8 mW, and the three clock tree
  targets are missed as on Melanite-CP (top skew 0.780 ns, flat skew
  1.009 ns, latest arrival 3.382 ns).
