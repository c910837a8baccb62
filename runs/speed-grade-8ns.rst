Release 1.2 at 8 ns
===================

Release 1.2 signs off at 10 ns. The 125 MHz speed grade runs ``clk`` and the
four link clocks at 8 ns in func and bist, and keeps SPI at 10 MHz and scan
shift at 25 MHz. This record gives the timing of release 1.2's final layouts
at 8 ns, with no layout change, and groups the failing paths by cause (run
``speed-grade-8ns``).

What was timed
--------------

The inputs are the build of run ``release-1.2-signoff`` (a clean checkout at
commit c34f565). The chip is its final netlist with the sign-off's extracted
parasitics at each corner, and the lane is its final netlist with the
parasitics and timing views of the lane's hand-off views. Three levels were
timed in every mode (func, bist, shift) at every corner (slow_1p08V_125C,
typ_1p20V_25C, fast_1p32V_m40C):

* the lane alone, with its own constraints and port budgets,
* the top, with the four lanes as their timing views,
* both levels flat, with each lane's parasitics read at its instance.

You can repeat the run on any build by pointing the make variables at it::

    make speed-grade-timing SPEED_PERIOD=8.0 SPEED_OUT=build/speed8 \
      SPEED_TOP_NETLIST=/var/cache/clean-r12/build/signoff/melanite/layout/final.v \
      SPEED_TOP_SPEF=/var/cache/clean-r12/build/signoff/melanite/parasitics/%.spef \
      SPEED_LANE_NETLIST=/var/cache/clean-r12/build/lane/eco.v \
      SPEED_LANE_VIEWS=/var/cache/clean-r12/build/lane/abstract \
      SPEED_LANE_REPORT=/var/cache/clean-r12/build/signoff/lane/report.json \
      SPEED_TOP_REPORT=/var/cache/clean-r12/build/signoff/melanite/report.json

Each level, mode and corner is one OpenSTA session
(``scripts/speed_grade_timing.tcl``) that reads the constraints as sign-off
does: sourced from the root of the constraints copy, clocks propagated,
recovery, removal and clock gating checks on, and the constraints' own 5%
derates and 300 ps and 50 ps uncertainty. The cells are read from the flow
platform's Liberty, as sign-off reads them, and the SRAMs' fast views are
the kit's -55 C ones. ``scripts/speed_grade_paths.py`` groups the failing
endpoints by cause and writes the report. The whole run of 54 sessions
took about 5 minutes on 4 threads.

Three choices were made by measurement on the same layout at 10 ns:

* The PDK's cell Liberty (revision 0.1.4) gave the lane 0.41 ns less setup
  slack than the flow platform's (0.1.3), which sign-off reads: +0.959 ns
  against +1.367 ns, both with the sign-off's parasitics. The sessions read the
  platform's. The project's flat timing and clock tree report read the
  PDK's.
* The layout tool's timer read the chip's output pins 0.011 ns (setup) and
  0.042 ns (hold) more optimistic than sign-off, from its delays of the pads
  into 10 pF (+0.149 and +0.240 ns against +0.138 and +0.198 ns). OpenSTA
  gave the sign-off's figures, so the sessions run there.
* Reading a lane's parasitics a second time at its instance adds to the
  first reading: the flat lane paths read -1.85 ns instead of -0.64 ns. Each
  lane's file is read once.

Agreement with sign-off at 10 ns
--------------------------------

The same run with the committed constraints (``SPEED_PERIOD=10.0``, whose
copy equals ``constraints/``) was compared with the sign-off report of run
``release-1.2-signoff`` in every mode and corner.

=====  =========================  ===================  ===========================
Level  Figure                     This run, sign-off   Difference
=====  =========================  ===================  ===========================
top    setup, func, slow          +0.1376, +0.1376     0.0000 (all 18 figures within 0.0001)
top    hold, func, fast           +0.0807, +0.0807     0.0000
lane   setup, func, slow          +1.3602, +1.3669     -0.0067 (fast -0.023)
lane   hold, func, fast           +0.0480, +0.0375     +0.0105 (slow -0.029)
flat   setup slow, hold fast      +0.138, +0.048       no sign-off figure
=====  =========================  ===================  ===========================

