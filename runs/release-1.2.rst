Release 1.2: power recovery
===========================

Release 1.2 keeps release 1.1's function, register map, reset values, ``ID``
(0x4D430002), pins, outline and pad ring, and is a new layout on all layers.
This record gives release 1.1 as measured before any layout change, the
causes that the measurement shows, the changes, and the figures of the new
layout.

Release 1.1 as measured
-----------------------

The power breakdown (``make power-breakdown``, scripts
``power_breakdown.tcl``, ``power_breakdown.py`` and ``clock_cells.py``) was run
on the sign-off output of run ``release-1.1-signoff``, with the sign-off's
typical-corner netlist, parasitics and workload activity. Its groups add up
to the sign-off's 70.073 mW to the fourth decimal. The whole tables are in
``runs/melanite/release-1.1-power.txt`` and ``runs/lane/release-1.1-power.txt``,
and the clock tree report of that run in
``runs/melanite/release-1.1-clock-tree.txt``.

==========================================  =========  ======
Group (typical corner, workload)            Top (mW)   Lane
==========================================  =========  ======
Clock network: buffers and clock nets       5.466      0.639
Clock network: clock gates and muxes        0.364      0.032
Registers, internal and leakage             7.961      1.379
Registers, Q net switching                  0.383      0.041
Hold buffers                                0.314      0.005
Timing repair buffers                       0.887      0.003
Design-rule repair buffers                  0.225      0.019
Other logic                                 0.565      0.157
SRAM macros                                 \-         0.784
Lanes, 4 x 3.058                            12.230     \-
Pad cells with their I/O supply             41.678     \-
Total                                       70.073     3.058
==========================================  =========  ======

The core, all but the pads, takes 28.40 mW, of which 16.16 mW at the top.

==========================================  ==============  ==============
Cells                                       Top             Lane
==========================================  ==============  ==============
Clock buffers                               2,013, 33,955   266, 4,654
                                            um2
Clock gates                                 155, 4,781 um2  17, 524 um2
Hold buffers                                850, 9,050 um2  99, 719 um2
Hold buffers added at cts, route, ECO       35, 96, 719     11, 38, 50
==========================================  ==============  ==============

The top's clock tree at the slow corner, func mode, from the clock tree
report: the top's registers arrive between 2.418 and 3.215 ns (skew
0.797 ns), all registers flat between 2.262 and 3.215 ns (0.953 ns), and
the lanes' clock pins between 1.204 and 1.463 ns. The lane's own registers
arrive between 1.075 and 1.324 ns after its pin.

Causes
------

* The top's clock network drew 5.8 mW through 2,013 buffers for 5,461
  registers and four lane pins. Of these, 1,539 were leaf buffers that drove
  3.5 sinks each, because the tree builder clustered sinks within 60 um over
  the top's thin logic strips.
* 628 of the top's registers and 176 of each lane's were clocked at the full
  rate while their outputs toggled on under 2% of the edges: 2.70 mW at the
  top and 0.73 mW in each lane, 4.3 uW a register against 0.7 to 1.5 uW for
  those behind a clock gate. They are settings, status, SPI, memory access,
  BIST and reset counter registers, and in the lane the settings copies, the
  BIST ports' drive flops, the read data and the buffer pointers.
* The top's tree was built without a skew limit, and the tree builder spent
  skew on the data paths. Gated branches carried subtrees of up to four
  levels after their gate, and the top's registers spread over 0.8 ns.
* Hold was repaired at three stages, at the slow corner with margins of
  0.05 ns (top) and 0.1 ns (lane) before routing, and at the fast corner with
  a 0.12 ns margin at the top, on estimated wires. The layout timer applies
  the constraints' 5% derate to the clock paths as well (checked on release
  1.1's layout), so that margin came on top of the variation: 462 of the
  top's 850 hold buffers came from the two fast-corner sessions.
* Setup repair at the top left 4,986 buffers (0.89 mW), most of them placed
  at the placement stage for the port budgets before the tree.

Changes
-------

Each change below answers a cause above. They were judged at the clock
tree stage on estimated wires and then on the sign-off of the routed layout.

* Clock gates in the RTL (commit bea959d): 12 at the top, clocking 454 of the
  628 idle registers, and 7 in the lane, clocking 155 of its 176. Each gate
  is enabled exactly when its registers may change and is forced on in test
  mode. Module-level equivalence of the old and new RTL in functional mode,
  the flow's equivalence checks and the locked testbench judged them.
* The top's tree is built with a skew limit of 0.05 ns and without regard to
  the data paths, from clusters of up to 8 sinks within 150 um, with
  ``sg13g2_buf_2`` allowed for light leaves, and its nets are routed on
  Metal4 to TopMetal1.
