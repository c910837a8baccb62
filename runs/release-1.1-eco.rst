Release 1.1 metal change
========================

Release 1.1 is made by ``make melanite-metal-eco``, a scripted stage on the
routed base database (``build/melanite/eco.odb``). It adds, removes and
moves no cell. The lane stays the base's lane. Figures are those of the
working build at commit 99b56aa (run ``release-1.1-eco``) unless a line
names the clean-checkout run.

What the change uses
--------------------

The revision field of ``ID`` steps from 1 to 2: the readers of bit 0 move to
the tie-low cell ``g_bit[0].u_zero`` and those of bit 1 to the tie-high cell
``g_bit[1].u_one``, each beside the cell that it read, and the old tie nets
are removed.

The reset of ``e_low`` steps from 350 to 435, so bits 0, 2, 3, 5, 6 and 7
store their complement. Each gets a spare inverting cell ahead of D and one
behind Q for every reader but the scan chain, which passes the flop's own
value on unchanged. The 12 cells are 8 ``sg13g2_inv_1`` and 4
``sg13g2_nor2_1`` used on their input A while B stays tied low, 38 to 235 um
from their flops. One scan input that hung on a reader's buffer moves onto
the flop's own output.

The 22 synchronizer first stages (two in ``u_reset_ctrl``, four in each link
receiver, four in ``u_spi_slave``) leave their chains: the chain's next scan
input moves to the net that fed the first stage, and the first stage's scan
input goes to a spare tie-high cell (12 free ``sg13g2_tiehi``, 4 to 135 um
away).

The change clears ``dont_touch`` on the kept spares and ties first, since the
router's database refuses a change of their connections. 89 nets changed
their pins (88 in the first round, before another spare took the place of
one that the router could not reach).

Routing
-------

A first attempt kept the changed nets' wires and let the router mend them
in two passes, with Metal3 and then Metal5 as the top layer. The spliced
layout then held 11 violations, and LVS found three shorts in the GDS (among
them ``u_bist_ctrl.address[2]`` with ``u_spi_slave.u_write_sync.meta``),
where old wire still reached a pin that had left the net. The stage now
drops the changed nets' wires, holds every other net as special wiring in a
session read from DEF, routes the changed nets anew on Metal1 to Metal3,
and splices their wiring into the patched layout.

The first round of that left two violations, which the result check
reports::

    violation type: Metal Spacing
        srcs: net:u_reg_block.e_low_d_inverted_2 inst:u_reg_block.e_high\[3\]$_DFFE_PN1P_
    violation type: Metal Spacing
        srcs: net:_10096_ net:_13872_

The first is a spare inverter whose pin stands beside a flop, the second the
revision tie of bit 1 under another net's Metal2. ``metal_retry.py`` had the
next round avoid that spare and route ``_10096_`` again, and the second
round routed clean. 90 nets were rerouted in all: the 89 whose pins changed
and the released one. ``detailed_route -check_only`` on the spliced layout
counts 0 violations, and the stage stops on any.

Masks
-----

``make melanite-masks`` compares the two GDS files layer by layer, fill and
via cells included (``runs/melanite/masks.txt``):

===========================================  ================================================
Layers                                       Against the base
===========================================  ================================================
Metal1                                       differs: pin access of the rewired cells, fill
Via1, Via2                                   differ
Metal2, Metal3                               differ: the new routes and their fill
Via3, Via4                                   differ only where 12 rerouted nets lost their
                                             old routes
Metal4, Metal5                               differ only where those routes lay, and fill
TopVia1, TopMetal1, TopVia2, TopMetal2       unchanged
Activ, GatPoly, Cont, implants, wells, fill  unchanged
===========================================  ================================================

The changed nets are routed anew, so 12 of them that ran on Metal4 and
Metal5 in the base lose those routes, and the two upper metals change where
no new wire lies. A mend that kept the old wires would have left them, but
did not route clean.

The frozen check
----------------

Sign-off's ``frozen`` check compares ``build/melanite/metal_eco.def`` with
the base's ``build/melanite/eco.def``:

=====================  ==========
Item                   Result
=====================  ==========
placement              0 changes
base_layers            0 changes
pins, pin_order        0 changes
outline                0 changes
TopVia1 to TopMetal2   0 changes
=====================  ==========

Its figures are ``cells_added`` 12, ``cells_removed`` 2, ``cells_resized``
0, ``cells_moved`` 0 and ``nets_rerouted`` 90. The check counts the 12
spare inverting cells that join the logic as added and the two revision tie
cells that leave it as removed; placement and base layers show that no cell
was placed anew, taken out or moved.

Timing before and after
-----------------------

=======================================  ===============  ===============
Figure                                   Base             Release 1.1
=======================================  ===============  ===============
setup, slow, func and bist, internal     +0.558 ns        +0.558 ns
setup at the output pins                 +0.096 ns        +0.096 ns
setup, shift (25 MHz)                    +5.863 ns        +5.862 ns
hold, fast, every mode                   +0.0762 ns       +0.0762 ns
hold, slow                               +0.234 ns        +0.234 ns
static IR drop, VDD and VSS              0.490%, 0.419%   0.491%, 0.419%
power at the workload                    70.07 mW         70.07 mW
=======================================  ===============  ===============

The whole sign-off run of release 1.1 on the working build ended SIGNOFF
PASS with 32 checks, ``equiv`` and ``rtl`` proving the final netlist equal
to release 1.1's own synthesis and RTL, ``crossings`` passing with no first
stage on a chain, and the figures recorded (``--record``).

Clean-checkout runs
-------------------

``make signoff`` in a clean checkout at commit 5e55945, with ``build/``
empty, built the lane, the base and the metal change to GDS in 31 minutes
(run ``release-1.1-signoff``). The lane's sign-off ended SIGNOFF PASS with
32 checks and the chip's with 33, ``frozen`` and ``lock`` among them, every
figure within the recorded ones. All 12 project checks passed
(``runs/melanite/release-1.1-checks.txt``): flat timing +0.081 ns setup at
the slow corner and +0.047 ns hold at the fast, the clock tree report, the
mask comparison, the views' read-back, the floorplan checks at 53.4%, the
scan shift through chains of 1,375 to 1,382 flops with no first stage, the
first-stage rule's test, BIST on the final netlists, the four-state reset
check and the floorplan bad-input test. ``make base-signoff`` at the same
commit ended SIGNOFF PASS at both levels (32 checks each, run
``release-1.1-base-signoff``).

A first clean run at commit 5374ba8 failed three checks, which commit 5e55945
mended without a change to any flow input: planted faults that named
files which the run does not read found them missing from the fault's copy
of a build over 3 GB, and the views' read-back and the clock tree report
counted the open outputs of spare and tie cells as drivers without
parasitics.

Release runs
------------

``signoff run --release`` then ran on that build at each level, with the
lane's figures recorded at commit a358099 (run ``release-1.1``). Both end
SIGNOFF PASS with nothing open: the lane with 32 checks
(``runs/lane/release-1.1-release.txt``), the chip with 33, ``frozen``
among them, and all 10 planted faults caught
(``runs/melanite/release-1.1-release.txt``). At a release of over 10,000
cells the sign-off command leaves out the kit's extra DRC rules; the chip's
DRC in ``release-1.1-signoff`` ran them with the rest (863 rules with
density) and passed.
