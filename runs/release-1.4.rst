Release 1.4
===========

Release 1.4 resets ``SYNC_GUARD`` to 240 and reads ``ID`` as 0x4D430003. It
is a change to release 1.3's metal alone, made by ``make release-1.4-layout``
on release 1.3's final chip database (``build/melanite/eco.odb``, the one
its GDS streams from), and its lane is release 1.3's. Figures are those of
run ``release-1.4-record``, the working build with the lane's sign-off and
release 1.4's whole sign-off run recorded at commit 68b376f, unless a line
names another run.

What changed and how
--------------------

``SYNC_GUARD`` bits 4 and 5 step from 0 to 1 at reset. Their flops
(``sg13g2_sdfrbpq_1``) have a reset and no set, so each now stores the
complement of its bit. Synthesis maps each bit with a write enable as an
``sg13g2_a22oi_1`` whose output an inverter of its own turns into D. The
change moves D onto the AOI gate's output and the inverter's input onto Q,
and the bit's three functional readers onto the inverter's output. The next
flop's scan input stays on Q. Release 1.1 took two spare inverters for each
bit of its energy window change. This release takes none, and the change
log says so::

    change: SYNC_GUARD[4] in u_reg_block.sync_guard\[4\]$_DFFE_PN0P_ stores its complement, inverter _21716_ moved from D to Q, 6.7 um from the flop
    change:   3 readers behind the inverter, scan input u_reg_block.sync_guard\[9\]$_DFFE_PN0P_ kept on the stored value
    change: SYNC_GUARD[5] in u_reg_block.sync_guard\[5\]$_DFFE_PN0P_ stores its complement, inverter _21718_ moved from D to Q, 5.2 um from the flop
    change:   3 readers behind the inverter, scan input u_reg_block.sync_guard\[4\]$_DFFE_PN0P_ kept on the stored value
    change: revision bit 0 reader _22780_/B2 from u_reg_block.u_revision.g_bit\[0\].u_zero to u_reg_block.u_revision.g_bit\[0\].u_one, 7.6 um from it
    change: 1 revision bits and 2 SYNC_GUARD bits changed, no cell added

=====================  ==========================  ===================  ======================================
Change                 Cell                        Distance             Readers moved
=====================  ==========================  ===================  ======================================
``SYNC_GUARD`` bit 4   ``_21716_`` (inv_1)         6.7 um to the flop   ``_21715_/A2``, ``_22949_/B1``,
                                                                        ``_21747_/B1``
``SYNC_GUARD`` bit 5   ``_21718_`` (inv_1)         5.2 um to the flop   ``_21717_/A2``, ``_22991_/A2``,
                                                                        ``_21750_/A2``
``ID`` bit 0           ``g_bit[0].u_one`` (tiehi)  7.6 um to the gate   ``_22780_/B2``
=====================  ==========================  ===================  ======================================

No spare cell is used. ``make release-1.4-spares`` reads the final DEF
against release 1.3's and finds 0 spares used, 0 cells added, removed or
moved, and all 87 clusters with their 8 spares and free tie-high cell.

