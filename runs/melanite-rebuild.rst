melanite-rebuild
================

Release 2.0 rebuilds Melanite-CP from the RTL that it shares with HR, with
``GRID_BITS`` at 5, ``ID`` revision 4 and ``SYNC_GUARD`` resetting to 240.
Every level was synthesized, laid out and signed off anew against the
unchanged limits of ``signoff/lane.toml`` and ``signoff/melanite.toml``.
Release 1.4 was a metal change on release 1.3's database, so this is the
first full layout of Melanite-CP since release 1.3.

The lane's figures are those of run ``release-2.0-signoff-1``, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit e05d50e, and the chip's
those of run ``release-2.0-record``, ``make PART=cp melanite-signoff
SIGNOFF_FLAGS=--record`` at commit f09032f on the same build, unless a line
names another run. The layout flow is deterministic, so both runs signed off
the same layouts. Release 1.4's figures are those of ``runs/release-1.4.rst``
with the PDK's cell Liberty. Report lines are kept in
``runs/lane/release-2.0-signoff.txt``, ``runs/melanite/release-2.0-signoff.txt``
and ``runs/melanite/release-2.0-checks.txt``.

Runs
----

``release-2.0-signoff-1``
  Every level was built from an empty ``build/`` and 17 of the 21 project
  checks passed in 58 minutes. The lane ended SIGNOFF PASS with 30 checks and
  its figures recorded. The chip passed every check but ``record``, because
  the chip's make target did not yet hand ``SIGNOFF_FLAGS`` to the sign-off
  command, so its rows of ``runs/signoff.csv`` were still release 1.4's::

      SIGNOFF FAIL melanite (not signed off): 30 passed; failed: record; not applicable: lock, frozen, rebuilt

  The clock tree report and the power breakdown also failed, because the
  record runs below were started while they ran and emptied the sign-off
  folder that they read::

      power_breakdown: FAIL melanite: can't read the figures of build/signoff/melanite/report.json: [Errno 2] No such file or directory: 'build/signoff/melanite/report.json'

``release-2.0-record``
  Commit f09032f makes the chip target pass ``SIGNOFF_FLAGS``. The chip's
  sign-off on the same build then ended SIGNOFF PASS with 30 checks in
  40 minutes, and ``make PART=cp clock-tree-report`` and ``make PART=cp
  power-breakdown`` passed on its reports. ``runs/signoff.csv`` took these
  figures in commit b2662c8.

``release-2.0-signoff``
  ``make signoff`` in a clean checkout of b2662c8 ran all 21 checks in 62
  minutes and passed every one: SIGNOFF PASS for ``lane``, ``lane_hr``,
  ``melanite`` and ``melanite_hr`` (31 checks each, ``record`` among them,
  with the figures of the runs above to the last digit given).

Timing
------

Setup is timed at slow with 5% OCV and 0.3 ns of uncertainty, hold with
0.05 ns. Bist gives the same figures as func at every corner. The top's
figures are those of ``report.json`` (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``), the port paths those of the timing reports
under ``build/signoff/melanite/timing/func/slow_1p08V_125C``, and the flat
figures those of ``make PART=cp melanite-flat-timing`` in run
``release-2.0-signoff-1``.

======================================  ===============  ===============
Level, corner, check (ns)               Release 1.4      Release 2.0
======================================  ===============  ===============
lane, slow, setup (map read)            +0.430           +0.430
lane, slow, hold                        +0.134           +0.134
lane, fast, hold                        +0.038           +0.038
top, slow, worst internal setup         +0.169           +0.056
top, slow, setup at the output pins     +0.126           +0.128
top, slow, setup at the link inputs     +0.253           +0.228
top, slow, hold                         +0.134           +0.151
top, typical, setup and hold            +0.341, +0.140   +0.343, +0.156
top, fast, setup and hold               +0.433, +0.063   +0.433, +0.065
top, slow, shift setup and hold         +1.717, +0.263   +1.918, +0.277
top, typical, shift setup and hold      \-               +4.295, +0.152
top, fast, shift setup and hold         \-, +0.062       +5.655, +0.063
flat, slow, setup and hold              +0.126, +0.097   +0.056, +0.097
flat, fast, setup and hold              +0.433, +0.044   +0.433, +0.044
======================================  ===============  ===============

The lane's figures equal release 1.4's lane's, its cell area and wire
length included. No level, mode or corner has a failing endpoint. The output
pins keep +0.128 ns (``out_frame``), and the worst hold at fast is
``u_coinc_window.st_overflow`` into the register block (+0.065 ns).

