Release 1.3: the 125 MHz speed grade
====================================

Release 1.3 runs ``clk`` and the four link clocks at 8 ns in func and bist,
with SPI at 10 MHz and scan shift at 25 MHz as before. It keeps release 1.2's
function, registers, reset values, ``ID`` (0x4D430002), pins, pad ring,
outline, keep-out and cycle figures, and it is built to the specification's
plan for the grade with the review's fixes G1 to G9. This record gives
release 1.2 at 8 ns as the starting point, each run that decided something,
and the figures of the new layouts.

Figures are those of run ``release-1.3-record``, the working build whose
layouts the clean-checkout run ``release-1.3-signoff`` rebuilt, unless a
table names another run. Setup is timed at slow (1.08 V, 125 C) with 5% OCV
and 0.3 ns of uncertainty, hold at slow and fast with 0.05 ns, with the
sign-off's extracted parasitics and the flow platform's cell Liberty.

Starting point
--------------

Run ``speed-grade-8ns`` timed release 1.2's final layouts at 8 ns with no
layout change (``runs/speed-grade-8ns.rst``). Only setup at slow failed: the
lane by up to 0.640 ns at 144 endpoints, the top by up to 1.471 ns at 145,
and the flat chip at 585. Hold met everywhere.

Runs
----

``release-1.3-lane-first``
  The lane synthesized at 8 ns and placed with release 1.2's scripts missed
  only on the crystal map's read, by 0.526 ns with ideal clocks. The
  dividers and the multiply met at placement (+0.18 and +0.24 ns), so no
  fallback of the plan was taken and the lane stays 13 cycles. Synthesis
  added 127 cells and 1,007 um2. With the 16 map capture flops fixed in the
  two rows under the map's ``A_DOUT`` pins (``flow/lane/capture.tcl``), the
  read went to -0.119 ns at placement and +0.177 ns after the tree. The
  lane's clock tree script then moved the map's ``A_CLK`` and
  ``A_BIST_CLK`` two tree levels up, 0.239 ns earlier, which gave +0.421 ns
  after the tree and +0.440 ns at sign-off. The plan asked for 0.263 ns.
  The tree's levels are discrete, and the next level up would have given
  about 0.57 ns at the cost of the macro's input hold, so the step stops at
  the first level within 0.02 ns of the target. The first lane sign-off
  failed only its ``record`` check, whose figures were still those of
  10 ns. The lane's slow timing view gives a minimum period of 7.571 ns,
  under 8 ns, so the top was timed with it (review case G3).

``release-1.3-top-first``
  The top with release 1.2's RTL, synthesized and laid out at 8 ns with the
  new lane views and three ``sg13g2_dlygate4sd2_1`` on each link clock ahead
  of its test multiplexer (0.85 ns at slow), met sign-off setup (+0.050 ns)
  and hold (+0.073 ns). It failed ``parasitics`` on one spare tie net, whose
  extraction came out split in two while LVS found it whole; the next
  placement did not repeat it. Flat timing failed by 0.870 ns on the link
  data pads into the lanes' scan inputs (cross-level, func), and by up to
  0.041 ns on the window's pick gate enable, the CRC byte and the multiple
  flag. The link inputs went from -0.449 ns to +2.0 ns after routing.

``release-1.3-top-rtl``
  The top's RTL changes of the plan: the merge's select stage, the CRC of
  the pair FIFO's head registered a cycle ahead (written as eight parities,
  which synthesis builds without the serial chain), the window's multiple
  flag formed beside the pick, and the lanes' scan inputs gated with
  ``test_mode``. They add 18 registers, 28 cells and 530 um2 at the chip's
  synthesis. Flat timing then passed in every mode and corner. The output
  pins kept only +0.028 ns of setup, because the tree builder now drives
  some leaves of the output branch with ``sg13g2_buf_2``, which the branch's
  resizing to ``sg13g2_buf_8`` did not include: four output flops got their
  clock 0.4 ns after the forward cell. With those leaves resized too, the
  output pins have +0.136 ns at slow.

