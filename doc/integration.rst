Melanite-CP integration notes
=============================

Melanite-CP and Melanite-CP HR are each delivered as one chip with its pad
ring, seal ring and fill, for an 88-lead QFN. The chip top ``melanite``
holds four copies of the hardened lane ``lane``, and ``melanite_hr`` four
copies of ``lane_hr``. Both parts come from one RTL and one set of
constraints and layout scripts, and ``make`` builds Melanite-CP by default
and HR with ``PART=hr``. These notes give what the build hands over and what
you must keep when you package a chip, lay out its board, test it or reuse
its lane. The pins, the pad order, the registers and the BIST sequence are
in *Melanite-CP interface*.

Hand-off views
--------------

``make views`` builds every view of one part under ``build/views`` from the
final stage outputs of both its levels, and reads each one back once. Like
every other target it builds Melanite-CP by default and HR with
``PART=hr``, so the views of all four levels take ``make views`` and
``make views PART=hr``. ``make signoff`` runs both (its ``views`` check).
The target runs the stage targets that it depends on (the lane's abstract
and GDS and the chip's GDS) first, so views from a clean checkout take the
whole build. Each step records a digest of its inputs, as the stages do, and
runs again only when one of them changes. Nothing below is committed.

===================  ====================  ========================  =======================  ===========================
View                 ``build/views/lane``  ``build/views/melanite``  ``build/views/lane_hr``  ``build/views/melanite_hr``
===================  ====================  ========================  =======================  ===========================
GDS                  ``lane.gds``          ``melanite.gds``          ``lane_hr.gds``          ``melanite_hr.gds``
DEF                  ``lane.def``          ``melanite.def``          ``lane_hr.def``          ``melanite_hr.def``
LEF abstract         ``lane.lef``          \-                        ``lane_hr.lef``          \-
Liberty, per corner  ``lane_CORNER.lib``   \-                        ``lane_hr_CORNER.lib``   \-
Netlist              ``lane.v``            ``melanite.v``            ``lane_hr.v``            ``melanite_hr.v``
SPEF, per corner     ``lane_CORNER.spef``  ``melanite_CORNER.spef``  ``lane_hr_CORNER.spef``  ``melanite_hr_CORNER.spef``
SDF, per corner      ``lane_CORNER.sdf``   ``melanite_CORNER.sdf``   ``lane_hr_CORNER.sdf``   ``melanite_hr_CORNER.sdf``
SDC, per mode        ``lane_MODE.sdc``     ``melanite_MODE.sdc``     ``lane_hr_MODE.sdc``     ``melanite_hr_MODE.sdc``
===================  ====================  ========================  =======================  ===========================

The level names are also the GDS top cells and the top modules of the
netlists. CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``, and MODE is ``func``, ``bist`` or ``shift``. At the
three corners the pads' Liberty is that of 3.0 V, 3.3 V and 3.6 V on the I/O
supply, and the SRAMs' fast view is characterized at -55 C.

* The lane's abstract, Liberty, SPEF and netlist are those of its abstract
  step, which writes each corner's Liberty and SPEF in a session of its own.
  The fast view therefore carries the fast clock-to-output delay, and hold at
  the chip is timed correctly.
* The chip's SPEF is extracted from its final database
  (``build/CHIP/eco.odb``) in the same way, one session a corner, with the
  flow's extraction rules (the platform's ``IHP_rcx_patterns.rules``). Each
  chip port's pin lies on its pad's bond pin with no routed wire, so the
  extraction reports those 68 nets open and keeps them. Any other open net or
  extraction fault stops the build. Sign-off extracts again with its own
  rules, so timing with these files differs slightly from the sign-off
  figures. The flow's rules hold one process corner. The vias carry the
  technology LEF's cut resistances, and the capacitance unit of each file
  carries its corner's scale, 1.12 at slow and 0.88 at fast, as sign-off's
  maximum and minimum RC corners take it.