The top agrees to the fourth decimal. The lane differs by up to 0.03 ns,
because the hand-off views' parasitics are the layout tool's extraction and
sign-off extracts its own. A trial with the sign-off's lane parasitics gave
its figures exactly (+1.3669 and +0.1377 ns at slow). The flat figures at
10 ns are 0.009 and 0.007 ns above those of ``make melanite-flat-timing``
(+0.129 and +0.041 ns, run ``release-1.2-record``), which reads the PDK's
cell Liberty.

Constraints at 8 ns
-------------------

``scripts/speed_grade_constraints.py`` copies ``constraints/`` into the run
folder and makes the substitutions below. Each line must match exactly
once, and a 10 left in any other line of code stops the copy, except the
board's 10 pF load. The copy is the only change: port budgets, uncertainty,
derates and loads stay as committed.

==============================  ====  ======================================================  ===========
File                            Line  Constraint                                              10.0 to
==============================  ====  ======================================================  ===========
melanite/clocks_mission.sdc     4     ``create_clock -name clk -period``                      8.0
melanite/clocks_mission.sdc     8     ``create_clock -name link${link}_clk -period``          8.0
melanite/async.sdc              5     ``set_max_delay`` from ``rst_n``                        8.0
melanite/async.sdc              10    ``set_max_delay`` from ``sync``                         8.0
melanite/ports_mission.sdc      34    ``set_max_delay`` from ``spi_cs_n``, 45 + 10            45 + 8.0
melanite/ports_mission.sdc      46    ``set_max_delay`` link clocks to ``clk``                8.0
melanite/ports_mission.sdc      51    ``set_max_delay`` ``clk`` to link clocks                8.0
melanite/ports_mission.sdc      60    ``set_max_delay`` ``spi_sclk`` to ``clk``               8.0
melanite/ports_mission.sdc      67    ``set_max_delay`` ``clk`` to ``spi_sclk``               8.0
lane/func.sdc                   4     ``create_clock -name clk -period``                      8.0
lane/bist.sdc                   6     ``create_clock -name clk -period``                      8.0
==============================  ====  ======================================================  ===========

The shift constraints keep their 40 ns clock. They source the reset and
sync bounds of ``async.sdc``, so these are 8 ns in shift too, as the
committed file gives one bound for every mode.

These figures are written in ns and were kept, although they are shares of
the old period and need a decision for the speed grade:

* the lane's port budgets (``constraints/lane/ports.sdc``): 6.0 ns of the
  period to the top, 0.2 ns minimum input, 6.0 and 0.0 ns for outputs, which
  leaves the lane 2.0 ns of an 8 ns period instead of 4.0 ns,
* the link input delays of 4.0 ns (max) and 1.0 ns (min) after the link
  clock, which leave 4.0 ns instead of 6.0 ns to the receiving register,
* the output window of 1.0 ns around ``out_clk`` (``-max -1.0``,
  ``-min 1.0``).

The ``irq`` output delay of 0.0 ns counts from ``clk`` and so follows the
period.

Results
-------

Setup includes recovery, clock gating and output checks. Failing endpoints
are counted once, at their worst path. Bist gives the func figures in every
row, since both modes read the same constraints at both levels.

