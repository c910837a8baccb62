Melanite-CP integration notes
=============================

Melanite-CP is delivered as one chip with its pad ring, seal ring and fill.
The chip top ``melanite`` holds four copies of the hardened lane ``lane``.
These notes list what the build hands over and what you must keep when you
place the chip or reuse the lane.

Hand-off views
--------------

``make views`` builds every view from a clean checkout. Nothing below is
committed, because each file is rebuilt from the sources.

=====================  =====================================  =========================================
View                   Lane                                   Chip
=====================  =====================================  =========================================
GDS                    ``build/lane/lane.gds``                ``build/melanite/melanite.gds``
LEF abstract           ``build/lane/abstract/lane.lef``       \-
Liberty, per corner    ``build/lane/abstract/lane_*.lib``     \-
Netlist                ``build/lane/abstract/lane.v``         ``build/melanite/eco.v``
SPEF, per corner       ``build/lane/abstract/lane_*.spef``    the sign-off run's extraction,
                                                              ``build/signoff/melanite/parasitics/``
SDC, per mode          ``constraints/lane/*.sdc``             ``constraints/melanite/*.sdc``
=====================  =====================================  =========================================

The lane's Liberty is written at each corner in a session of its own, so the
fast view carries the fast clock-to-output delay and hold at the chip is
timed correctly.

Lane
----

The lane is placed four times. Lanes 0 and 1 stand in the west column in
orientation N, and lanes 2 and 3 are mirrored about the vertical axis (FN),
so the event pins always face their link pads and the single, control and
clock pins face the center.

* The lane's supply pins are its TopMetal1 straps (``VDD``, ``VSS``). Join
  them from TopMetal2. Inside the lane, Metal5 straps cross the SRAM supply
  pins.
* Signals inside the lane use Metal2 to Metal5. TopMetal1 is left to the
  supply straps, so the chip may route over the lane only on TopMetal2.
* Every lane port is registered at the lane boundary. The lane's
  constraints give the chip 6.0 ns of the period for each port, from a flop
  up to about 1 mm away.
* The lane's share of the static IR drop limit is 1%, and the chip's own
  share is 2%.
* The lane's two scan chains are ports (``scan_in[1:0]``, ``scan_out[1:0]``).
  The chip stitches one eighth of its own flops in front of each lane chain.

Clocks
------

``clk`` enters at the south edge. The chip's tree balances its own flops
against the four lane clock pins, using each lane's insertion delay from its
timing view. Each link clock stays local to its receiver beside the link
pads, and ``spi_sclk`` clocks only the SPI shift logic. ``out_clk`` leaves
through a delay cell beside its pad, chosen to match the clock-to-output
delay of the output flops, and the cell and every output flop hang on one
balanced branch of the tree.

Test mode
---------

With ``test_mode`` = 1 the link and SPI domains run on ``clk``, the reset
synchronizers are bypassed and every clock gate is enabled. Scan chain c
enters on ``link{c/2}_data[c%2]`` and leaves on ``out_data[c]``. The chain
tails pass through the output pad flops, so in test mode each chain is one
flop longer than its scan cells.