* Hold is repaired only on the routed layout, on the extracted wires, with
  the constraints' 5% variation and 50 ps hold uncertainty and no margin, at
  both levels and in every mode. On release 1.1's layout the layout timer
  read fast-corner hold as 0.062 ns on its extraction, against the
  sign-off's 0.076 ns, so it errs on the safe side.
* Setup slack after the tree goes to smaller cells
  (``repair_timing -recover_power``), and the routing step's setup repair
  changes the cells of failing paths alone. Sizing all cells together there
  had added 8,115 buffers to paths that met.
* The ECO buffers any net that its extracted wire takes over a slew or load
  limit, listed with the test controls free. The layout timer gives nets
  that case analysis holds constant no slew, and one such net of
  ``test_mode`` reached 2.79 ns at sign-off in a first run.
* The synchronizer first stages stay off the chains from the stitch on, each
  with its scan input on a tie-high cell of its own. The tie cell and its net
  take different names, because the extracted parasitics could not tell a net
  from a cell of the same name and left the 22 nets unannotated.
* Spare clusters are added once more after the tree and the repairs, for the
  logic beyond the first clusters' reach.

Tried and left out, each on a placement or routed layout of this release:

* An own trunk of two ``sg13g2_buf_16`` from the clock pad to the center
  column, ahead of the tree builder: the builder balanced everything to the
  lanes again, and the registers arrived 0.3 ns later.
* Clock gates moved to the middle of their registers before the tree (113 um
  on average): the registers arrived 0.12 ns later, as the tree then reached
  each gate on its own branch.
* A skew limit in the lane's tree: its registers arrived 0.2 ns earlier, but
  the SRAM clocks were balanced with them and the lane needed 319 hold
  buffers. Hanging the SRAM clocks back on early buffers let setup repair push
  the registers to 1.19 to 1.40 ns.
* ``repair_clock_tree`` on the routed top: the latencies grew by 0.5 ns.
* Clusters of 200 um, clock nets on Metal5 and TopMetal1 only, and timing
  placement that prices register clock pins: each raised the clock network's
  power on the estimate (by 2 to 5%).

Results
-------

Figures of release 1.1 are from run ``release-1.1-signoff``, those of release
1.2 from run ``release-1.2-record``, the working build of the design at
commit c34f565 with SIGNOFF PASS at both levels and all 10 project checks
passing. ``make signoff`` in a clean checkout at commit c34f565 (run
``release-1.2-signoff``, 41.5 minutes) then ended SIGNOFF PASS at the lane
(32 checks) and the chip (32 checks, the recorded figures among them), and
all 12 of its checks passed, with the same power breakdown and clock tree
report to the last digit (``runs/melanite/release-1.2-signoff.txt``,
``runs/lane/release-1.2-signoff.txt``, ``runs/melanite/release-1.2-checks.txt``). Power is at the typical corner with the sign-off's workload
activity, timing at the slow corner in func mode unless a row says
otherwise.

=====================================================  ==================  ==================
Figure                                                 Release 1.1         Release 1.2
=====================================================  ==================  ==================
Power, whole chip                                      70.07 mW            63.16 mW
Pad cells with their I/O supply                        41.68 mW            41.68 mW
Core power (all but the pads)                          28.40 mW            21.48 mW (-24.4%)
Top clock network                                      5.830 mW            4.132 mW (-29.1%)
Top registers, internal                                7.961 mW            6.009 mW
Top hold, timing and design-rule repair buffers        1.426 mW            1.417 mW
Each lane (its own workload)                           3.058 mW            2.234 mW
Lane clock network                                     0.671 mW            0.458 mW
Lane registers, internal                               1.379 mW            0.762 mW
Top clock buffers                                      2,013, 33,955 um2   1,218, 25,647 um2
Top clock gates                                        155                 167
Top hold buffers                                       850, 9,050 um2      525, 6,203 um2
Top hold buffers by stage (cts, route, ECO sessions)   35, 96, 719         3, 19, 503
Lane clock buffers and gates                           266 and 17          267 and 24
Lane hold buffers                                      99, 719 um2         28, 203 um2
Top standard cells                                     29,130, 610,481     27,843, 579,955
                                                       um2                 um2
Lane standard cells                                    6,754, 138,996 um2  6,686, 140,821 um2
Core utilization (floorplan check)                     53.4%               53.0%
Top registers' clock arrival, slow                     2.418 to 3.215 ns   2.326 to 3.059 ns
Top registers' skew, slow, func and bist               0.797 ns            0.733 ns
All registers flat, slow                               2.262 to 3.215 ns   2.109 to 3.059 ns
All registers' skew flat, slow                         0.953 ns            0.951 ns
Lane clock pins, slow                                  1.204 to 1.463 ns   1.011 to 1.227 ns
Top registers' skew, fast                              0.368 ns            0.322 ns
Chip setup, internal                                   +0.558 ns           +0.529 ns
Chip setup at the output pins                          +0.096 ns           +0.138 ns
Chip setup, shift                                      +5.515 ns           +5.268 ns
Chip hold, fast, every mode                            +0.076 ns           +0.065 ns
Flat setup and hold across the levels                  +0.081, +0.047 ns   +0.129, +0.041 ns
Lane setup and hold                                    +1.189, +0.058 ns   +1.367, +0.038 ns
Static IR drop, top VDD and VSS                        0.491%, 0.419%      0.352%, 0.329%
Spare clusters, top: share, beyond 150 um              73, 1.61%, 34       87, 1.99%, 13
                                                       (to 289 um)         (to 160 um)
