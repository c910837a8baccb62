hr-first-pass
=============

Melanite-CP HR (``GRID_BITS`` 6, ``lane_hr`` and ``melanite_hr``) went
through its first full pass at both levels: routed, streamed to GDS with seal
ring and fill, signed off in func, bist and shift at every corner, timed flat
and put through the project's checks. Both levels ended SIGNOFF PASS.

The lane's figures are those of run ``release-2.0-signoff-1``, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit e05d50e, and the chip's
those of run ``release-2.0-record``, ``make PART=hr melanite-signoff
SIGNOFF_FLAGS=--record`` at commit f09032f on the same build, unless a line
names another run. Report lines are kept in
``runs/lane_hr/release-2.0-signoff.txt``,
``runs/melanite_hr/release-2.0-signoff.txt`` and
``runs/melanite/release-2.0-checks.txt``.

Runs
----

In run ``release-2.0-signoff-1`` ``lane_hr`` passed 30 checks with its figures
recorded. ``melanite_hr`` passed every check but ``record``, since the chip's
make target did not yet hand ``SIGNOFF_FLAGS`` to the sign-off command and
``runs/signoff.csv`` had no row for it::

    SIGNOFF FAIL melanite_hr (not signed off): 30 passed; failed: record; not applicable: lock, frozen, rebuilt

HR's half of the clock tree report failed in that run because the record run
emptied ``build/signoff/melanite_hr`` while it read it::

    clock_tree: FAIL flat shift slow_1p08V_125C: Error: clock_tree.tcl, 59 clock_tree: no parasitics build/signoff/melanite_hr/parasitics/slow_1p08V_125C.spef

In run ``release-2.0-record`` the chip ended SIGNOFF PASS with 30 checks in
45 minutes, and ``make PART=hr clock-tree-report`` and ``make PART=hr
power-breakdown`` passed on its reports. ``runs/signoff.csv`` took these
figures in commit b2662c8. In the confirming run ``release-2.0-signoff``,
``make signoff`` in a clean checkout of b2662c8, all 21 checks passed in 62
minutes, with SIGNOFF PASS for ``lane_hr`` and ``melanite_hr`` (31 checks
each, ``record`` among them) and the same figures.

Project checks
--------------

Every project check on HR passed in run ``release-2.0-signoff-1``, apart from
the clock tree report above:

* Floorplan, supply pads and TopMetal2 spacing: chip utilization 53.2%
  (52% +- 3), keep-out empty, 12 core supply pads joined to the ring, no
  TopMetal2 pair closer than 5 um along over 50 um.
* Scan shift through all eight chains of the final netlist, 1,410 to 1,411
  flops a chain (spread 0.07%).
* BIST on the final netlist in 10,266 cycles to done, with the planted fault
  read back.
* The testbench on the final netlist at 10/10, 8/8 and 8/10 ns.
* The four-state reset check, with no control output unknown after reset.
* Flat timing in every mode at slow and fast.

Timing
------

Sign-off found no failing line in any class. The worst figures by level,
from ``report.json`` and the timing reports at slow in func (bist the same):

==================================  ==================================  ==========
Path                                Endpoint                            Slack ns
==================================  ==================================  ==========
lane, dividers                      ``u_position.remainder_x_s3[2]``    +0.380
lane, map read (review H7)          ``u_lookup.map_word[10]``           +0.423
lane, entry select                  ``u_memory_port.request_waiting``   +1.327
lane, entry into calibration addr.  ``u_lookup.u_cal.u_macro/A_ADDR``   +3.372
lane, hold at fast                  ``u_lookup.u_cal.u_macro``          +0.010
top, window pick                    ``u_coinc_window.u_pick_gate``      +0.091
top, output pins                    ``out_data[13]``                    +0.098
top, link inputs                    ``link3_data[1]``                   +0.221
top, hold at fast (shift)           \-                                  +0.056
flat, setup and hold at slow        \-                                  +0.091, +0.103
flat, setup and hold at fast        \-                                  +0.412, +0.041
==================================  ==================================  ==========

