Melanite-CP interface
=====================

This document gives what is seen at the chip's pins, at the ports of the
hardened lane, and in the SPI registers of both parts, Melanite-CP and
Melanite-CP HR. The two parts have the same pins, pad order, SPI protocol,
registers and BIST sequence. They differ in ``ID``, in the size of the
crystal map and in the width of the memory address (``MEM_ADDR`` and the
lane's ``mem_addr``). The function behind them is in *Melanite-CP
specification*.

Chip pins
---------

All inputs use ``sg13g2_IOPadIn``. All outputs use one output pad type, chosen
for the 10 pF board load, so the delays of ``out_clk`` and ``out_data`` match.

================================  =====  =========  ==============================================
Pin                               Dir    Clock      Function
================================  =====  =========  ==============================================
``clk``                           in     \-         core clock, 100 to 125 MHz
``rst_n``                         in     async      chip reset, active low
``sync``                          in     async      rising edge starts a new epoch
``linkK_clk`` (K = 0 to 3)        in     \-         forwarded link clock, 100 to 125 MHz
``linkK_frame``                   in     linkK_clk  high on the first byte of a frame
``linkK_data[7:0]``               in     linkK_clk  frame bytes, most significant byte first
``out_clk``                       out    \-         forwarded output clock
``out_frame``                     out    out_clk    high on the first word of a pair
``out_data[15:0]``                out    out_clk    pair words
``spi_sclk``                      in     \-         SPI clock, up to 10 MHz, mode 0
``spi_cs_n``                      in     spi_sclk   SPI chip select, active low
``spi_mosi``                      in     spi_sclk   SPI data in
``spi_miso``                      out    spi_sclk   SPI data out, 0 while ``spi_cs_n`` is high
``irq``                           out    async      high while any unmasked status bit is set
``test_mode``                     in     static     1 selects test mode
``scan_en``                       in     clk        scan shift enable, acts only in test mode
================================  =====  =========  ==============================================

In functional operation and BIST, ``clk`` and each link clock run at any
period from 8 ns (125 MHz) to 10 ns (100 MHz). The link clocks are
asynchronous to ``clk`` and to each other, and need not run at the core's
rate. SPI runs at up to 10 MHz and scan shift at 25 MHz, whatever the core
clock. Three registers count core cycles against bounds that are set in
time, so their settings depend on the core clock (see Settings that depend
on the core clock).

Timing at the pins
~~~~~~~~~~~~~~~~~~

* Link inputs are valid from 1.0 ns to 4.0 ns after their clock's rising
  edge, at every link period, and are sampled on the next rising edge.
* ``out_data`` and ``out_frame`` change within 1.0 ns of the rising edge of
  ``out_clk``, into 10 pF.
* ``spi_mosi`` and ``spi_cs_n`` may change up to 45% of the SPI period after
  the rising edge of ``spi_sclk``. ``spi_miso`` is launched on the rising edge
  of ``spi_sclk`` and is valid 45% of the period before the next one.
* The first rising edge of ``spi_sclk`` comes at least 50 ns after
  ``spi_cs_n`` falls, and ``spi_cs_n`` rises at least 50 ns after the last
  edge and stays high at least 100 ns.
* ``irq`` settles at its pin within 10 ns of the rising edge of ``clk``
  that changes it. At 125 MHz this is more than one core period, so treat
  ``irq`` as an asynchronous level.
* In scan shift the tester drives inputs up to 4 ns after the rising edge of
  ``clk`` (40 ns period) and samples outputs at the next rising edge.

Pad order
~~~~~~~~~

The chip goes in an 88-lead QFN, with one lead for each pad. Each side holds
22 pads, and the ring has 68 signal pads and 20 supply pads (6 core ``VDD``,
6 core ``VSS``, 4 ``IOVDD`` and 4 ``IOVSS``). The table below gives the order
along each side. The pads run from south to north on the west and east sides,
and from west to east on the north and south sides.

=====  ==============================================================================
Edge   Pads in order
=====  ==============================================================================
west   VSS, VDD, link1 group, link0 group
east   VSS, VDD, link3 group, link2 group
north  IOVDD, IOVSS, ``out_data[0]`` to ``out_data[7]``, ``out_clk``, ``out_frame``,
       ``out_data[8]`` to ``out_data[15]``, IOVSS, IOVDD
south  VDD, VSS, IOVDD, IOVSS, VDD, VSS, ``rst_n``, ``sync``, ``test_mode``,
       ``scan_en``, ``clk``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq``, VDD, VSS, IOVDD, IOVSS, VDD, VSS
=====  ==============================================================================

A link group is ``data[0]`` to ``data[3]``, ``clk``, ``frame``, ``data[4]``
to ``data[7]``, so the clock pad sits in the middle of its data pads. The
supply pads of the west side face the keep-out at the southwest core corner.

The leads are numbered as on the package. Seen from above, with the die face
up and its north edge at the top, lead 1 is the northmost pad of the west
side, and the numbers run counter-clockwise: down the west side, east along
the south side, up the east side and west along the north side. Pad centres
are in microns from the lower left corner of the die. A supply pad has no
port, and its net is the supply that it feeds. The table is written from
Melanite-CP's final DEF by ``scripts/pad_table.py`` (``make pad-table``),
which also checks the counts above and the side of each signal group.
``make views`` fails while this table differs from the layout. HR has the
same leads, pad cells and order on its larger die, about 3,050 um square, so
only the pad centres differ.

.. pad table start
   Written by scripts/pad_table.py from the chip's final DEF.

====  =====  =======================  =================  ======  ======  ======
Lead  Side   Pad cell                 Net                Dir     x (um)  y (um)
====  =====  =======================  =================  ======  ======  ======
1     west   ``sg13g2_IOPadIn``       ``link0_data[7]``  in      150.0   2158.0
2     west   ``sg13g2_IOPadIn``       ``link0_data[6]``  in      150.0   2069.0
3     west   ``sg13g2_IOPadIn``       ``link0_data[5]``  in      150.0   1980.0
4     west   ``sg13g2_IOPadIn``       ``link0_data[4]``  in      150.0   1891.0
5     west   ``sg13g2_IOPadIn``       ``link0_frame``    in      150.0   1802.0
6     west   ``sg13g2_IOPadIn``       ``link0_clk``      in      150.0   1713.0
7     west   ``sg13g2_IOPadIn``       ``link0_data[3]``  in      150.0   1624.0
8     west   ``sg13g2_IOPadIn``       ``link0_data[2]``  in      150.0   1535.0
9     west   ``sg13g2_IOPadIn``       ``link0_data[1]``  in      150.0   1446.0
10    west   ``sg13g2_IOPadIn``       ``link0_data[0]``  in      150.0   1357.0
11    west   ``sg13g2_IOPadIn``       ``link1_data[7]``  in      150.0   1268.0
12    west   ``sg13g2_IOPadIn``       ``link1_data[6]``  in      150.0   1179.0
13    west   ``sg13g2_IOPadIn``       ``link1_data[5]``  in      150.0   1090.0
14    west   ``sg13g2_IOPadIn``       ``link1_data[4]``  in      150.0   1001.0
15    west   ``sg13g2_IOPadIn``       ``link1_frame``    in      150.0   912.0
16    west   ``sg13g2_IOPadIn``       ``link1_clk``      in      150.0   823.0
17    west   ``sg13g2_IOPadIn``       ``link1_data[3]``  in      150.0   734.0
18    west   ``sg13g2_IOPadIn``       ``link1_data[2]``  in      150.0   645.0
19    west   ``sg13g2_IOPadIn``       ``link1_data[1]``  in      150.0   556.0
20    west   ``sg13g2_IOPadIn``       ``link1_data[0]``  in      150.0   467.0
21    west   ``sg13g2_IOPadVdd``      ``VDD``            power   150.0   378.0
22    west   ``sg13g2_IOPadVss``      ``VSS``            ground  150.0   289.0
23    south  ``sg13g2_IOPadVdd``      ``VDD``            power   310.0   150.0
24    south  ``sg13g2_IOPadVss``      ``VSS``            ground  420.0   150.0
25    south  ``sg13g2_IOPadIOVdd``    ``IOVDD``          power   530.0   150.0
26    south  ``sg13g2_IOPadIOVss``    ``IOVSS``          ground  640.0   150.0
27    south  ``sg13g2_IOPadVdd``      ``VDD``            power   750.0   150.0
28    south  ``sg13g2_IOPadVss``      ``VSS``            ground  860.0   150.0
29    south  ``sg13g2_IOPadIn``       ``rst_n``          in      970.0   150.0
30    south  ``sg13g2_IOPadIn``       ``sync``           in      1080.0  150.0
31    south  ``sg13g2_IOPadIn``       ``test_mode``      in      1190.0  150.0
32    south  ``sg13g2_IOPadIn``       ``scan_en``        in      1300.0  150.0
33    south  ``sg13g2_IOPadIn``       ``clk``            in      1410.0  150.0
34    south  ``sg13g2_IOPadIn``       ``spi_sclk``       in      1520.0  150.0
35    south  ``sg13g2_IOPadIn``       ``spi_cs_n``       in      1630.0  150.0
36    south  ``sg13g2_IOPadIn``       ``spi_mosi``       in      1740.0  150.0
37    south  ``sg13g2_IOPadOut30mA``  ``spi_miso``       out     1850.0  150.0
38    south  ``sg13g2_IOPadOut30mA``  ``irq``            out     1960.0  150.0
39    south  ``sg13g2_IOPadVdd``      ``VDD``            power   2070.0  150.0
40    south  ``sg13g2_IOPadVss``      ``VSS``            ground  2180.0  150.0
41    south  ``sg13g2_IOPadIOVdd``    ``IOVDD``          power   2290.0  150.0
42    south  ``sg13g2_IOPadIOVss``    ``IOVSS``          ground  2400.0  150.0
43    south  ``sg13g2_IOPadVdd``      ``VDD``            power   2510.0  150.0
44    south  ``sg13g2_IOPadVss``      ``VSS``            ground  2620.0  150.0
45    east   ``sg13g2_IOPadVss``      ``VSS``            ground  2794.0  289.0
46    east   ``sg13g2_IOPadVdd``      ``VDD``            power   2794.0  378.0
47    east   ``sg13g2_IOPadIn``       ``link3_data[0]``  in      2794.0  467.0
48    east   ``sg13g2_IOPadIn``       ``link3_data[1]``  in      2794.0  556.0
49    east   ``sg13g2_IOPadIn``       ``link3_data[2]``  in      2794.0  645.0
50    east   ``sg13g2_IOPadIn``       ``link3_data[3]``  in      2794.0  734.0
51    east   ``sg13g2_IOPadIn``       ``link3_clk``      in      2794.0  823.0
52    east   ``sg13g2_IOPadIn``       ``link3_frame``    in      2794.0  912.0
53    east   ``sg13g2_IOPadIn``       ``link3_data[4]``  in      2794.0  1001.0
54    east   ``sg13g2_IOPadIn``       ``link3_data[5]``  in      2794.0  1090.0
55    east   ``sg13g2_IOPadIn``       ``link3_data[6]``  in      2794.0  1179.0
56    east   ``sg13g2_IOPadIn``       ``link3_data[7]``  in      2794.0  1268.0
57    east   ``sg13g2_IOPadIn``       ``link2_data[0]``  in      2794.0  1357.0
58    east   ``sg13g2_IOPadIn``       ``link2_data[1]``  in      2794.0  1446.0
59    east   ``sg13g2_IOPadIn``       ``link2_data[2]``  in      2794.0  1535.0
60    east   ``sg13g2_IOPadIn``       ``link2_data[3]``  in      2794.0  1624.0
61    east   ``sg13g2_IOPadIn``       ``link2_clk``      in      2794.0  1713.0
62    east   ``sg13g2_IOPadIn``       ``link2_frame``    in      2794.0  1802.0
63    east   ``sg13g2_IOPadIn``       ``link2_data[4]``  in      2794.0  1891.0
64    east   ``sg13g2_IOPadIn``       ``link2_data[5]``  in      2794.0  1980.0
65    east   ``sg13g2_IOPadIn``       ``link2_data[6]``  in      2794.0  2069.0
66    east   ``sg13g2_IOPadIn``       ``link2_data[7]``  in      2794.0  2158.0
67    north  ``sg13g2_IOPadIOVdd``    ``IOVDD``          power   2620.0  2313.0
68    north  ``sg13g2_IOPadIOVss``    ``IOVSS``          ground  2510.0  2313.0
69    north  ``sg13g2_IOPadOut30mA``  ``out_data[15]``   out     2400.0  2313.0
70    north  ``sg13g2_IOPadOut30mA``  ``out_data[14]``   out     2290.0  2313.0
71    north  ``sg13g2_IOPadOut30mA``  ``out_data[13]``   out     2180.0  2313.0
72    north  ``sg13g2_IOPadOut30mA``  ``out_data[12]``   out     2070.0  2313.0
73    north  ``sg13g2_IOPadOut30mA``  ``out_data[11]``   out     1960.0  2313.0
74    north  ``sg13g2_IOPadOut30mA``  ``out_data[10]``   out     1850.0  2313.0
75    north  ``sg13g2_IOPadOut30mA``  ``out_data[9]``    out     1740.0  2313.0
76    north  ``sg13g2_IOPadOut30mA``  ``out_data[8]``    out     1630.0  2313.0
77    north  ``sg13g2_IOPadOut30mA``  ``out_frame``      out     1520.0  2313.0
78    north  ``sg13g2_IOPadOut30mA``  ``out_clk``        out     1410.0  2313.0
79    north  ``sg13g2_IOPadOut30mA``  ``out_data[7]``    out     1300.0  2313.0
80    north  ``sg13g2_IOPadOut30mA``  ``out_data[6]``    out     1190.0  2313.0
81    north  ``sg13g2_IOPadOut30mA``  ``out_data[5]``    out     1080.0  2313.0
82    north  ``sg13g2_IOPadOut30mA``  ``out_data[4]``    out     970.0   2313.0
83    north  ``sg13g2_IOPadOut30mA``  ``out_data[3]``    out     860.0   2313.0
84    north  ``sg13g2_IOPadOut30mA``  ``out_data[2]``    out     750.0   2313.0
85    north  ``sg13g2_IOPadOut30mA``  ``out_data[1]``    out     640.0   2313.0
86    north  ``sg13g2_IOPadOut30mA``  ``out_data[0]``    out     530.0   2313.0
87    north  ``sg13g2_IOPadIOVss``    ``IOVSS``          ground  420.0   2313.0
88    north  ``sg13g2_IOPadIOVdd``    ``IOVDD``          power   310.0   2313.0
====  =====  =======================  =================  ======  ======  ======

.. pad table end

Test mode
~~~~~~~~~

With ``test_mode`` = 1, scan chain c (0 to 7) enters on
``link{c/2}_data[c%2]`` and leaves on ``out_data[c]``. ``out_data[15:8]``,
``out_frame`` and ``out_clk`` keep their functions. The chains hold 1,382
to 1,383 flops in Melanite-CP and 1,410 to 1,411 in HR (run
``release-2.0-record``), and no synchronizer first stage lies on a chain. *Melanite-CP integration notes* list each chain's length.

``test_mode`` is static. Change it only while ``rst_n`` is low. In test
mode the clock multiplexers put ``clk`` on the SPI shift logic, so the
registers can't be reached over SPI and keep their reset values until the
scan chains load them.

SPI protocol
------------

SPI mode 0, most significant bit first. A transfer starts with ``spi_cs_n``
falling. The chip samples ``spi_mosi`` on each rising edge of ``spi_sclk``.

==========  ===============  ===========================================================
Command     Transfer bits    Layout
==========  ===============  ===========================================================
0x02 write  56               command byte, 16-bit register address, 32-bit data
0x0B read   64               command byte, 16-bit register address, turnaround byte,
                             32-bit data on ``spi_miso``
==========  ===============  ===========================================================

In a read, the chip launches data bit 31 on the 32nd rising edge and each
following bit on the next edge, and the master samples bit 31 on the 33rd
rising edge and bit 0 on the 64th. The register is read in the core clock
during the turnaround byte, so the word is consistent. Any other command is
ignored, and so are bits after the last. A write takes effect once the
56th edge has passed, whenever ``spi_cs_n`` then rises. A transfer cut short
does nothing.

Registers
---------

Registers are 32 bits wide and addressed by word. Unlisted bits read 0 and
ignore writes, and so do writes to RO registers. Unlisted addresses read 0.
RW registers read back what was written. W1C bits are cleared by writing 1.
The width is the number of bits that the register holds.

=======  ================  ======  =====  ============  ===============================================
Address  Name              Access  Width  Reset         Bits
=======  ================  ======  =====  ============  ===============================================
0x0000   ``ID``            RO      32     see below     [31:16] chip code, [7:0] revision
0x0001   ``LANE_CTRL``     RW      4      0             [3:0] lane enable
0x0002   ``LINK_CTRL``     RW      8      0             [3:0] link enable, [7:4] link soft reset
0x0003   ``ENERGY_WIN``    RW      20     0x028A01B3    [9:0] ``e_low`` (435), [25:16] ``e_high`` (650)
0x0004   ``COINC_WIN``     RW      16     48            [15:0] W, in timestamp counts (6 ns)
0x0005   ``RETENTION``     RW      16     400           [15:0] R, in timestamp counts (50 ns)
0x0006   ``HOLDOFF``       RW      12     256           [11:0] hold-off, in core cycles
0x0007   ``SYNC_GUARD``    RW      12     240           [11:0] guard time after ``sync``, core cycles
0x0008   ``WIN_IDLE``      RW      13     1024          [12:0] window idle clear, core cycles
0x0010   ``IRQ_STATUS``    W1C     8      0             see below
0x0011   ``IRQ_MASK``      RW      8      0             same bits as ``IRQ_STATUS``
0x0012   ``STATUS``        RO      8      0x40          [0] epoch, [1] BIST running, [5:2] lane busy,
                                                        [6] merge empty, [7] memory access busy
0x0020   ``MEM_CTRL``      RW      4      0             [1:0] lane, [4] memory (0 map, 1 calibration),
                                                        [8] auto-increment
0x0021   ``MEM_ADDR``      RW      10/12  0             [9:0] address, [11:0] in HR
0x0022   ``MEM_WDATA_HI``  RW      16     0             [15:0] bits 47:32 of the calibration word
0x0023   ``MEM_WDATA_LO``  RW      32     0             [31:0] bits 31:0; a write starts the memory write
0x0024   ``MEM_READ``      WO      \-     \-            a write of any value starts a memory read;
                                                        reads 0
0x0025   ``MEM_RDATA_LO``  RO      32     0             bits 31:0 of the last word read
0x0026   ``MEM_RDATA_HI``  RO      16     0             [15:0] bits 47:32 of the last word read
0x0030   ``BIST_CTRL``     WO      1      \-            [0] writing 1 starts BIST; reads 0
0x0031   ``BIST_STATUS``   RO      4      0             [0] done, [1] running, [2] last start refused,
                                                        [3] all 12 macros passed
0x0032   ``BIST_FAIL``     RO      12     0             bit 3k+m: lane k, memory m (0 map,
                                                        1 calibration, 2 singles buffer)
0x0033   ``BIST_CYCLES``   RO      16     0             [15:0] cycles of the last run, from the
                                                        accepted start to done
0x0040   counters          RO/C    32     0             see below
=======  ================  ======  =====  ============  ===============================================

The reset values are those of release 2.0, the same in both parts but for
``ID``. Chip code 0x4D43 is Melanite-CP and 0x4D48 is HR. The releases
differ in ``ID`` and in two reset values:

=======  ==============  ============  ==================  ================
Release  Part            ``ID``        ``ENERGY_WIN``      ``SYNC_GUARD``
=======  ==============  ============  ==================  ================
1.0      Melanite-CP     0x4D430001    0x028A015E (350)    192
1.1      Melanite-CP     0x4D430002    0x028A01B3 (435)    192
1.2      Melanite-CP     0x4D430002    0x028A01B3 (435)    192
1.3      Melanite-CP     0x4D430002    0x028A01B3 (435)    192
1.4      Melanite-CP     0x4D430003    0x028A01B3 (435)    240
2.0      Melanite-CP     0x4D430004    0x028A01B3 (435)    240
2.0      Melanite-CP HR  0x4D480001    0x028A01B3 (435)    240
=======  ==============  ============  ==================  ================

Release 2.0 of Melanite-CP behaves as release 1.4 in every register but
``ID``. Releases 1.1 to 1.3 read the same ``ID``. Release 1.3 is the first that
runs at 125 MHz, so software that must tell a release 1.3 part from a
release 1.2 part reads the clock that its board supplies. With the reset
window an event is kept when its energy lies from 435 to 650 inclusive, so
an event of energy 434 is counted as an energy reject. The revision field
is set by tie cells in the layout, so a later metal revision can change it
without new base layers.

``MEM_ADDR`` has ``2 * GRID_BITS`` bits, 10 in Melanite-CP and 12 in HR,
and reads back what was written. For the map it is the entry address {Y, X}
(Y in bits 9:5 in Melanite-CP and in bits 11:6 in HR), and it reaches every
entry. A calibration access uses bits 7:0. Software must write 0 in the bits
above a memory's depth (bits 9:8 or 11:8 for the calibration memory). Such
bits are ignored, so an access with a nonzero value there goes to the
address modulo the memory's depth. After a map read, ``MEM_RDATA_LO`` holds
the 16-bit entry in bits 15:0 and ``MEM_RDATA_HI`` reads 0.

Settings that depend on the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``HOLDOFF``, ``SYNC_GUARD`` and ``WIN_IDLE`` keep their functions in core
cycles and their reset values at every clock. The bounds that they must
cover are set in time, by the modules (1.5 us at most from an event's
timestamp to the start of its frame) and by the timestamp range, and the
counts that they need grow with the core clock. ``COINC_WIN`` and
``RETENTION`` count timestamp units of 125 ps and keep their meaning at
every clock. The table gives the needs at both ends of the clock range, with
``RETENTION`` at its reset value, and the reset values of both parts.

==============  =====  =======================  ===========================  ==================================
Register        Reset  Needed at 100 MHz        Needed at 125 MHz            What you write
==============  =====  =======================  ===========================  ==================================
``HOLDOFF``     256    174 or more              213 or more                  the reset value, or 295 or more at
                                                                             125 MHz where the modules run
                                                                             near their bound
``SYNC_GUARD``  240    164 or more              202 or more, 204 or more     nothing (release 1.3: 240 after
                                                with links at 10 ns          every reset, with ``clk`` above
                                                                             100 MHz)
``WIN_IDLE``    1024   294 or more and below    296 or more (335 or more     the reset value
                       6,000                    with ``HOLDOFF`` at 295)
                                                and below 7,500
==============  =====  =======================  ===========================  ==================================

An event stamped just before a ``sync`` edge enters the core up to 202
cycles after the edge at 125 MHz, or 204 with modules that keep their links
at 10 ns. The reset value of 240, which HR and Melanite-CP from release 1.4
on have, covers it at every clock from 8 to 10 ns. On a release 1.3 part, whose
reset value is 192, software must write ``SYNC_GUARD`` with 240 after every
reset and before the first rising edge of ``sync`` whenever ``clk`` runs
above 100 MHz, because the guard time is loaded at each edge and such an
event would otherwise take the new epoch with a timestamp of the old time
base. At 125 MHz any value of 204 or more is correct. The write of 240 is
harmless on every later part and correct at 100 MHz on every release. A
longer guard drops more of the events whose timestamps are new: at 100 MHz,
240 cycles last 2.4 us instead of 1.92 us. Read ``ID`` to tell the releases
apart (revision 2 of Melanite-CP is release 1.1 to 1.3).

The reset value of ``HOLDOFF`` covers the 213 cycles that 125 MHz needs,
and leaves 43 cycles for short queues in the singles buffers, against 82 at
100 MHz. Where the modules run near their bound, write 295 or more to keep
that room.

The window keeps its entries for ``WIN_IDLE`` core cycles after the last
single that it inserted. A single that reaches the window ``WIN_IDLE``
cycles after that insertion is still compared with them, and one that
reaches it a cycle later finds them cleared. ``WIN_IDLE`` must exceed
``HOLDOFF`` plus R in core cycles, rounded up, plus 32 cycles, so that every
partner of a single is still in the window when it arrives. R in core cycles
is R/80 at 100 MHz and R/64 at 125 MHz, 5 and 7 cycles (6.25 rounded up)
at the reset value of ``RETENTION``. With the reset values the sum is
293 at 100 MHz and 295 at 125 MHz, and the table gives the smallest value
above it. The register must also stay below 60 us in core cycles (6,000 at
100 MHz and 7,500 at 125 MHz), so that no entry survives a wrap of the
timestamps. With R at its reset value, the reset value of 1,024 meets both
limits at every clock, also with ``HOLDOFF`` at 295.

Where SPI and the hardware meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SPI write reaches the core clock as one register write, about four core
cycles after the 56th rising edge of ``spi_sclk``. The table gives the
outcome wherever that write, or a read, meets the hardware acting on the same
register. The interrupt status and the counters are given below.

======================  ==========================================================================
Register                Outcome
======================  ==========================================================================
``LANE_CTRL``           While BIST runs every lane is held disabled, whatever the register
                        holds, and the register still reads back what was written. The lanes
                        take the register's value again when the run ends.
``LINK_CTRL``           A link's receiver is held in reset on both sides of its crossing for as
                        long as its soft reset bit is 1. Clearing an enable abandons a frame in
                        progress without a framing error. A change reaches the receiver within
                        5 link cycles after the write takes effect, and a frame that starts
                        within that time may follow the old or the new setting.
``ENERGY_WIN``          Both bounds change in one cycle, and each lane takes them one cycle
                        later. An event in flight is judged against the old or the new window,
                        according to the cycle in which it reaches the energy check, never a mix.
``COINC_WIN``,          Each forwarded single is compared with the value that holds in the cycle
``RETENTION``,          of its compare, and the merge uses the current hold-off in each cycle.
``HOLDOFF``             Software must keep R at least W plus the span of the loaded time offsets.
``SYNC_GUARD``          The guard time is loaded at each rising edge of ``sync``. A write
                        during a guard time acts at the next edge.
``WIN_IDLE``            The idle count is compared with the current value in each cycle, so a
                        smaller value can clear the window at once.
``MEM_ADDR``            With auto-increment set, the address steps in the cycle after each
                        completed access. An SPI write in that same cycle wins, and the address
                        wraps from 1023 to 0 (from 4095 to 0 in HR). A refused access leaves it
                        unchanged.
``MEM_WDATA_LO``,       A write to ``MEM_WDATA_LO`` or ``MEM_READ`` while BIST runs or while the
``MEM_READ``            previous access is busy is refused and sets ``IRQ_STATUS`` bit 2. The
                        memory is neither written nor read, and ``MEM_RDATA_LO``,
                        ``MEM_RDATA_HI`` and ``MEM_ADDR`` keep their values, but
                        ``MEM_WDATA_LO`` still takes the written word.
``MEM_CTRL``,           The lane, memory, address and write data of an access are taken in the
``MEM_WDATA_HI``        cycle in which it starts, so a later write cannot change the access.
``BIST_CTRL``           A start is refused unless ``LANE_CTRL`` is 0, every lane is idle
                        (``STATUS`` [5:2] = 0), the merge is empty, no memory access is busy
                        and no run is in progress. A refused start sets ``BIST_STATUS`` bit 2
                        and ``IRQ_STATUS`` bit 1 and changes nothing else, so a run in progress
                        goes on and the results of the last run stay.
``BIST_STATUS``,        An accepted start clears done, refused, passed, ``BIST_FAIL`` and
``BIST_FAIL``,          the count. ``BIST_CYCLES`` counts while the run goes on, and done,
``BIST_CYCLES``         passed and ``BIST_FAIL`` change together in the cycle in which the run
                        ends.
======================  ==========================================================================

Interrupt status
~~~~~~~~~~~~~~~~

=====  =====================================================================
Bit    Set when
=====  =====================================================================
0      BIST done
1      BIST start refused
2      SPI memory access refused (BIST running, or an access still busy)
3      link framing error on any link
4      singles buffer drop on any lane
5      late single at the merge
6      window overflow
7      pair FIFO drop
=====  =====================================================================

A status bit that is set by hardware in the cycle in which SPI clears it
stays set. ``irq`` is high while ``IRQ_STATUS`` and ``IRQ_MASK`` share a set
bit.

Counters
~~~~~~~~

Counters are 32 bits and stop at their largest value. A write of any value
to a counter's address clears it. When the clear meets an increment in the
same cycle, the event is counted and the counter reads 1 afterwards.

=================  =======================================
Address            Counter
=================  =======================================
0x0040 + 8k + 0    lane k: events accepted
0x0040 + 8k + 1    lane k: crystal map rejects
0x0040 + 8k + 2    lane k: energy rejects
0x0040 + 8k + 3    lane k: singles buffer drops
0x0040 + 8k + 4    lane k: singles taken by the merge
0x0040 + 8k + 5    link k: framing errors
0x0060             merge: late singles
0x0061             merge: epoch drops
0x0062             window: singles forwarded into the window
0x0063             window: pairs formed
0x0064             window: multiples
0x0065             window: overflows
0x0066             pair FIFO drops
0x0067             pairs sent on the output link
=================  =======================================

Memory access
~~~~~~~~~~~~~

Write ``MEM_CTRL`` and ``MEM_ADDR``, then, for a calibration word,
``MEM_WDATA_HI``, and last ``MEM_WDATA_LO``, which writes the whole word in
one access. A map write takes bits 15:0 of ``MEM_WDATA_LO`` and writes one
entry. In HR, where four entries share a word of the map macro, the write
changes only the addressed entry and leaves the other three as they were. A
write to ``MEM_READ`` reads the word into ``MEM_RDATA_LO`` and
``MEM_RDATA_HI``, or for the map the addressed entry. An access completes
within 8 core cycles, well inside one SPI transfer. With auto-increment set,
``MEM_ADDR`` increments after each access, so a whole map loads with one
``MEM_ADDR`` write and 1,024 map writes (4,096 in HR). A chip reset, like
BIST, leaves the crystal map and calibration contents undefined, so load them
after every reset.

BIST sequence
-------------

The memory BIST runs March C- on all twelve SRAMs at once and is driven
entirely over SPI. The chip must be idle when it starts, so you stop the
traffic first, start the run, wait for its end and read the results. Every
step below is one SPI transfer unless it says otherwise.

====  =====================  ===========  =========================================================
Step  Transfer               Data         Purpose
====  =====================  ===========  =========================================================
1     write ``LANE_CTRL``    0x00000000   disable every lane
2     read ``STATUS``        \-           repeat until bits [5:2] and [7] are 0 and bit [6] is 1,
                                          so the lanes, the merge and memory access are empty
3     write ``IRQ_STATUS``   0x00000003   clear BIST done and BIST start refused
4     write ``IRQ_MASK``     bit 0 set    optional: raise ``irq`` when the run is done
5     write ``BIST_CTRL``    0x00000001   start the run
6     read ``BIST_STATUS``   0x2 wanted   running; bit 2 set means that the start was refused
7     read ``BIST_STATUS``   bit 0 set    repeat, or wait for ``irq``, until done
8     read ``BIST_STATUS``   0x9 wanted   done and all 12 macros passed
9     read ``BIST_FAIL``     0 wanted     the 12 pass/fail bits, 1 for a failing macro
10    read ``BIST_CYCLES``   10,260       length of the run in core cycles
11    write ``IRQ_STATUS``   0x00000001   clear BIST done, which lowers ``irq``
12    memory writes          \-           reload every crystal map and calibration word
13    write ``LANE_CTRL``    0x0000000F   enable the lanes again
====  =====================  ===========  =========================================================

In step 6, the first read after the start also returns 0x2 during a rerun,
because an accepted start clears done and passed. Bit k of ``BIST_FAIL`` is
set, for k = 3 x lane + memory, when that macro read a word other than the
expected one at least once. The memory numbers are 0 for the crystal map,
1 for the calibration memory and 2 for the singles buffer. HR's map word has
64 bits, and a wrong value in any of them sets the map's bit. The run has
the same length in both parts.

A run takes 10,260 core cycles, which ``BIST_CYCLES`` then reads: 10 x 1024
March operations, one cycle of mode entry, 16 cycles of drain, one cycle of
exit, one result cycle and the cycle that accepts the start. That is 82.1 us
at 125 MHz and 102.6 us at 100 MHz. In the sign-off of run ``release-1.3-record``, at 8 ns,
the chip testbench read 10,260 from ``BIST_CYCLES`` and measured 10,266 core
cycles from the last rising edge of ``spi_sclk`` in the start write to
``irq`` (figure ``bench_bist_cycles``). Either part gives 10,265 or 10,266
core cycles from the last rising edge of ``spi_sclk`` in the start write to
``irq``, by the phase of ``spi_sclk`` against ``clk``. The 5 or 6 cycles
above ``BIST_CYCLES`` are the SPI crossing and the interrupt register.

While the run goes on, the chip behaves as follows.

* Every lane is held disabled, so events arriving on the links are ignored.
* A memory access over SPI is refused.
* Every other register can be read and written. ``STATUS`` bit 1 and
  ``BIST_STATUS`` bit 1 read 1.
* A second start is refused and does not disturb the run.
* The link receivers keep running and count framing errors, and the held
  lanes ignore their events. A run clears no counter.

When the run ends, the singles buffer and merge FIFO pointers are reset and
the window is cleared. The crystal map and calibration contents are
undefined, so they must be reloaded (step 12) before any lane is enabled. A
``LANE_CTRL`` value written during the run enables its lanes at once,
without that reload, so write ``LANE_CTRL`` only after step 12.

A start with traffic present is refused, on the conditions that
``BIST_CTRL`` gives above. Apart from the two refusal bits, traffic then goes
on as if the write had not been made, and the results of the previous run
stay readable. After the traffic has drained,
the sequence can be repeated from step 1. A restart after done runs the
whole March again, and its results replace those of the previous run. A
chip reset (``rst_n`` low) during a run stops it, clears every BIST register
and leaves the memory contents undefined.

Lane ports
----------

Every lane port is registered at the lane's boundary, so the top sees a flop
close to each pin.

=====================  =====  =====  =============================================================
Port                   Dir    Width  Function
=====================  =====  =====  =============================================================
``clk``                in     1      core clock
``rst_n``              in     1      core reset, already synchronized
``ev_valid``           in     1      an event is presented in this cycle
``ev_data``            in     80     the event
``ev_stamp``           in     16     arrival stamp
``ev_epoch``           in     1      epoch tag, carried to ``sg_data`` (0 in the chip)
``sg_valid``           out    1      push of one single, costs one credit
``sg_data``            out    59     epoch tag, arrival stamp and single
``sg_credit``          in     1      one credit returned
``cfg_enable``         in     1      the lane accepts events
``cfg_module``         in     2      module number, tied at the top
``cfg_e_low``          in     10     energy window, low end
``cfg_e_high``         in     10     energy window, high end
``mem_req``            in     1      start of a memory access, one cycle
``mem_write``          in     1      the access is a write
``mem_sel``            in     1      0 crystal map, 1 calibration
``mem_addr``           in     10/12  address, 12 bits in ``lane_hr`` (calibration: bits 7:0)
``mem_wdata``          in     48     write data (map: bits 15:0)
``mem_ack``            out    1      the access has completed, one cycle
``mem_rdata``          out    48     word of the last read, from its ``mem_ack`` on
``bist_active``        in     1      BIST mode: functional ``A_MEN`` held low
``bist_en``            in     1      drives ``A_BIST_EN`` of the three macros
``bist_addr``          in     10     March address
``bist_wen``           in     1      March write
``bist_ren``           in     1      March read
``bist_data``          in     1      data background, written to every bit
``bist_expect``        in     1      expected value of every bit of this read
``bist_clear``         in     1      clears the fail flags
``bist_fail``          out    3      sticky fail flags: [0] map, [1] calibration, [2] buffer
``st_event``           out    1      pulse: event accepted
``st_map_reject``      out    1      pulse: crystal map reject
``st_energy_reject``   out    1      pulse: energy reject
``st_buffer_drop``     out    1      pulse: singles buffer drop
``st_busy``            out    1      pipeline, buffer, output register or memory access not empty
``test_mode``          in     1      test mode
``scan_en``            in     1      scan shift enable
``scan_in``            in     2      lane scan chains in
``scan_out``           out    2      lane scan chains out
=====================  =====  =====  =============================================================

``cfg_*`` are static while the lane is enabled. A disabled lane ignores
``ev_valid`` and still sends the singles that it holds. ``mem_req`` comes at
most once until ``mem_ack``, and the other ``mem_*`` inputs are held from
``mem_req`` until ``mem_ack``. An access that arrives while ``bist_active``
is high waits until the functional memory enable is released and then
completes, so ``mem_ack`` never comes while ``bist_active`` is high. The lane
stays disabled and idle, with its four credits returned, for a whole BIST
run.

``mem_rdata`` takes the word of a read in the cycle of its ``mem_ack`` and
holds it in every cycle until the ``mem_ack`` of the next read. Writes, the
pipeline's own reads of both memories and BIST leave it unchanged, so you can
take the word in the cycle of ``mem_ack``, as the top does, or in any later
cycle before the next read completes. After a map read, bits 15:0 hold the
addressed entry and bits 47:16 are 0. In ``lane_hr`` the entry is selected
from the map word by bits 1:0 of the read's own ``mem_addr``. The port reads 0 from reset until the first read
completes. In test mode (``test_mode`` high) the register is clocked in every
cycle and the hold does not apply.

``st_busy`` rises two cycles after an accepted event or a ``mem_req`` and
stays high while an event is unresolved or an access is outstanding. It
falls in the cycle after the last reject, drop or ``mem_ack``, and two
cycles after the last push. While ``rst_n`` is low every other input may
take any value, and the lane leaves reset with four credits and no BIST pin
enabled.

Where requests meet
-------------------

==========================================  ====================================================
Requests                                    Outcome
==========================================  ====================================================
SPI access and pipeline read, one memory    The pipeline reads. The SPI access waits for the
                                            next cycle in which the pipeline does not use that
                                            memory, and then completes.
SPI calibration write and an event that     The event reads the whole old word or the whole new
reads the same word                         word, according to the cycle of the memory write.
HR: SPI map write and an event that reads   The write changes only its own entry. The event reads
the same map word                           its entry's old or new value, according to the cycle
                                            of the memory write.
HR: SPI map read and an event's map read    Each returns the entry that its own address selects.
in consecutive cycles
Buffer write and buffer read, one cycle     The write is done. The read waits for the next cycle.
SPI clear and hardware increment            The counter reads 1 afterwards.
SPI clear and hardware set of a status bit  The bit stays set.
Credit return and push in one cycle         The lane's credit count is unchanged.
BIST start and functional traffic           The start is refused unless every lane is disabled
                                            and idle, the merge is empty, no memory access is
                                            busy and no run is in progress. A refused start
                                            sets ``BIST_STATUS`` bit 2 and ``IRQ_STATUS`` bit 1.
SPI memory access during BIST               Refused, ``IRQ_STATUS`` bit 2 set, nothing done.
``sync`` and frames in flight               Singles that entered the core before the end of the
                                            guard time after the latest edge are dropped at the
                                            merge, also when edges follow each other closely.
                                            The output link completes its frame, and the pair
                                            FIFO and window are cleared.
``sync`` and an SPI write in one cycle      Independent; both take effect.
Two forwards due in one cycle               The oldest head goes, then the others in later
                                            cycles.
==========================================  ====================================================