=====  =====  ======  =========  ========  ======  ========  =====  ======
Level  Mode   Corner  Setup WNS  TNS       Fail    Hold WNS  TNS    Fail
=====  =====  ======  =========  ========  ======  ========  =====  ======
lane   func   slow    -0.640     -49.945   144     +0.109    0      0
lane   func   typ     +0.481     0         0       +0.078    0      0
lane   func   fast    +0.904     0         0       +0.048    0      0
lane   bist   slow    -0.640     -49.945   144     +0.109    0      0
lane   bist   typ     +0.481     0         0       +0.078    0      0
lane   bist   fast    +0.904     0         0       +0.048    0      0
lane   shift  slow    +31.360    0         0       +0.109    0      0
lane   shift  typ     +32.481    0         0       +0.078    0      0
lane   shift  fast    +32.904    0         0       +0.048    0      0
top    func   slow    -1.471     -106.454  145     +0.198    0      0
top    func   typ     +0.350     0         0       +0.145    0      0
top    func   fast    +0.438     0         0       +0.081    0      0
top    bist   slow    -1.471     -106.454  145     +0.198    0      0
top    bist   typ     +0.350     0         0       +0.145    0      0
top    bist   fast    +0.438     0         0       +0.081    0      0
top    shift  slow    +2.583     0         0       +0.243    0      0
top    shift  typ     +4.653     0         0       +0.145    0      0
top    shift  fast    +5.860     0         0       +0.065    0      0
flat   func   slow    -1.471     -293.607  585     +0.109    0      0
flat   func   typ     +0.350     0         0       +0.078    0      0
flat   func   fast    +0.438     0         0       +0.048    0      0
flat   bist   slow    -1.471     -293.607  585     +0.109    0      0
flat   bist   typ     +0.350     0         0       +0.078    0      0
flat   bist   fast    +0.438     0         0       +0.048    0      0
flat   shift  slow    +2.583     0         0       +0.109    0      0
flat   shift  typ     +4.653     0         0       +0.078    0      0
flat   shift  fast    +5.860     0         0       +0.048    0      0
=====  =====  ======  =========  ========  ======  ========  =====  ======

Only the slow corner fails, and only setup. Hold gives the figures of
10 ns at every level, mode and corner, and meets everywhere.
Shift loses 2.0 ns to the 8 ns reset bound and still meets.

At the top, the lanes' timing views also carry a minimum period of their
clock pin, 9.050 ns at slow (5.853 typ, 3.996 fast). At 8 ns each
``u_laneN/clk`` fails that check by 1.050 ns at slow, in func and bist. It
is not among the setup figures above, and sign-off checks it
(``min_period``). Whether views written from the lane at 8 ns carry another
figure was not tried.

Failing setup endpoints by cause
--------------------------------

Each failing endpoint is given the cause of its worst path, by the path's
start and end:

* cross-level (flat): start and end in different levels (a lane or the top),
* lane boundary: at the top, a path into or out of a lane's timing view; in
  the lane alone, a path from or to a lane port against its budget,
* SRAM reads: a path from an SRAM output (``A_DOUT``),
* SRAM address and control: a path into an SRAM input,
* clock gate enables: a path into a clock gate's ``GATE``,
* otherwise the unit of the startpoint: ``u_position``, ``u_lookup``,
  ``u_correct`` and ``u_singles`` are lane arithmetic, ``u_memory_port``,
  ``u_spi_slave``, ``u_reg_block`` and ``u_bist_ctrl`` SPI and registers,
  ``u_merge`` merge, ``u_coinc_window.u_pair_fifo`` pair FIFO, the rest of
  ``u_coinc_window`` window, ``u_out_link`` output link and CRC.

The link pins and the link receivers (``u_rx0`` to ``u_rx3``) fail as a
group of their own, link inputs, because they are too many for other.
Other is empty, and no hold endpoint fails. All figures are at the slow
corner in func. Bist gives the same, and no other mode or corner fails.

=========================  =====================  =====================  =====================
Cause                      Lane: count, worst,    Top: count, worst,     Flat: count, worst,
                           TNS (ns)               TNS (ns)               TNS (ns)
=========================  =====================  =====================  =====================
SRAM reads                 15, -0.384, -3.37      \-                     60, -0.384, -13.49
SRAM address and control   0 (worst +2.353)       \-                     0 (worst +2.353)
lane arithmetic            93, -0.640, -42.36     \-                     372, -0.640, -169.45
merge                      \-                     100, -1.471, -85.90    100, -1.471, -85.90
window                     \-                     2, -0.418, -0.60       2, -0.418, -0.60
pair FIFO                  \-                     8, -1.385, -9.96       8, -1.385, -9.96
output link and CRC        \-                     0 (worst +0.138)       0 (worst +0.138)
link inputs                \-                     34, -0.449, -9.40      34, -0.449, -9.40
SPI and registers          0 (worst over 1 ns)    1, -0.596, -0.60       1, -0.596, -0.60
clock gate enables         0 (2 from ports,       0 (worst +0.007)       0 (worst +0.007)
                           counted as boundary)