* Each SDC is written by the timer on the final database from the committed
  constraints of that mode (``constraints/lane`` and
  ``constraints/melanite``, which serve both parts), with the clock tree
  built and every clock propagated. It needs none of the files that the
  constraints source. The
  lane's port delays are taken against the mean clock arrival of this layout,
  and the reason for each exception stands in the committed constraints.
* Each SDF is written by OpenSTA in a session of its own for its corner,
  from the level's netlist view, the corner's SPEF and Liberty and the
  ``func`` SDC. It holds the delay of every cell and net (minimum and
  maximum) and every timing check, the reset-to-output delays of the flops
  among them, and the delays of the test controls' paths, which the ``func``
  SDC holds constant. The chip's SDF treats each lane as one cell with the
  arcs of its timing view. A simulation of the chip with the lanes' own
  netlists would take the lane's SDF under each lane instance, which has
  not been tried.
* Each DEF is a copy of the level's final layout (``build/LEVEL/eco.def``),
  written beside the final database by the router.

Every view is read back once by ``make views``, and the target fails on any
mismatch. The results are listed in ``build/views/readback/CHIP/summary.txt``.

=====================  ===========================================================================
View                   Read-back
=====================  ===========================================================================
LEF                    OpenROAD reads the abstract, and its SIZE must equal the die of the lane's
                       final DEF.
Liberty                OpenROAD reads each corner's view, whose lane cell must have exactly
                       the LEF's signal pins with the same directions, and setup, hold and
                       clock-to-output arcs. The report lists one arc of each kind.
Netlist and SPEF       OpenSTA links each netlist with the Liberty of each corner and reads that
                       corner's SPEF, and no driven net may be left without parasitics.
SDC                    OpenSTA reads each mode's SDC on the netlist with the slow SPEF, which must
                       define its clocks, and reports the worst setup slack as a sign of the read.
SDF                    OpenSTA links each netlist with the corner's Liberty and reads that
                       corner's SDF. An entry that matches no instance, pin or arc of the
                       netlist fails, and every delay and timing check must be annotated. The
                       only exception is the period check at each lane's ``clk`` pin in the
                       chip. The SDF holds it as ``PERIOD`` for each lane instance, but the
                       reader does not annotate that entry onto the period check, so these
                       4 checks of the 57,769 in Melanite-CP's chip stay unannotated.
DEF                    The router reads each DEF with the technology, cell, SRAM, pad and lane
                       abstracts, and in another session the final database. The design name
                       and the numbers of instances, nets and ports must agree, and so must
                       the die.
GDS                    KLayout reads each GDS. The lane's top cell must span exactly the LEF
                       SIZE. The chip's top cell must span the DEF die with the seal ring, every
                       lane instance must span the lane's LEF outline, and the keep-out may
                       hold nothing but TopMetal2 and the die's outline markers.
=====================  ===========================================================================

``make views`` also runs ``make views-readback-bad-input``, which shows
that the read-backs refuse bad copies of the lane's views, each with its
own message: a LEF whose SIZE is 1 um wider (the LEF and GDS read-backs),
the slow SDF with one instance renamed, a DEF without one filler cell and a
DEF whose die is 1 um wider. The target also checks that the pad table of
the interface document matches Melanite-CP's final DEF, and its pad order
HR's (``make pad-table`` rewrites it). ``make signoff`` builds and reads
back the views of both parts. In run ``closure-1`` every read-back passed on
the release 2.0 layouts and the five bad copies were refused (the trial
of the views is run ``views-2.0-trial``, ``runs/melanite/views.txt``).

Supplies
--------

Each chip has two supplies, each with its own ground. The core supply feeds a
core ring on TopMetal1 and TopMetal2 and, through it, the TopMetal2 straps
that cross the whole core and the lanes' TopMetal1 supply pins, as the
specification's Power grid section describes. The I/O supply feeds the pad
ring's drivers only.