``release-1.3-record``
  The working build of all these changes: lane sign-off passed every check
  but ``record``, the chip sign-off every check but ``record``, ``levels``
  (the lane's record) and ``crossings``. The crossing entry of the link data
  pads into the lanes' scan inputs matched nothing once the gates were in,
  and was removed. The scan shift check and the floorplan check stopped
  their chain traces at the new gates and now pass a gate whose other input
  ``test_mode`` holds open. ``runs/signoff.csv`` took this build's figures.

``release-1.3-timing``
  ``make speed-grade-timing`` on the final layouts at 8 ns, with the inputs
  of run ``release-1.3-record``: the same sessions and causes as run
  ``speed-grade-8ns``, for the after column below.

Timing
------

Release 1.2's column is run ``speed-grade-8ns`` and release 1.3's run
``release-1.3-timing``.

=================================  =========================  =========================
Level, slow, func (bist the same)  Release 1.2 at 8 ns        Release 1.3
=================================  =========================  =========================
lane, worst setup slack            -0.640 ns                  +0.439 ns
lane, failing endpoints            144                        0
top, worst setup slack             -1.471 ns                  +0.136 ns
top, failing endpoints             145                        0
flat, worst setup slack            -1.471 ns                  +0.136 ns
flat, failing endpoints            585                        0
hold at fast, lane, top, flat      +0.048, +0.081, +0.041 ns  +0.055, +0.080, +0.055 ns
hold at slow, lane, top            +0.109, +0.198 ns          +0.117, +0.146 ns
=================================  =========================  =========================

No level has a failing endpoint in any mode (func, bist, shift) at any
corner (slow, typical, fast). Shift keeps +1.744 ns of setup at slow at the
top. By cause:

=======================================  ===================  ================  ======================
Cause (level), endpoints in release 1.2  Release 1.2 at 8 ns  Release 1.3       Change
=======================================  ===================  ================  ======================
merge (top), 100                         -1.471               +0.576            select stage
pair FIFO to CRC (top), 8                -1.385               +0.752            CRC ahead
cross-level scan inputs (flat), 8        -0.700               constant in func  test_mode gate
lane dividers and multiply, 93           -0.640               +0.803, +0.916    synthesis at 8 ns
``irq`` (top), 1                         -0.596               met               10 ns at the pin
link inputs (top), 34                    -0.449               +0.280            link clock delay
window multiple flag (top), 2            -0.418               +0.608 (window)   beside the pick
map read (lane), 15                      -0.384               +0.439            flops at pins, advance
lane boundary (lane), 36                 -0.267               +0.943            4.8 ns port budgets
output link and CRC (top)                +0.138 at 10 ns      +0.136            branch resized
clock gate enables (top)                 met                  +0.358            \-
=======================================  ===================  ================  ======================

The lane's figures are the sign-off's of the lane alone; at the chip the
lanes' boundary paths are timed flat and meet. With the PDK's cell Liberty,
which the layout reads, the lane's own timing after its ECO is +0.429 ns.

SRAM clocks as built
--------------------

``scripts/sram_clock_budget.py --signoff build/signoff/lane --period 8.0
--period-now 8.0`` times the final lane with its sign-off parasitics. The
plan's figures are those of the specification's table.

================  =======  =======  ========  ========  ========  ========
Read path         SRAM     Capture  Lead      Lead      Slack     Slack
                  clock    clock    (plan)    (built)   (plan)    (built)
                  (ns)     (ns)
================  =======  =======  ========  ========  ========  ========
map               0.756    1.342    0.52      0.587     0.35      +0.440
calibration       0.502    1.288    0.750     0.786     2.487     +2.540
singles buffer    0.529    1.333    0.755     0.804     1.298     +1.351
================  =======  =======  ========  ========  ========  ========

The map's capture nets carry 0.007 pF and no buffer, each flop within
20.9 um of its pin. After the advance, the map's inputs keep 4.964 ns
(address), 6.249 ns (data) and 3.021 ns (enables) of setup at slow, and
0.115 ns of hold at fast (plan 5.026, 6.135, 2.835 and 0.145 ns). The
layout timer's derated clock-to-output of the map (7.5251 ns) equals the
table's 7.1667 ns times 1.05.

Clock trees
-----------

From ``make clock-tree-report`` on the final layouts, at slow, derated and
without derates (``runs/melanite/release-1.3-clock-tree.txt``):

=================================  ======  ===============  ===============
Target                             Limit   Release 1.2      Release 1.3
                                           derated /        derated /
                                           nominal          nominal
=================================  ======  ===============  ===============
skew among the top's registers     0.35    0.733 / 0.465    0.701 / 0.440
skew among all registers, flat     0.50    0.951 / 0.694    0.871 / 0.619
latest clock arrival, flat         2.6     3.059 / 2.913    2.973 / 2.831
=================================  ======  ===============  ===============

All three stay open (``tb/pending``). The lanes' clock pins arrive at 0.958
to 1.146 ns, each lane's registers 1.151 to 1.399 ns after its pin, the
top's registers at 2.272 to 2.973 ns, and the link clocks' registers at
2.070 to 2.587 ns with their delay.

Area, utilization and cells
---------------------------

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.3
==========================================  ===============  ===============
lane, standard cells at synthesis           102,094 um2      103,101 um2
lane, placed utilization (72% +- 3)         73.0%            73.2%
lane, routed cell area (sign-off)           140,821 um2      141,454 um2
chip utilization, routed top (52% +- 3)     53.0%            53.1%
top, routed cell area (sign-off)            579,955 um2      581,706 um2
cells at synthesis, top and lane            18,468, 4,823    18,673, 4,950
hold buffers, top and lane                  525, 28          456, 25
==========================================  ===============  ===============

The lane used 633 um2 of its room of 11,631 um2 and the top 1,751 um2 of
the chip's 88,388 um2.

Power
-----

``make power-breakdown`` on the sign-off's typical-corner netlist,
parasitics and workload activity at 8 ns
(``runs/melanite/release-1.3-power.txt``, ``runs/lane/release-1.3-power.txt``):

==========================================  ===========  ===========  ===========
Group (mW, typical, workload)               Release 1.2  Plan at      Release 1.3
                                            at 10 ns     125 MHz
==========================================  ===========  ===========  ===========
top's clock network                         4.13         5.17         5.39
four lanes                                  8.93         11.17        11.23
core, all but the pads                      21.48        about 28     27.15
pads with their I/O supply                  41.68        52.10        52.09
chip                                        63.16        about 80     79.24
==========================================  ===========  ===========  ===========

The core meets the release's 29.5 mW. Static IR drop is 0.450% at the top
and 0.024% in a lane, within the 2% and 1% shares.

Spare cells
-----------

``scripts/spare_report.py`` on the final DEFs: the top has 87 clusters, 99%
of its logic cells within 133 um of one and 19 cells beyond 150 um, at
most 170 um (hold buffers and a link receiver flop), against 13 at most
160 um in release 1.2. The lane has 13 clusters, 99% within 140 um and 18
cells beyond 150 um, at most 157 um (input buffers at its edge and hold
buffers).

Output pad settling
-------------------

Run ``pad-settling-125`` (``runs/pad-settling.rst``) simulated the 30 mA
pad's output stage into 10 pF at slow: at 125 MHz ``out_clk`` crosses 50%
0.100 ns earlier on its rise and 0.137 ns on its fall than from a settled
pin, and data moves by 1 ps or less. The rise shift takes 0.100 ns of the
output setup slack of +0.136 ns, which leaves 0.036 ns; the hold side
(+0.146 ns) gains. The simulation leaves out the pad's first stages, its
diodes, the package and the board.

Function
--------

The locked testbench passed all 12 runs at 8 ns in sign-off, and at 10/10,
8/8 and 8/10 ns (core/link) on the RTL and on both final netlists (36 of 36
each). Pairs leave at 6.00 cycles a pair, BIST takes 10,266 cycles to done
and 11,754 to the fail bits read, on the RTL and the final netlists
(``make bist-final`` at 8 ns), and an event becomes a single in 13 cycles.
The idle expiry sweep (``make idle-expiry``, run ``idle-expiry-rtl``)
passes at 8 and 10 ns. No row of ``tb/pending`` names a failing testbench
line.

Mutants: the lane, whose RTL did not change, keeps 27 of 30 and 20 of 20.
The chip scores 28 of 30 and 17 of 20 against release 1.2's 29 of 30 and 18
of 20. Of its five survivors two are release 1.2's, one is a new draw in a
link reset synchronizer, one holds the merge's empty flag to ignore the new
select stage, which shows for one cycle at a BIST start right after the last
single, and one loads ``fwd_epoch`` in every cycle, which changes it only
while ``fwd_valid`` is low (its proof of no effect did not finish). The
testbench is locked, so ``make mutant-tests`` holds two tests of their own
that catch the empty flag and the synchronizer mutants, each seen to fail
on its mutant (runs ``mutant-tests-1`` and ``mutant-tests-kill-1``,
``runs/mutant-tests.rst``), and sign-off plants both as faults. The
sign-off's score runs the locked testbench and does not count them, so it
stays open in ``tb/pending``. Coverage is as in release 1.2: 100% of lines
and 99.70% of branches.

Sign-off and release
--------------------

``make signoff`` in a clean checkout at commit fce9a0d (run
``release-1.3-signoff``, 49.4 minutes) rebuilt both levels to GDS with seal
ring and fill, with the figures of run ``release-1.3-record``, and ended
SIGNOFF PASS at the lane (32 checks) and at the chip (32 checks), with all
15 of its checks passed (``runs/melanite/release-1.3-signoff.txt``)::

    check melanite-signoff: pass (2219 s)
    check bench-clocks-final-lanes: pass (149 s)
    15 passed, 0 failed
    SIGNOFF PASS lane: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS melanite: 32 passed; not applicable: frozen, rebuilt

``signoff run --release`` on that build then ended SIGNOFF PASS at the lane
(32 checks) and at the chip (32 checks, all 10 planted faults caught), with
nothing open to the sign-off command (run ``release-1.3``,
``runs/melanite/release-1.3-release.txt``, ``runs/lane/release-1.3-release.txt``).
At a release the sign-off command leaves out the kit's extra DRC rules,
which the non-release run ran and passed.

Not run or not met
------------------

* The three clock tree targets and the chip's mutant score are missed, as
  listed above.
* The advance of the map's clock is 0.239 ns, not the planned 0.263 ns; the
  read's slack of +0.440 ns exceeds the plan's 0.35 ns.
* The pad simulation covers the output stage at slow only.
* The entry-intact rule of the merge's select stage is a comment in the
  RTL, not a checked assertion, because the testbench starts from a random
  state before reset and the simulator of sign-off refused every form of an
  assertion that starts at the first reset.
* Top spare reach: 19 cells lie beyond 150 um, up to 170 um.
