Core power at the chip's workload
=================================

The core power target of each part is stated at the chip's 8 ns workload:
every lane takes an event once in ten link cycles and reads its map once for
each event, 12.5 million times a second (*Melanite-CP specification*,
sections Power budget and Power of HR). Core power is the chip's power less
the pad group of the power breakdown. Until now the breakdown counted each
lane instance with the power of the lane's own sign-off run, whose activity
comes from the lane testbench's random run, not from the chip's workload.
Runs ``power-workload-cp`` and ``power-workload-hr`` count the four lanes at
the chip's workload instead, with one method for both parts, and
``make power-breakdown`` now prints both figures.

Both parts miss their targets by the new method: Melanite-CP draws
31.10 mW in the core against 29.5 mW, and HR 34.70 mW against 32.8 mW.

Method
------

``make power-breakdown`` builds the chip testbench in the simulator on the
final netlists that sign-off reads, the chip's and the lane's
``layout/final.v`` under ``build/signoff``, with the cells from the typical
Liberty and the project's SRAM models. It runs the sign-off's workload run
(``+test=workload`` at 8 ns) and traces the window of the chip's sign-off
power run into SAIF. The window is taken from the ``FIGURE workload_from_ns``
and ``workload_to_ns`` lines of that run, and the traced run must print the
same two lines and end with ``BENCH PASS``. A counter bound to the SRAM
model counts each lane's map reads and writes in the window.

Each lane instance (``u_lane0`` to ``u_lane3``) then gets a timer session
of its own on the lane's netlist, typical parasitics and port loads, with
the activity of its own nets from the trace. The top keeps the activity of
the sign-off power run. The chip's report adds the four lanes at the
workload to the top's groups and prints the old figure beside the new one.

Two checks tie the trace to sign-off. The trace read at the top, with each
lane at its own sign-off power, must give the chip's sign-off ``power_mw``
within 1%. In both runs it gave it within 0.05%:

.. code-block:: text

    power_breakdown: melanite: Sum 79.5540 mW against sign-off power_mw 79.5210 mW: difference +0.0329 mW (+0.041%), limit 1%: pass
    power_breakdown: melanite_hr: Sum 86.1170 mW against sign-off power_mw 86.1050 mW: difference +0.0120 mW (+0.014%), limit 1%: pass

Every lane's activity must also set 95% of the lane's connected pins. It
sets 99.56% in HR and 99.52% in Melanite-CP.

The method was also run once by hand on the lanes' own sign-off runs
(``+test=random +module=3``, traced from 0 ns to the end of the run, with
the same converter and timer session). It gave 2.8237 mW against the lane
sign-off's 2.8249 mW (-0.041%) and 4.1003 mW against 4.0995 mW (+0.020%).
That build is not part of the make flow.

Map reads in the window
-----------------------

==================  ==============================  ============  ===========
Run, instance       Map reads in the window         Reads a       Map macro
                                                    second        (mW)
==================  ==============================  ============  ===========
power-workload-cp   550, 551, 550, 550 in 5,503     12.49 to      0.370 each
u_lane0 to 3        clock edges (44.026 us)         12.52 M
power-workload-hr   550 each in 5,504 clock edges   12.49 M       1.201 to
u_lane0 to 3        (44.035 us)                                   1.203
lane sign-off,      448 reads and 1,024 writes in   5.94 M        0.526
Melanite-CP         9,434 clock edges (75.47 us)
lane sign-off, HR   448 reads and 4,096 writes in   2.26 M        2.213
                    24,761 clock edges (198.09 us)
==================  ==============================  ============  ===========