========  =====  ========================  ==========================  ==================================
Supply    Pads   Pad cell                  Sides                       Voltage
========  =====  ========================  ==========================  ==================================
VDD       6      ``sg13g2_IOPadVdd``       west 1, east 1, south 4     1.2 V, timed from 1.08 V to 1.32 V
VSS       6      ``sg13g2_IOPadVss``       west 1, east 1, south 4     core ground
IOVDD     4      ``sg13g2_IOPadIOVdd``     north 2, south 2            3.3 V, timed from 3.0 V to 3.6 V
IOVSS     4      ``sg13g2_IOPadIOVss``     north 2, south 2            I/O ground
========  =====  ========================  ==========================  ==================================

Both parts have the same supply pads on the same leads, which the
interface's pad order gives. In the views the lane's supplies are the
``VDD`` and ``VSS`` pins of its LEF (its TopMetal1 straps) and the ``VDD``
and ``VSS`` power pins of its Liberty, and each chip's DEF carries the four
supplies as special nets. The netlists have no supply ports. Bond every
supply pad. Each core supply pad
joins the core ring through straps of its own, and the static IR drop is
analyzed with current entering the ring at those joints, against the
specification's 2% at the top and 1% inside a lane. The analysis leaves out
the package, the bond wires and the pad ring. On Melanite-CP's release 2.0
layout it gave 0.458% at the top and 0.024% inside a lane at 125 MHz, and
the same run put the chip's power at 79.5 mW with the workload's traffic on
all four links, 52.1 mW of it in the pad cells and their I/O supply and
27.4 mW in the core. HR gave 0.637% and 0.045%, and 86.1 mW, 53.0 mW of it
in the pads and 33.1 mW in the core (run ``release-2.0-record``). These
figures count each lane at the power of the lane's own sign-off run. With
the lanes traced in the chip's workload the core draws 31.1 mW in
Melanite-CP and 34.7 mW in HR (runs ``power-workload-cp`` and
``power-workload-hr``), against targets of 29.5 mW and 32.8 mW, HR's being
3.3 mW above Melanite-CP's for its wider map reads (*Melanite-CP
specification*, section Power of HR). Plan the core supply for the traced
figures. The IR drop above was not analysed again at them.

Pins and board timing
---------------------

Every input pad is ``sg13g2_IOPadIn`` and every output pad
``sg13g2_IOPadOut30mA``. The constraints drive each input from a
``sg13g2_buf_4`` and load each output with 10 pF, and the board must not
load an output with more. Both parts have the same pin timing. The
latencies and slacks below are those of Melanite-CP's release 1.3 and 1.4
layouts.

* ``clk`` is the core clock, at any period from 8 ns (125 MHz) to 10 ns
  (100 MHz). It enters on the south side and reaches the top's flops with a
  latency of 2.27 to 2.97 ns and the lanes' clock pins with 0.96 to 1.15 ns
  at the slow corner, and the lanes' flops 1.15 to 1.40 ns after their pin
  (run ``release-1.3-record``).
* Each ``linkK_clk`` is forwarded by its module at any period from 8 ns to
  10 ns and may run asynchronously to ``clk`` and to the other links. Frame
  and data must be valid from 1.0 ns to 4.0 ns after its rising edge, at
  every period. Each link clock passes two delay cells, about 0.57 ns at
  the slow corner, before its receiver's flops, so that data valid at 4.0 ns
  meets the next edge at 8 ns; its receiver's flops see it 1.74 to 2.34 ns
  after the pin at slow in both parts (run ``closure-1``). A link clock may
  stop between frames and start again; the receiver takes the next frame
  without a reset.