lane boundary              36, -0.267, -4.21      0 (worst +0.449)       \-
cross-level                \-                     \-                     8, -0.700, -4.21
other                      0                      0                      0
Total                      144, -0.640, -49.95    145, -1.471, -106.45   585, -1.471, -293.61
=========================  =====================  =====================  =====================

A cause without a failing endpoint gives its least slack in brackets where
it is under 1.0 ns. The output link's is that of the output pins, which is
timed against ``out_clk`` on the launching edge and does not change with the
period. The clock gate enable at +0.007 ns is the window's pick gate
(``u_coinc_window.u_pick_gate``), from the same ``lower_bound`` registers as
the window's failing paths.

The flat counts are the lane's SRAM reads and arithmetic four times over,
the top's, and the cross-level paths. The lane's boundary paths meet flat,
and every lane's worst slacks flat equal those of the lane alone to the
third decimal.

The worst path of each cause breaks down as below (slow, func, in ns). The
start is the arrival at the startpoint's output: the launch clock and the
register's clock-to-output, an SRAM's clock-to-output, or a port's input
delay. The data path runs from there to the endpoint. The skew is the
launch clock's arrival at its register less the capture clock's, less the
common path's credit, and is left out where a port launches. The 0.3 ns
setup uncertainty and the setup time come on top.

=========================  =====  ======  =========  ========  ======  ======
Cause                      Level  Start   Data path  Capture   Skew    Slack
=========================  =====  ======  =========  ========  ======  ======
merge                      top    3.275   8.284      2.544     +0.091  -1.471
pair FIFO                  top    3.401   8.265      2.612     +0.024  -1.385
cross-level                flat   4.000   4.329      2.196     \-      -0.700
lane arithmetic            lane   1.792   7.444      1.175     +0.087  -0.640
SPI and registers (irq)    top    3.344   4.953      \-        \-      -0.596
link inputs                top    4.000   5.182      1.373     \-      -0.449
window                     top    3.375   7.234      2.652     +0.086  -0.418
SRAM reads (map)           lane   8.521   0.368      1.180     -0.270  -0.384
lane boundary              lane   7.293   1.138      0.725     \-      -0.267
=========================  =====  ======  =========  ========  ======  ======

Causes in detail
----------------

**Merge** (100 endpoints, -1.471 ns). Every path starts at a read pointer of
one of the four input FIFOs (``u_merge.g_lane[N].u_fifo.read_pointer``) and
ends at the forwarded single (42 ``fwd_single`` bits and its valid, epoch and
late flags), the last time, age, epoch and valid registers (34), the FIFOs'
read pointers (12) and the credits and status (9). It is the four-way pick: the
pointer selects each FIFO's head, the heads are compared, and the winner is
muxed and loaded in one cycle. The data path takes 8.28 ns from the
pointer's output::

    2.8128 ^ u_merge.g_lane[2].u_fifo.read_pointer[0]$_DFFE_PN0P_/CLK
    3.2754 v u_merge.g_lane[2].u_fifo.read_pointer[0]$_DFFE_PN0P_/Q
   11.5598 v u_merge.fwd_single[11]$_DFFE_PP_/D
   10.5442 ^ u_merge.fwd_single[11]$_DFFE_PP_/CLK
   10.0884   data required time
   -1.4714   slack (VIOLATED)

**Pair FIFO** (8 endpoints, -1.385 ns). The pair FIFO's read pointer selects
an entry, and the out link loads its first word (``u_out_link.words_rest[0]``
to ``[7]``) in the same cycle: 8.27 ns from the pointer's output. The CRC
and the output pins themselves meet.

**Lane arithmetic** (93 endpoints a lane, -0.640 ns). 90 endpoints are the
restoring division steps of ``u_position`` (``remainder_*_s2``,
``remainder_*_s3`` and the quotient bits), from the previous stage's total
and front sums: 7.44 ns from the register's output. Three are the gain
multiply in ``u_correct`` (``product_*_s9`` from ``u_lookup.cal_word``,
-0.351 ns).