The lanes of the chip's workload read their maps exactly at the 12.5 M/s of
the targets. The lane sign-off's random run is mostly the loading of the
memories (22,248 of HR's 24,761 cycles), so over the whole run, which its
power counts, it reads the map less often than the workload and writes it
far more often. HR's map draws 2.21 mW in the lane run, mostly for its
4,096 writes of about 111 pJ each, against 1.20 mW at the workload, where
it reads 550 times in the window at 91.8 pJ a read. The lane figures of
run ``hr-first-pass``, which were read as "about twice as many map reads",
therefore over-counted the map and under-counted everything that works
while events flow.

Results
-------

From ``make PART=cp power-breakdown`` and ``make PART=hr power-breakdown``
at commit cd56b6d, on the sign-off outputs of runs ``release-2.0-signoff-1``
(lanes) and ``release-2.0-record`` (chips). Power in mW, typical corner.

==========================  ===================  ===================
Figure                      Melanite-CP          HR
==========================  ===================  ===================
four lanes, own sign-off    11.300 (4 x 2.825)   16.398 (4 x 4.100)
four lanes, at workload     14.965               17.991
each lane at workload       3.553, 3.075,        4.623, 5.099,
(u_lane0 to u_lane3)        3.737, 4.600         4.060, 4.209
top, all but pads           16.134               16.707
core, old method            27.43                33.10
core, at workload           31.10                34.70
target                      29.5                 32.8
over the target             1.60                 1.90
==========================  ===================  ===================

.. code-block:: text

    power_breakdown: melanite: core power 31.10 mW with the lanes at the chip's workload (old method, each lane at its own sign-off power: 27.43 mW)
    power_breakdown: melanite_hr: core power 34.70 mW with the lanes at the chip's workload (old method, each lane at its own sign-off power: 33.10 mW)

The four lanes' groups change as follows between their own sign-off run
(four times) and the workload (sum of the four instances):

===================================  ===============  ===============
Group of the four lanes (mW)         Melanite-CP      HR
===================================  ===============  ===============
map macro                            2.104 -> 1.480   8.852 -> 4.806
calibration macro                    1.581 -> 1.985   0.894 -> 1.993
singles buffer macro                 0.230 -> 2.604   0.199 -> 1.820
registers, with Q net switching      4.017 -> 4.849   3.205 -> 4.982
clock buffers and gates              2.392 -> 3.058   2.480 -> 3.363
other logic and repair buffers       0.974 -> 0.991   0.768 -> 1.026
===================================  ===============  ===============

At the workload the singles buffer takes the singles that wait for the
merge, and its share differs by lane: 0.08 to 1.38 mW in Melanite-CP and
0.08 to 0.98 mW in HR. The lane run has no such wait. The registers and
clocks draw more because the lanes' gated groups are open while events
flow, while the lane run spends most of its time loading memories (73% of
its cycles in Melanite-CP, 90% in HR).

HR beside Melanite-CP
---------------------

At the workload HR's core draws 3.60 mW more than Melanite-CP's. The maps
give 3.33 mW of it (4.806 against 1.480 mW), the plan's 3.3 mW. The top
gives 0.57 mW, 0.55 mW of it in the clock buffers of the larger die
(5.656 against 5.110 mW). HR's 1,033 hold buffers draw 0.383 mW against
0.362 mW for Melanite-CP's 601, about 0.4 uW each, so they lie mostly on
nets that seldom toggle. The lanes' other groups draw 0.30 mW less in HR, mostly in the
singles buffer. The 64-bit map capture adds little: in ``u_lane1`` the 64
``map_word`` registers and their clock gate draw 0.055 mW in HR against
0.019 mW for Melanite-CP's 16, about 0.15 mW for four lanes.

HR therefore misses its target by Melanite-CP's 1.60 mW plus 0.30 mW of its
own. Neither the map capture nor the hold buffers explain the miss. The
clock network is the largest group that the flow sets.

What the flow can recover
-------------------------

No file under ``flow/``, ``constraints/`` or ``rtl/`` was changed. The
figures below come from timer sessions on the same netlists, parasitics and
activity in which the clock buffers were only resized (``replace_cell``).
They keep the wires and were not timed, so they bound what a changed clock
tree step could give and say nothing of its skew, latency or slack.

* The chip's clock tree step builds every tree with ``-root_buf
  sg13g2_buf_16``, and so puts a 16x buffer at the root of each of the
  177 gated clock nets (178 in Melanite-CP), which drive 5.1 sinks on
  average. Resizing them to ``sg13g2_buf_4`` saves 0.32 mW in each part.
* Resizing the top's other 16x clock buffers to 8x and every 8x to 4x
  saves 1.02 mW more in HR (0.70 mW in Melanite-CP), so 1.34 mW at HR's top
  and 1.02 mW at Melanite-CP's in all.
* The lane's tree step allows ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``
  (root ``buf_8``), while the top gained ``sg13g2_buf_2`` for its light
  leaves. Resizing the lane's 16x to 8x and 8x to 4x saves 0.18 to
  0.20 mW a lane in HR (0.76 mW for four) and 0.15 to 0.17 mW in
  Melanite-CP (0.63 mW).

Together these give 2.10 mW in HR, which would bring its core to about
32.6 mW, and 1.65 mW in Melanite-CP, to about 29.45 mW. The proposal is
therefore a clock tree step that builds the gated nets with a small root
buffer and keeps the 16x buffer to the roots of the primary clocks, with
buffer lists without ``sg13g2_buf_16`` below the roots in both levels and
with ``sg13g2_buf_2`` in the lane. This leaves no margin by itself, and the
clock tree targets, which both parts already miss, must be checked again.

The second lever is clock gating at synthesis. Registers that are clocked
at the full rate while their Q toggles on fewer than 2% of the edges draw
0.97 mW at HR's top, with an estimated 0.18 mW of leaf clock switching,
and 0.14 mW with 0.03 mW in each lane at the workload (1.81 mW in all in HR,
the same order in Melanite-CP). The breakdown's idle table lists them by
module. The synchronizers among them (about 0.18 mW at the top) can't be
gated, and each inferred gate draws about 0.003 mW of its own, so the
usable part is smaller. Inferring gates changes the synthesized netlist
and needs the equivalence and sign-off runs again.

Checks of the method
--------------------

``make PART=cp power-breakdown-test`` and ``make PART=hr
power-breakdown-test`` passed after the runs above. Besides the lane's two
bad inputs of before, each now fails on four bad inputs with its own
message:

.. code-block:: text

    power-breakdown-test: trace cut at 342297 of 684595 lines
    power-breakdown-test: pass, cut trace
    power-breakdown-test: pass, window longer than the trace
    power-breakdown-test: u_lane0's activity without 278 clock nets
    power-breakdown-test: pass, lane activity without its clock nets
    power-breakdown-test: pass, chip without u_lane3
    power-breakdown-test: pass

Each ``power-breakdown`` took about 90 s, 53 to 57 s of it in the traced
workload run.

Not checked
-----------

* The lanes are counted at one window of one workload run, the one that
  sign-off's chip power uses. Other traffic, such as the full-rate step of
  the same run, was not traced, and the singles buffer's share depends on
  the merge's order among the lanes.
* A net that is high when the window opens and then toggles keeps one
  toggle too many, about 0.2% of a net that toggles
  once in ten cycles.
* Glitches are not counted, as in sign-off's own power.
* The clock buffer figures are resizing estimates without a new tree,
  routing or timing. The clock gating figure is an upper bound read from
  the idle table. Neither change was built.
* The chip's sign-off ``power_mw`` and the IR drop analysis still count the
  lanes at their own runs' power. Neither was run again at the new figure.