* ``out_clk`` runs continuously at the ``clk`` rate. ``out_data`` and
  ``out_frame`` change within 1.0 ns of its rising edge at the pins into
  10 pF, so the FPGA samples them on the falling edge. Sign-off timing met
  that window at 8 ns with 0.128 ns to spare at the slow corner in
  Melanite-CP and 0.098 ns in HR (run ``release-2.0-record``; release 1.4
  read 0.126 ns). At 125 MHz ``out_clk`` does not fully settle between
  its edges, and a simulation of the pad's output stage puts its rising
  edge 0.100 ns earlier than a settled one, which leaves 0.026 ns of the
  window's setup side (run ``pad-settling-125``).
* SPI runs at up to 10 MHz in mode 0, with 45% of the period outside the
  chip each way.
* ``irq`` is a level, settled at the pin within 10 ns of the ``clk`` edge
  that changes it. At 125 MHz that is more than one core period, so the
  device that reads it must treat it as an asynchronous input.

Reset and sync
--------------

``rst_n`` resets the whole chip. It is asserted asynchronously and released
through a synchronizer in each clock domain. Hold it low for at least 50 ns
while ``clk`` and every running link clock toggle at least 5 times. Keep
``spi_cs_n`` high until 100 ns after ``rst_n`` rises, and start the first SPI
transfer no earlier than that. After reset every lane and link is disabled
(``LANE_CTRL`` and ``LINK_CTRL`` are 0), and every register holds its reset
value. Then program the chip in this order:

#. Read ``ID``. Chip code 0x4D48 is HR, whose maps hold 4,096 entries and
   whose ``MEM_ADDR`` has 12 bits, and 0x4D43 is Melanite-CP, with maps of
   1,024 entries and a 10-bit ``MEM_ADDR``. Melanite-CP revision 4 is
   release 2.0 and revision 3 release 1.4. Both, like HR, reset
   ``SYNC_GUARD`` to 240. Revision 2 is release 1.1 to 1.3, whose
   ``SYNC_GUARD`` resets to 192.
#. On a release 1.3 part with ``clk`` above 100 MHz, write ``SYNC_GUARD``
   with 240 (at 125 MHz any value of 204 or more). At 100 MHz the reset
   value of 192 is enough, and the reset value of 240 covers every clock
   from 8 to 10 ns. The write of 240 is harmless on every part, so software
   that always writes it needs no identification for this step.
#. Load the crystal maps and calibration words, and write the settings that
   your system changes from their reset values. At 125 MHz, with modules
   that run near their bound, that includes ``HOLDOFF`` at 295 or more.
   With auto-increment set, a lane's map loads from address 0 in 1,024
   writes on Melanite-CP and 4,096 on HR.
#. Enable the links (``LINK_CTRL``) and the lanes (``LANE_CTRL``).

The ``SYNC_GUARD`` write must come before the first rising edge of ``sync``,
because the guard time is loaded at each edge. An event stamped just before
an edge enters the core up to 202 cycles after it at 125 MHz (204 with links
at 10 ns), and with release 1.3's reset value of 192 such an event would
take the new epoch with a timestamp of the old time base. With the reset
value of 240 the guard lasts 2.4 us at 100 MHz instead of 1.92 us, so a few
more events whose timestamps are new are dropped after each edge.
*Melanite-CP interface* gives the needs of ``HOLDOFF``, ``SYNC_GUARD`` and
``WIN_IDLE`` at both ends of the clock range.

``sync`` is synchronized to ``clk``, so each of its levels must last longer
than one core period to be seen. Its edges may follow each other at any
spacing, each level longer than one core period. A rising edge of ``sync``
within 4 core cycles after ``rst_n`` rises may be lost. Each rising edge
starts a new epoch, and the modules restart their timestamps at the same edge.
Events that entered the core before the end of the guard time after the latest
edge (``SYNC_GUARD`` core cycles) are dropped. ``rst_n`` and ``sync`` have no
timing against any clock, and the constraints bound each of them to one core
period into its synchronizer.

Identification and HR's memory access
-------------------------------------

Software tells the parts apart by ``ID`` (chip code in bits 31:16, 0 in
bits 15:8, revision in bits 7:0) and sees them differ only in the crystal
map and its address. The pins, pad order, SPI protocol, registers and BIST
sequence are the same in both.