**SRAM reads** (15 endpoints a lane, -0.384 ns). Only the crystal map
(``u_lookup.u_map``, 1024x16) fails, into its capture register
``u_lookup.map_word``. The macro's clock-to-output is 7.564 ns at slow with
the late derate, and 0.37 ns of logic and wire follow it::

    0.9568 ^ u_lookup.u_map.u_macro/A_CLK (RM_IHPSG13_1P_1024x16_c2_bm_bist)
    8.5207 ^ u_lookup.u_map.u_macro/A_DOUT[6]
    8.8883 ^ u_lookup.map_word[6]$_DFF_P_/D
    9.1804 ^ u_lookup.map_word[6]$_DFF_P_/CLK
    8.5040   data required time
   -0.3844   slack (VIOLATED)

**Link inputs** (34 endpoints, -0.449 ns). Each link pin is valid 4.0 ns
after its clock, and the receiving register ``u_rxN.data_in`` or
``frame_in`` is clocked about 1.37 ns after the link clock's pin, which
leaves the input path 4.73 ns after uncertainty and setup. The pad takes
0.89 ns, and hold delay cells take most of the rest: they were put in for
the minimum input delay of 1.0 ns against that clock insertion, and at slow
seven of them take 4.04 ns. 34 of the 36 link pins fail::

    4.2537 v link0_frame (in)
    5.1455 v u_pad_ring.u_pad_link0_frame/p2c (sg13g2_IOPadIn)
    5.8814 v hold18542/X (sg13g2_dlygate4sd3_1)
           ... five more sg13g2_dlygate4sd3_1 and one sg13g2_buf_1
    9.1818 v u_rx0.frame_in$_DFF_PN0_/D
    9.3735 ^ u_rx0.frame_in$_DFF_PN0_/CLK
   -0.4494   slack (VIOLATED)

**Cross-level** (8 endpoints, -0.700 ns). These are the scan inputs muxed
onto ``linkN_data[0]`` and ``[1]``, which reach the lanes' scan flops
(``SCD`` of ``u_singles.sg_data[8]`` and ``u_position.numerator_x_s1[0]``).
In func the bound of 8 ns from the link clocks to ``clk`` times them from the
link input delay of 4.0 ns, which leaves 3.63 ns after uncertainty and
setup, and the pad, buffers and three hold delay cells take 4.33 ns. No
functional path across a lane pin fails.

**Lane boundary, lane alone** (36 endpoints, -0.267 ns). 33 are the
recovery checks from ``rst_n`` into the lane's reset flops, two are clock
gate enables from ports (``bist_addr[8]`` into ``u_gate_bist``,
``cfg_e_low[7]`` into ``u_gate_config``), and one is a BIST register from
``bist_addr[8]`` (-0.005 ns). They fail against the committed
input budget of 6.0 ns, which leaves the lane 2.0 ns, and the clock gates
take their enable at their own clock pin, about 0.57 ns before the lane's
mean register arrival from which the budget counts. At the top and flat the
same paths meet, so they ask for new budgets, not for logic.

**SPI and registers** (1 endpoint, -0.596 ns): ``irq`` from
``u_reg_block.irq``, which must settle within one core period at the pin.
The register's clock arrives at 2.79 ns and the pad takes 4.95 ns into the
board's 10 pF. **Window** (2 endpoints, -0.418 ns): from
``u_coinc_window.lower_bound`` to the multiple-hit flag ``st_multiple`` and
``multiple_q``. No other window endpoint fails.

SRAM clocks at slow
-------------------

The table gives each SRAM's worst read path in the lane alone at slow, with
the clock pin arrival, the macro's clock-to-output as the timer reports it
(late derate included), and the clock arrival at the capture register. The
last columns give the worst setup and hold slack into the macro's inputs,
which a clock advance spends on setup and gains on hold, and the worst hold
slack of its read data, which the advance spends.

================  ==========  ===============  ========  ========  =============  ============  =========
SRAM              Clock pin   Clock to output  Capture   Read      Inputs setup   Inputs hold   Read hold
                  (ns)        (ns)             (ns)      slack     (ns)           (ns)          (ns)