Two slacks are lower than release 1.4's. The worst internal setup is now the
merge's take, from ``u_merge.g_lane[2].u_fifo.read_pointer[0]`` through the
head comparison (a chain of about 30 cells, most of them ``sg13g2_a221oi_1``)
to ``u_merge.g_lane[0].u_fifo.read_pointer[1]``::

    Startpoint: u_merge.g_lane[2].u_fifo.read_pointer[0]$_DFFE_PN0P_
    Endpoint: u_merge.g_lane[0].u_fifo.read_pointer[1]$_DFFE_PN0P_
                                            0.0561   slack (MET)

The path was not read further against release 1.3's placement, so its cause
is open. It is met and no target names it.

The link inputs have +0.228 ns (``link2_data[1]`` into ``u_rx2.data_in[1]``)
against release 1.4's +0.253 ns. The ECO's functional session repairs hold on
the link pins with ``test_mode`` free, where ``clk`` reaches the receivers
through their test multiplexers, so it adds hold cells that only the shift
mode's clock path needs. The link clock delay that pays for them is 1.0 ns
(four ``sg13g2_dlygate4sd2_1``, 1.132 ns) against release 1.4's 0.8 ns. The
delay lies ahead of each test multiplexer, so scan shift is unchanged. Both
figures stand in ``tb/pending``.

Figures
-------

=========================  ==========================  ==========================
Figure                     Release 1.4                 Release 2.0
=========================  ==========================  ==========================
BIST cycles to done        10,266                      10,266 (bench 10,265)
core power, 8 ns workload  27.37 mW (chip 79.46 mW)    27.43 mW (chip 79.52 mW)
lane power                 2.825 mW                    2.825 mW
static IR drop, top        0.453% VDD, 0.416% VSS      0.458% VDD, 0.427% VSS
static IR drop, lane       0.024%                      0.024%
scan chains                8, 1,382 to 1,383 flops     8, 1,382 to 1,383 flops
chip utilization (routed)  53.1%                       53.1%
die                        2,944 x 2,463 um            2,944 x 2,463 um
top cells (synthesis)      18,623                      18,652
top cell area              581,706 um2                 583,313 um2
hold buffers at the top    456                         585
chip mutants               28 of 30, 17 of 20          29 of 30, 18 of 20
lane mutants               27 of 30, 20 of 20          27 of 30, 20 of 20
chip lines, branches       \-                          1,032 of 1,032, 337 of 338
DRC, LVS                   pass, no waiver             pass, no waiver
=========================  ==========================  ==========================

Core power is the chip's sign-off power less the pad group of the power
breakdown (79.521 less 52.088 mW) and stays under the 29.5 mW target. The
die meets its outline goal (7.2511 against at most 7.26 mm2). BIST took
10,266 cycles on the final netlist (``make PART=cp bist-final``) with the
planted fault read back, and the sign-off testbench counted 10,265. The one
branch left uncovered is ``rtl/top/spi_slave.sv`` line 141.

The top has 585 hold buffers against release 1.4's 456 and release 1.2's 525
(``clock_cells`` lines of the power breakdown). The functional and shift
sessions of the ECO add about as many as before (205 and 185), and the fast
sessions add 157 and 38. Which paths take the extra ones was not read.

Clock tree targets
------------------

The three clock tree targets stay missed, as in release 1.4
(``make PART=cp clock-tree-report``, derated, at slow):

===============================  ========  ===========  ===========
Target                           Goal      Release 1.4  Release 2.0
===============================  ========  ===========  ===========
skew among the top's registers   0.35 ns   0.701 ns     0.591 ns
skew among all registers, flat   0.50 ns   0.871 ns     0.887 ns
latest clock arrival, flat       2.6 ns    2.973 ns     3.169 ns
===============================  ========  ===========  ===========

The lanes' pins and insertion put every top register at about 2.3 ns or
later, where the 5% derates alone add about 0.26 ns of skew, and the gated
groups of the pair FIFO and the window add three to four tree levels after
their gates. The three figures stand in ``tb/pending``.

Function and equivalence
------------------------

Sign-off's ``equiv`` and ``rtl`` passed, with 8 of 17,281 compare points (the
output link's CRC) resting on 20,000 random cycles as before. The lane and
the chip top were also proved equal to release 1.4's patched RTL with the
revision set to 3 (``make release-1.4-equiv``, see
``runs/release-1.4-equivalence.rst``). The four-state reset check, the scan
shift through all eight chains, the testbench on the final netlist at every
clock set with the lanes as RTL and as their netlist, the floorplan,
supply-pad and TopMetal2 spacing checks, the idle expiry sweep and the
mutant tests all passed in run ``release-2.0-signoff-1``.

Not checked
-----------

The layout was not simulated with timing and no tester pattern was run. The
cause of the lower merge slack and of the added hold buffers was not read
from the paths. The sign-off's DRC leaves out the kit's extra rules at this
size. The clock tree report and the power breakdown of run
``release-2.0-signoff-1`` failed on an emptied folder, and their figures
above come from the reruns of run ``release-2.0-record``.