The map read keeps +0.423 ns, over the +0.27 ns that review case H7 gave
with Melanite-CP's clock advance. The HR lane's tree step sizes the advance
from the 1024 x 64's tables and set it to 0 ns, because the capture flops sit
behind their own clock gate and get their clock 0.687 ns after the macro's
pin. The macro's derated clock-to-output is 7.681 ns::

    0.6088 ^ u_lookup.u_map.g_macro.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    8.2895 ^ u_lookup.u_map.g_macro.u_macro/A_DOUT[10] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    0.4231   slack (MET)

The sign-off reports list only the worst paths of each group, so the entry
select was timed in an OpenROAD session of its own on the sign-off's layout,
slow parasitics and constraints, which repeats the sign-off's worst setup
(+0.3805 ns) and hold (+0.1283 ns). The worst path starts at the select flop
``u_lookup.g_entry.entry_s6[0]``, picks the entry and its valid bit and ends
in the SPI access arbitration. From the capture flops into the calibration
address it keeps +3.372 ns, so the select needs no cycle of its own and the
lane stays 13 cycles.

The lane's hold at fast is only +0.010 ns, into the calibration memory from
its BIST address register (``u_lookup.u_cal_bist.pin_addr[0]``). It meets the
limit, with less margin than Melanite-CP's lane (+0.038 ns).

Targets missed
--------------

Sign-off passed, and four project targets are missed. They stand in
``tb/pending``.

* Core power is 33.10 mW at the 8 ns workload (the chip's 86.105 mW less
  53.000 mW of pads) against HR's own 32.8 mW target. Each lane counts at its
  own testbench's activity (4.10 mW), whose sustained run reads the map about
  twice as often as the chip's workload. The 1024 x 64's extra read energy
  therefore costs 1.69 mW a lane there against the plan's 0.82 mW.
* Skew among the top's registers is 0.780 ns against 0.35 ns.
* Skew among all registers flat is 1.009 ns against 0.50 ns.
* The latest clock arrival flat is 3.382 ns against 2.6 ns.

The clock tree figures have the causes of Melanite-CP's
(``runs/melanite-rebuild.rst``) on a die about 550 um taller.

HR beside Melanite-CP
---------------------

==========================  ==========================  ==========================
Figure                      Melanite-CP                 HR
==========================  ==========================  ==========================
lane outline                883.68 x 699.30 um          920.16 x 979.02 um
lane cells, cell area       4,950, 141,454 um2          5,244, 148,901 um2
lane setup, hold at fast    +0.430, +0.038 ns           +0.380, +0.010 ns
lane power                  2.825 mW                    4.100 mW
die                         2,944 x 2,463 um            3,007 x 3,011 um
chip cells, all levels      37,012                      38,230
top setup, hold             +0.056, +0.063 ns           +0.091, +0.056 ns
hold buffers at the top     585                         1,032
chip power, core            79.52 mW, 27.43 mW          86.11 mW, 33.10 mW
static IR drop, top         0.458% VDD, 0.427% VSS      0.632% VDD, 0.637% VSS
scan chains                 1,382 to 1,383 flops        1,410 to 1,411 flops
BIST cycles                 10,266                      10,266
chip mutants                29 of 30, 18 of 20          29 of 30, 18 of 20
chip lines, branches        1,032, 337 of 338           1,036, 337 of 338
DRC, LVS                    pass, no waiver             pass, no waiver
==========================  ==========================  ==========================

Not checked
-----------

HR has no outline goal yet, so sign-off's ``goals`` held only the pair rate
and the BIST length. The lanes' power at the chip's workload was not
measured. The cause of the lane's small hold margin and of the 1,032 hold
buffers at the top was not read from the paths. The layout was not simulated
with timing, and the sign-off's DRC leaves out the kit's extra rules.