================  ==========  ===============  ========  ========  =============  ============  =========
map, 1024x16      0.957       7.564            1.180     -0.384    +3.289         +0.174        +6.539
calibration,      0.464       5.613            1.162     +2.482    +3.526         +0.109        +4.265
256x48
singles buffer,   0.500       6.824            1.199     +1.278    +2.353         +0.122        +5.337
512x64
================  ==========  ===============  ========  ========  =============  ============  =========

At fast the clock pins arrive at 0.197 to 0.406 ns and the capture
registers at 0.496 to 0.511 ns. The clock-to-output is 2.052 to 2.784 ns,
the read data hold slack +1.490 to +2.365 ns and the input hold slack
+0.048 to +0.053 ns. Flat, every SRAM clock pin and register arrives
1.18 to 1.23 ns later (the lane's clock pin), with the same slacks. The map
clock arrives 0.22 ns before its capture registers and the other two SRAMs
0.70 ns before theirs, within release 1.2's 0.42 to 0.97 ns for SRAM clock
pins and 1.10 to 1.38 ns for lane registers.

With the PDK's cell Liberty
---------------------------

Synthesis, the layout and the lanes' timing views read the PDK's cell
Liberty, while the sessions above read the flow platform's copy, as
sign-off does. The same target was therefore run with the PDK's cells
(``speed_cells`` set to ``$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib``
on the command line) at both periods: run ``speed-grade-8ns-pdk`` at 8 ns
and run ``speed-grade-10ns-pdk`` at 10 ns, on the same inputs.

=====  ==============  ===================  ===================
Level  Figure          10 ns, PDK's cells   8 ns, PDK's cells
=====  ==============  ===================  ===================
lane   setup, slow     +0.951               -1.049 (159 ends)
lane   hold, fast      +0.041               +0.041
top    setup, slow     +0.130               -1.859 (148 ends)
top    hold, fast      +0.062               +0.062
flat   setup, slow     +0.130               -1.859 (616 ends)
flat   hold, fast      +0.041               +0.041
=====  ==============  ===================  ===================

At 10 ns release 1.2 meets setup and hold at every level, mode and corner
with either library. At 8 ns the PDK's cells move the lane's worst path from
-0.640 to -1.049 ns (lane arithmetic, 100 endpoints, and the map reads at
-0.402 ns), the pair FIFO to the CRC byte from -1.385 to -1.859 ns, the
merge from -1.471 to -1.752 ns and the window from -0.418 to -0.645 ns, and
the window's pick gate enable fails by 0.219 ns. The lanes' minimum period
of 9.050 ns at slow equals 8 ns less the lane's worst slack with the PDK's
cells, so the views carry that library's timing.

Excerpts
--------

``runs/lane/speed-grade-8ns-summary.txt`` and
``runs/melanite/speed-grade-8ns-summary.txt`` hold the summary table, the
causes and the worst path of each cause at each level, excerpted from
``build/speed8/period_8.0/report.txt``.

Checks of the scripts
---------------------

The figures above come from the committed scripts, run at 8 ns and at
10 ns, each into an empty folder.

Each script was seen to fail on a bad input. The constraints copy stopped
with exit 1 on a copy of ``constraints/`` whose ``sync`` bound read ``10``
instead of ``10.0`` and which had an added bound of 10.0 ns (the expected
line found 0 times, and both 10s left named by file and line), and on one
whose ``lane/func.sdc`` held its clock line twice (found 2 times). The
grouping stopped on a slack that read ``VIOLATED`` in ``endpoints.tsv``, on a
missing ``summary.txt``, on a summary line it could not parse, on a missing
path report for the listed causes, and on an unannotated driver that is no
spare or tie cell. ``make speed-grade-timing`` with the lanes' views pointed
at a missing folder stopped every session that needs them and ended with
exit 2.

Not run or not checked
----------------------

* Sign-off itself was not run at 8 ns, so its port budget, register skew,
  slew, capacitance and pulse width checks at 8 ns are not known. Of its
  period checks, only the lanes' minimum period above was read.
* The lane's views were not written again at 8 ns, so the top reads the
  views of 10 ns. Their arcs do not depend on the period, but their minimum
  period does.
* The lane timed alone and flat reads the hand-off views' parasitics, which
  are 0.03 ns from the sign-off's at most.
* Crosstalk is not analysed, as at 10 ns.