Spare clusters, lane: share, beyond 150 um             13, 1.24%, 24       14, 1.32%, 15
                                                       (to 163 um)         (to 163 um)
Scan chains                                            1,375 to 1,382      1,379 to 1,380
BIST cycles to done, RTL and final netlists            10,266              10,266
Mutants caught, chip: all and control                  28 of 30, 16 of 20  29 of 30, 18 of 20
Mutants caught, lane: all and control                  27 of 30, 19 of 20  26 of 30, 20 of 20
=====================================================  ==================  ==================

The core's 6.9 mW came from the lanes (3.3 mW, mostly register power behind
the new gates), the top's registers (1.95 mW) and its clock network
(1.70 mW). The top's internal setup lost 0.029 ns on the merge's path from
a FIFO read pointer to ``fwd_single``, where cells were downsized for the
slack that setup left; the output pins and flat timing gained.

Targets
-------

=====================================================  =========  ===========  ======
Target                                                 Limit      Release 1.2  Met
=====================================================  =========  ===========  ======
Skew among the top's registers, slow, func and bist    0.35 ns    0.733 ns     no
Skew among all registers flat, slow, func and bist     0.50 ns    0.951 ns     no
Latest clock arrival at any register flat, slow        2.6 ns     3.059 ns     no
Clock network power, top                               -25%       -29.1%       yes
Core power                                             -10%       -24.4%       yes
Hold buffers, each level                               fewer      850 to 525,  yes
                                                                  99 to 28
Setup, chip and flat, slow                             no worse   -0.029 ns    named
                                                                  internal
Mutant scores                                          1.1's      lane all     no
                                                       or more    26 of 30
=====================================================  =========  ===========  ======

The three clock targets stay open. The lanes' clock pins arrive at 1.0 to
1.2 ns, and each lane's registers 1.1 to 1.4 ns after the pin, so no top
register can be balanced to them much before 2.3 ns, and the 5% variation
alone spreads such an arrival by 0.23 ns. The top's own spread comes mostly
from the gated groups of the pair FIFO (88 registers each) and the window
entries (45), spread over about 500 um, whose branches after the gate add
three to four levels. The tree builder reports its skew limit met by its own
measure while the arrivals spread wider, and the extracted wires add about
0.25 ns to the top's branches against the lanes' short ones. The best figures
are those above.

Run ``release-1.2-clock-nominal`` repeated the clock tree report on the build
of run ``release-1.2-signoff`` with the report's nominal columns, which give
the same arrivals with the derates removed
(``runs/melanite/release-1.2-clock-nominal.txt``). Its derated figures equal
those above to the last digit, and the targets stay judged on them.

=================================================  =====  =======  =======  ========
Target at the slow corner, in ns                   Limit  Derated  Nominal  Derates'
                                                                            share
=================================================  =====  =======  =======  ========
Skew among the top's registers, func and bist      0.35   0.733    0.465    0.268
Skew among all registers flat, func and bist       0.50   0.951    0.694    0.257
Latest clock arrival at any register flat          2.6    3.059    2.913    0.146
=================================================  =====  =======  =======  ========

The derates add 5% of the earliest and of the latest arrival to a skew, and
5% of the latest arrival to the latest arrival. Every target is missed at
nominal delay as well, by 0.115, 0.194 and 0.313 ns, so the tree's own
spread and insertion delay have to fall too.

The lane's score of all mutants fell from 27 to 26 of 30, because the
gate of the lane's SPI read data (``u_memory_port.u_gate_read``) draws a
mutant that holds its enable at 1. The register then reloads every cycle,
which the ports cannot show, and the locked testbench reads the data only
with its acknowledge. The chip's score of 29 of 30 was drawn over the same
RTL. A test that catches it needs the testbench, which is locked for this
release.

Release runs
------------

``signoff run --release`` on the build of run ``release-1.2-signoff`` ended
SIGNOFF PASS at the lane (32 checks) and at the chip (32 checks, all 9
planted faults caught), with nothing open (run ``release-1.2``,
``runs/melanite/release-1.2-release.txt``, ``runs/lane/release-1.2-release.txt``).
At a release the sign-off command leaves out the kit's extra DRC rules,
which the non-release run ran and passed. The three clock tree targets, the
lane's mutant score and the internal setup loss above are not sign-off
limits and stay on the README's list of weaknesses.
