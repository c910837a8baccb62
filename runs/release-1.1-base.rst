Release 1.1 base layout
=======================

The base stands for the masks that release 1.1 keeps. It is release 1.0's
function, selected by the define ``MELANITE_RELEASE_1_0``, with spare cell
clusters at both levels and the identifier's revision bits on kept tie
cells. It was built through the whole flow to a routed database, filled GDS
and seal ring at each level (run ``release-1.1-base``, working build at
commit 99b56aa), and ``make base-signoff`` rebuilds it from a clean checkout.

Spare cells
-----------

Each cluster holds two ``sg13g2_inv_1``, one each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
``sg13g2_dfrbp_1``, two ``sg13g2_tielo`` that hold its 14 inputs and one free
``sg13g2_tiehi`` (132.5 um2). The clusters are placed after the first global
placement by a greedy cover of the logic at 150 um, with more over the
register block and the window (120 um) and one at each SRAM's pins in the
lane. ``scripts/spare_report.py`` gives, on the final DEFs:

==========  ========  =====  =========  ==============  ============================  ===============
Level       Clusters  Cells  Area       Share of cells  Logic cells beyond 150 um     Median distance
==========  ========  =====  =========  ==============  ============================  ===============
lane        13        130    1,722 um2  1.24%           24 of 6,005, at most 163 um   66 um
melanite    73        730    9,669 um2  1.61%           34 of 27,027, at most 289 um  61 um
==========  ========  =====  =========  ==============  ============================  ===============

The top's share is over the 1% planned, because its logic lies in thin
strips beside the lanes. The first base placed 97 window cells over 150 um
from a cluster: legalizing had pushed the clusters out of the window's
placement region, up to 300 um. Those clusters now join the region's group.

Layout changes against release 1.0
----------------------------------

The spare cells took the routed top from release 1.0's 54.7% to 55.1%,
over the floorplan check's 55%. The routing step's ``repair_design`` had put
9,685 buffers on nets over the lanes for the router's own crosstalk aim,
which no sign-off limit asks for. Leaving the repair out brought the top to
53.0%, but flat timing then missed by 0.295 ns on the output link's CRC
paths (``u_coinc_window.u_pair_fifo.read_pointer`` to
``u_out_link.words_rest[6]``), because the repair's resizing was lost with
its buffers. The routing step now keeps the resized cells and takes out the
9,174 ``load_slew`` buffers that the repair added:

======================================  =============  ==========  =============
Base layout                             Routed util.   Flat setup  Sign-off setup
======================================  =============  ==========  =============
repair_design kept (first base)         55.1%          not run     not run
repair_design left out                  53.0%          -0.295 ns   +0.139 ns
resizes kept, its buffers removed       53.4%          +0.081 ns   +0.558 ns
======================================  =============  ==========  =============

Sign-off
--------

``signoff run signoff/melanite.toml -D layout=base`` passed 31 checks on the
working build; its record check failed only because ``runs/signoff.csv``
still held the figures of the layout before. The lane passed all 32 checks.

==========================================  ==================================================
Figure                                      Base
==========================================  ==================================================
setup, slow, func and bist                  +0.558 ns internal, +0.096 ns at the output pins
hold, fast, every mode                      +0.076 ns
static IR drop                              VDD 0.490%, VSS 0.419%
power at the workload                       70.07 mW
utilization, placed and routed              52.0%, 53.4%
DRC, LVS, antennas                          clean, 863 rules with density
==========================================  ==================================================

``make base-signoff`` at commit 5e55945, on a layout that no later flow
change touched, ended SIGNOFF PASS at the lane and at the base chip, 32
checks each, with the scan shift through the base's chains passing (run
``release-1.1-base-signoff``, ``runs/melanite/release-1.1-base-signoff.txt``).