=====================  ==============  ==============================  ===========  ========================================
Part                   ``ID``          ``MEM_ADDR`` of a map access    Map entries  Map word
=====================  ==============  ==============================  ===========  ========================================
Melanite-CP 2.0        0x4D430004      10 bits, {Y[4:0], X[4:0]}       1,024        one entry of 16 bits
Melanite-CP HR 2.0     0x4D480001      12 bits, {Y[5:0], X[5:0]}       4,096        four entries, entry k in bits 16k+15:16k
=====================  ==============  ==============================  ===========  ========================================

In HR a map access goes to the word that ``MEM_ADDR`` bits 11:2 address,
and bits 1:0 select its entry.

* A map write takes ``MEM_WDATA_LO`` bits 15:0 and changes only the
  addressed entry. The macro's bit mask leaves the other three entries of
  the word as they were, so software needs no read before a write.
* A map read returns the addressed entry in ``MEM_RDATA_LO`` bits 15:0, and
  ``MEM_RDATA_HI`` reads 0, as in Melanite-CP.
* With auto-increment set, ``MEM_ADDR`` wraps from 4095 to 0, so a whole
  map loads with one ``MEM_ADDR`` write and 4,096 map writes.
* A calibration access uses bits 7:0 in both parts, and the bits above
  them (9:8, or 11:8 in HR) must be written 0.
* The map's bit of ``BIST_FAIL`` covers all 64 bits of the macro's word.

*Melanite-CP interface*, sections Registers and Memory access, gives the
registers and the access sequence.

Keep-out for the temperature sensor
-----------------------------------

A 300 x 300 um keep-out at the southwest core corner is held for the
temperature sensor that the next spin adds, so the pad ring carries over
unchanged. In Melanite-CP, with the core's lower left corner at
(300.0, 302.4) um, it spans (300.0, 302.4) to (600.0, 602.4) um in die
coordinates. In HR it stands at the same corner of its core, about 300 um
inside the die's west and south edges. It holds no cells,
rows or fill and no routing or grid on Metal1 to TopMetal1, and the layout
carries a placement blockage and routing blockages on Metal1 to TopMetal1
over it. Only the core's TopMetal2 supply straps cross it, and the sensor
must leave TopMetal2 to them. The two supply pads at the
south end of the west side face the keep-out, and a channel about 50 um high
above it leads from the west receiver strip to the south band. The GDS
read-back of ``make views`` finds only TopMetal2 and the die's outline
markers over the keep-out.

Lane
----

The lane is placed four times, ``lane`` in ``melanite`` and ``lane_hr`` in
``melanite_hr``. Both have the same ports and pin edges, and ``lane_hr``'s
``mem_addr`` has 12 bits against 10. Lanes 0 and 1 stand in the west column
in orientation N, and lanes 2 and 3 are mirrored about the vertical axis
(FN), so the event pins always face their link pads and the single, control
and clock pins face the center. ``lane`` is 883.68 x 699.30 um and
``lane_hr`` 920.16 x 979.02 um, around the 784 um pin edges of its map and
singles buffer (the abstracts of run ``views-2.0-trial``).

* The lane's supply pins are its TopMetal1 straps (``VDD``, ``VSS``). Join
  them from TopMetal2. Inside the lane, Metal5 straps cross the SRAM supply
  pins.
* Signals inside the lane use Metal2 to Metal5. TopMetal1 is left to the
  supply straps, so the chip may route over the lane only on TopMetal2.
* Every lane port is registered at the lane boundary. The lane's
  constraints give the chip 4.8 ns of the 8 ns period for each port, from a
  flop up to about 1 mm away.
* The lane's share of the static IR drop limit is 1%, and the chip's own
  share is 2%.
* The lane's two scan chains are ports (``scan_in[1:0]``, ``scan_out[1:0]``).