The eight nets whose pins changed are ``_08768_``, ``_08769_``,
``_08770_``, ``_08771_``, ``u_reg_block.sync_guard[4]``,
``u_reg_block.sync_guard[5]``, ``_13667_`` (the tie-high cell's new net) and
``_09830_`` (the tie-low cell's net, left with its driver alone). Their
wires were dropped and the seven with a load routed anew on Metal1 to
Metal3, in a session that held every other net's wires as special wiring,
then spliced into the patched DEF. The router's check of the spliced layout
counts 0 violations and no antenna violation. The whole stage takes 7 s.

.. image:: melanite/release-1.4-changed-nets.png

The picture (``make release-1.4-picture``) shows the new wires in red over
the change's GDS, with the lower metals in grey: the two bits' nets in the
register block and the short revision tie route above them.
``melanite/release-1.4-changed-chip.png`` frames the area on the whole chip.

Layers
------

``make release-1.4-masks`` compares the two GDS files layer by layer, each
cell's own shapes, labels and placements included
(``runs/melanite/release-1.4-masks.txt``):

==================  ==========  ==========  =========  ==========
Layer               GDS         Polygons    Area um2   Placements
==================  ==========  ==========  =========  ==========
Metal1              8/0         1           0.10       12
Metal2              10/0        27          51.97      51
Metal2 fill         10/22       32          32.38      0
Via1                19/0        0           0.00       12
Via2                29/0        0           0.00       39
Metal3              30/0        16          32.25      39
Metal3 fill         30/22       35          31.50      0
==================  ==========  ==========  =========  ==========

Every other layer is equal: Activ, GatPoly, Cont, the implants and wells,
the front-end fill, Via3 to TopVia2, Metal4, Metal5, TopMetal1 and
TopMetal2. The check fails on a moved Activ shape and on a moved scan flop
and passes on a moved Metal2 shape (``make release-1.4-masks-test``). The
lane's GDS equals release 1.3's by content, placements and each layer's
merged shapes (``make release-1.4-lane-gds-check`` against
``runs/lane/release-1.3-gds.txt``). Its bytes differ only where the stream
writes its date.

The frozen check
----------------

Sign-off's ``frozen`` check compares ``build/melanite-1.4/final.def`` with
release 1.3's ``build/melanite/eco.def`` and passes all 15 items:

=======================================  ==========
Item                                     Result
=======================================  ==========
ports, placement, base layers            0 changes
pins, pin order, outline                 0 changes
clock tree                               0 changes
Via3, Metal4, Via4, Metal5               0 changes
TopVia1, TopMetal1, TopVia2, TopMetal2   0 changes
=======================================  ==========

Its figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 8. The configuration's goals hold
the first four at 0.

Timing
------

Sign-off reads the PDK's cell Liberty from release 1.4 on (run
``release-1.4-liberty``). The table gives release 1.3's slacks with the
flow platform's Liberty (run ``release-1.3-record``), release 1.3's with the
PDK's (run ``release-1.4-liberty``) and release 1.4's (run
``release-1.4-record``), in ns. Func and bist give the same figures.

======================================  ===============  ===============  ===========
Level, corner, check                    1.3, platform    1.3, PDK         1.4, PDK
======================================  ===============  ===============  ===========
lane, slow, setup (map read)            +0.440           +0.430           +0.430
lane, slow, hold                        +0.155           +0.134           +0.134
lane, fast, hold                        +0.051           +0.038           +0.038
top, slow, setup at the output pins     +0.136           +0.126           +0.126
top, slow, setup at the link inputs     +0.280           +0.253           +0.253
top, slow, worst internal setup         +0.358           +0.169           +0.169
top, slow, hold                         +0.146           +0.134           +0.134
top, typical, setup and hold            +0.350, +0.157   +0.341, +0.140   +0.341, +0.140
top, fast, setup and hold               +0.442, +0.080   +0.433, +0.063   +0.433, +0.063
top, slow, shift setup and hold         +1.744, +0.293   +1.717, +0.263   +1.717, +0.263
top, fast, shift hold                   +0.080           +0.062           +0.062
flat, slow, setup and hold              \-               +0.126, +0.097   +0.126, +0.097
flat, fast, setup and hold              \-               +0.433, +0.044   +0.433, +0.044
======================================  ===============  ===============  ===========

Flat timing reads the PDK's Liberty in every release, so its figures for
release 1.3 are those of the working build of release 1.3 with ``make
melanite-flat-timing``. The internal setup of release 1.3 with the
platform's Liberty is that of run ``release-1.3-timing``, where the link
inputs bound the worst slack.

Under the same Liberty release 1.4 equals release 1.3 to the picosecond at
every worst endpoint, because the changed paths keep ample slack. Flat
timing (``make release-1.4-flat-timing``) has no failing endpoint in any
mode at slow, typical and fast. The change's own bars of +0.136 ns at the output
pins and +0.280 ns at the link inputs are release 1.3's figures with the
platform's Liberty. Release 1.4 misses them by 0.010 and 0.027 ns, and the
whole difference is the Liberty revision. Both stand in ``tb/pending``. A
metal change can resize no cell, and both paths are cells and pads with
short wires (the output path: flop, ``sg13g2_buf_8`` pad driver and the
pad into 10 pF), so no layout attempt was made.

Equivalence and function
------------------------

Sign-off's ``equiv`` proved the final netlist equal to the synthesis of the
patched RTL (``build/melanite-1.4/synth/melanite.v``, 6 of 6 items), and
``rtl`` proved it against the patched RTL (7 of 7, with 8 of 17,281 compare
points, the output link's CRC, resting on 20,000 random cycles as in release
1.3). Both compare in the functional mode with ``scan_en`` and
``test_mode`` at 0. The patched testbench passed all 20 sign-off runs, the
gate simulation on the synthesized and final netlists (24 of 24), and all
36 runs at 10/10, 8/8 and 8/10 ns on the RTL and on the final netlist with
the lanes as RTL and as their netlist (``make release-1.4-bench-clocks``,
``make release-1.4-bench-clocks-final``). The four-state reset check passed
on the patched RTL with ``ID`` 0x4D430003 (``make release-1.4-xcheck``).
The mutant check scored 28 of 30 and 17 of 20, release 1.3's score with the
same survivors, and the mutant tests and the idle expiry sweep pass on the
patched RTL.

The sync case
-------------

``make release-1.4-sync-case`` runs the testbench's ``sync`` run with
``+sync_guard_reset``, which leaves ``SYNC_GUARD`` at its reset value:

=========  ========  ========  ===========================================
Release    Clocks    Verdict   Note
=========  ========  ========  ===========================================
1.4        8/8 ns    pass      needs 202 cycles, the reset value 240 covers
1.4        8/10 ns   pass      needs 204 cycles
1.4        10/10 ns  pass      needs 164 cycles
1.3        8/8 ns    FAIL      14 errors, reset value 192
=========  ========  ========  ===========================================

Release 1.3's run fails at the modules' bound, as it must::

    BENCH FAIL [sync] 962.871 us: single of lane 3 stamped before a sync edge, sent at the modules' bound, left in a pair: A{t=19233 e=542 x=17 l=2 m=1} B{t=19275 e=530 x=19 l=2 m=3} mult=1 late=0 epoch=1

With the guard at 240 the sync run's two cases that start an epoch ahead of
an edge had to start it further ahead at 10/10 ns, where 240 cycles last
2.4 us, and the testbench patch does that. At both 8 ns sets their times are
release 1.3's.

Scan
----

The eight chains keep release 1.3's lengths (1,382 to 1,383 flops) and
order, flop for flop: ``make release-1.4-scan-shift-check`` shifts a random
pattern through every chain of the final netlist and compares each chain's
traced order with release 1.3's. The order check fails on two scan inputs
exchanged and on two neighbouring flops exchanged, which the shift alone
passes, and passes on a copy in which the two bits store their complement
through spare inverters (``make release-1.4-scan-order-test``).
``SYNC_GUARD`` bits 4 and 5 lie at flops 716 and 715 of chain 2, counted
from its scan input. The integration notes list them with the 25 bits that
hold a complement because they reset to 1.

Other checks
------------

BIST on the final netlist took 10,266 cycles to done, with the fault run
reading the planted fault (``make release-1.4-bist-final``). Static IR drop
is 0.453% (VDD) and 0.416% (VSS) at the top and 0.024% in a lane. DRC and LVS of the change's GDS
with seal ring and fill passed with no waiver, TopMetal2 spacing and the
keep-out are clean (``make release-1.4-final-check``), and the core draws
27.37 mW at the 8 ns workload (chip 79.46 mW with the pads, ``make
release-1.4-power-breakdown``), against 27.15 mW in release 1.3, whose lane
figure came from the platform's Liberty. The clock tree report gives
release 1.3's figures, which stay open.

Not checked
-----------

The change was not simulated with timing, and no pattern of a tester was
run. The GDS was compared with release 1.3's, but no mask shop data was
written. The reference model (``model/melanite_model.py``) keeps release
1.3's reset values, since its cases are locked with the testbench. The
sign-off's DRC leaves out the kit's extra rules at this size.

Clean-checkout and release runs
-------------------------------

``make signoff`` in a clean checkout at commit 704cffd, with ``build/``
empty, built the lane, release 1.3's chip and the change to GDS and ran
both sign-off runs and every project check in 52.3 minutes (run
``release-1.4-signoff``). The lane ended SIGNOFF PASS with 32 checks
(``runs/lane/release-1.4-signoff.txt``) and the change's configuration with
33, ``lock``, ``frozen``, ``goals`` and ``record`` among them and 11 planted
faults caught (``runs/melanite/release-1.4-signoff.txt``). All 27 project
checks passed (``runs/melanite/release-1.4-checks.txt``), and every figure
equalled the working build's. That build's release 1.3 chip GDS and lane
GDS equal the committed records ``runs/melanite/release-1.3-gds.txt`` and
``runs/lane/release-1.3-gds.txt`` by content (``make release-1.3-gds-check``
and ``make release-1.4-lane-gds-check``, the first run by hand on that
build, since the check came after 704cffd).

``signoff run --release`` on that build then ended SIGNOFF PASS for both,
with nothing open: the lane with 32 checks
(``runs/lane/release-1.4-release.txt``) and the change with 33 and all 16
planted faults caught (``runs/melanite/release-1.4-release.txt``, run
``release-1.4``). ``.ci/run`` in a clean clone at 704cffd, with an empty
``HOME``, passed its 15 checks in 13.5 minutes, the patches, the patched
testbench and the sync case among them.