The lane's Liberty views give the pin timing below, against the rising edge
of its ``clk`` pin, evaluated at 0.1 ns on the clock and data pins and a
0.02 pF load on each output by ``scripts/lane_pin_timing.py``. Setup and
hold are the largest over the inputs, the clock-to-output delay spans all
outputs, early and late, and the clock tree path spans the lane's
registers and SRAM clock pins. The figures are those of the release 2.0
views (run ``closure-1``, whose layouts run ``release-2.0`` builds again).

===========  ===============  ==========  =========  ====================  ====================  ===================
Lane         Corner           Setup (ns)  Hold (ns)  Clock to output (ns)  Clock tree path (ns)  Minimum period (ns)
===========  ===============  ==========  =========  ====================  ====================  ===================
``lane``     slow_1p08V_125C  0.941       1.124      1.833 to 2.639        0.472 to 1.414        7.573
``lane``     typ_1p20V_25C    0.621       0.708      1.158 to 1.630        0.313 to 0.900        4.840
``lane``     fast_1p32V_m40C  0.429       0.478      0.772 to 1.054        0.215 to 0.606        3.282
``lane_hr``  slow_1p08V_125C  0.993       1.074      1.784 to 2.245        0.519 to 1.445        7.716
``lane_hr``  typ_1p20V_25C    0.555       0.693      1.127 to 1.413        0.358 to 0.941        4.947
``lane_hr``  fast_1p32V_m40C  0.318       0.487      0.761 to 0.939        0.254 to 0.649        3.360
===========  ===============  ==========  =========  ====================  ====================  ===================

The hold times include the clock tree path from the ``clk`` pin to the
input registers, which the chip's tree balances with each lane's insertion
delay (section Clocks).

Clocks
------

In functional operation and BIST, ``clk`` and the four link clocks run at
any period from 8 ns (125 MHz) to 10 ns (100 MHz), and the constraints time
both modes at 8 ns. ``spi_sclk`` runs at up to 10 MHz. In scan shift
``clk`` runs at 25 MHz and clocks every domain.

The chip's ``clk`` tree balances its own flops against the four lane clock
pins, using each lane's insertion delay from its timing view. Each link clock
stays local to its receiver beside the link pads, and ``spi_sclk`` clocks
only the SPI shift logic. ``out_clk`` leaves through a delay cell beside its
pad, chosen to match the clock-to-output delay of the output flops, and the
cell and every output flop hang on one balanced branch of the tree.

Scan test on a tester
---------------------

With ``test_mode`` = 1 the link and SPI domains run on ``clk``, the reset
synchronizers are bypassed and every clock gate is enabled. Scan chain c
(0 to 7) enters on ``link{c/2}_data[c%2]`` and leaves on ``out_data[c]``.
``scan_en`` = 1 shifts and ``scan_en`` = 0 captures. Hold ``test_mode`` at 1
for the whole test, and hold ``rst_n`` high while shifting.

Shift and capture run at 25 MHz (40 ns period), the period at which the
shift mode is timed. The 125 MHz rate applies to functional operation and
BIST only. The tester drives the scan inputs and ``scan_en`` up to 4 ns
after the rising edge of ``clk`` and samples ``out_data[7:0]`` at the next
rising edge. Sign-off timing of the shift mode left 1.918 ns of setup
slack at the slow corner and 0.063 ns of hold slack at the fast corner in
Melanite-CP, and 1.654 and 0.056 ns in HR (run ``release-2.0-record``).

Each chain passes half of one lane's flops, one eighth of the chip top's
own flops and the output flop beside its ``out_data`` pad, which the chain
tail passes through, so a chain is one flop longer than its scan cells. The
22 synchronizer first stages lie on no chain. In Melanite-CP each chain
holds 700 lane flops and 681 or 682 of the top's, as the table gives. HR's
lanes hold 728 a chain, among them 48 more capture flops at each map, so
its chains are longer. ``make scan-shift-check`` traces every chain
of a part's final netlists and shifts a random pattern through them.

=====  ===================  ===============  ===========  ===========
Chain  Scan in              Scan out         Melanite-CP  HR
=====  ===================  ===============  ===========  ===========
0      ``link0_data[0]``    ``out_data[0]``  1,383        1,411
1      ``link0_data[1]``    ``out_data[1]``  1,382        1,410
2      ``link1_data[0]``    ``out_data[2]``  1,382        1,411
3      ``link1_data[1]``    ``out_data[3]``  1,382        1,410
4      ``link2_data[0]``    ``out_data[4]``  1,382        1,411
5      ``link2_data[1]``    ``out_data[5]``  1,382        1,410
6      ``link3_data[0]``    ``out_data[6]``  1,382        1,410
7      ``link3_data[1]``    ``out_data[7]``  1,382        1,410
=====  ===================  ===============  ===========  ===========

A pattern therefore takes 1,383 shift cycles in Melanite-CP and 1,411 in
HR, 55.3 and 56.4 us at 25 MHz, to load or unload the longest chain. The
lengths were traced, and a random pattern was shifted through all eight
chains, by ``make scan-shift-check`` on each part's final chip and lane
netlists in run ``release-2.0-signoff-1``. The chains are balanced within
0.07%. Each lane's scan inputs pass an AND gate with ``test_mode`` at the
top, so hold ``test_mode`` at 1 before the first shift.

Stored complements
~~~~~~~~~~~~~~~~~~

The scan flops have a reset but no set, so a register bit that reads 1
after reset is held in a flop that is cleared at reset and stores the bit's
complement. Its readers see it through an inverter, while the chain passes
the flop's own value. A pattern that loads or reads such a bit therefore
holds the inverse of the register value. In both parts these are the bits
that are 1 in the reset values of ``ENERGY_WIN``, ``COINC_WIN``,
``RETENTION``, ``HOLDOFF``, ``SYNC_GUARD`` and ``WIN_IDLE``, bit 2 of each
lane's credit count (reset to 4), and the ``sync`` synchronizer's last
stage and edge register, which reset to 1. With ``SYNC_GUARD`` at 240 its
bits 7:4 are among them. Their places on the chains follow from each part's
final netlist.

Memory BIST on a tester
-----------------------

BIST runs in functional mode at the full clock rate. Hold ``test_mode`` and
``scan_en`` at 0, run ``clk`` at up to 125 MHz (any period from 8 ns to
10 ns) and drive SPI at up to 10 MHz. The links may stay idle, because every
lane is disabled after reset.

#. Reset the chip and wait 100 ns with ``spi_cs_n`` high.
#. Run the BIST sequence of the interface document. After reset its first
   two steps are already met, so the test can start at the interrupt clear.
   Set ``IRQ_MASK`` bit 0 to have ``irq`` mark the end of the run.
#. Wait for ``irq``, or poll ``BIST_STATUS``. The run takes 10,260 core
   cycles (82.1 us at 125 MHz, 102.6 us at 100 MHz).
#. Pass the part when ``BIST_STATUS`` reads 0x9 and ``BIST_FAIL`` reads 0.
   A set bit of ``BIST_FAIL`` names the failing lane and memory.

The sequence, its length and the meaning of ``BIST_FAIL`` are the same in
both parts. In HR the map's bit covers all 64 bits of its macro's word. On
release 2.0 the chip testbench's BIST run passed on the RTL and on the
final netlist at 8 ns and measured 10,265 core cycles from the start write
to ``irq`` in Melanite-CP and 10,266 in HR (run ``release-2.0-record``).
Either part gives 10,265 or 10,266 core cycles from the last rising edge of
``spi_sclk`` in the start write to ``irq``, by the phase of ``spi_sclk``
against ``clk``. BIST leaves the crystal
map and calibration memories undefined, so a functional test after it must
load them again.
