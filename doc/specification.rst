Melanite-CP specification
=========================

Melanite-CP is the coincidence processor of a dual-head breast PET camera,
built as one chip in IHP SG13G2. Four detector modules send digitized Anger
sums over four source-synchronous 8-bit links. Each event becomes a
calibrated single in its own lane. A merge puts the singles of the four lanes
in time order, a coincidence window pairs singles from opposing heads, and the
pairs leave on a 16-bit output link to the acquisition FPGA. SPI loads the
memories and settings, runs the memory BIST and reads status.

Melanite-CP HR is a derivative for detector modules whose flood histograms
need a finer grid to separate their crystals, as with smaller crystals or a
thinner light guide. It decodes position on a 64 x 64 flood grid instead of
32 x 32, so its crystal map holds 4,096 entries instead of 1,024. Everything
else is Melanite-CP's: the event, single and pair formats, the calibration
memory, the merge, the window, the output link, SPI, BIST, scan, the 88 pads
with their order and edges, the modes, the clocks and every timing bound.
This document describes Melanite-CP and gives HR's differences where they
arise.

The ports and registers, with every outcome that a user can observe, are
given in *Melanite-CP interface*. This document gives the function, the
formats, the clocking and the test structures.

Parts and levels
----------------

Both parts are built from one RTL. The top-level parameter ``GRID_BITS``
gives the bits of each flood coordinate, and every width that follows from
the grid is derived from it. A second chip-top parameter, ``REVISION``, sets
the revision field of ``ID``. Synthesis sets it to 3 only for the
equivalence proof of Melanite-CP against release 1.4.

==============  =============  =============  ===============  ==========  ===========
Part            ``GRID_BITS``  Lane           Chip top         ``ID``      Map entries
==============  =============  =============  ===============  ==========  ===========
Melanite-CP     5              ``lane``       ``melanite``     0x4D430004  1,024
Melanite-CP HR  6              ``lane_hr``    ``melanite_hr``  0x4D480001  4,096
==============  =============  =============  ===============  ==========  ===========

The module names are also the top cells of each part's GDS, so the blocks
of both parts can stand in one library. Each pair of top modules shares one
body: ``rtl/lane/lane.sv`` and ``rtl/lane/lane_hr.sv`` (and
``rtl/top/melanite.sv`` and ``rtl/top/melanite_hr.sv``) hold only the module
header with its parameter defaults and include the shared body. The chip
body instantiates its lanes through a macro that names the lane module, so
every instance has the same name in both parts.

=====================  =========================================================
Level                  Contents
=====================  =========================================================
``lane``, ``lane_hr``  event pipeline of one module with its three SRAMs,
                       instances ``u_lane0`` to ``u_lane3`` of the chip top,
                       hardened once and placed four times
``melanite``,          pad ring, link receivers, merge, coincidence window,
``melanite_hr``        output link, SPI, registers, BIST controller, resets,
                       test logic
=====================  =========================================================

Modules 0 and 1 form head A, and modules 2 and 3 form head B. Link k feeds
lane k. Every level is signed off in the modes ``func``, ``bist`` and
``shift``.

================================  ==================  =========  =========================================
Clock (SDC name)                  Source              Period     Modes
================================  ==================  =========  =========================================
``clk``                           port ``clk``        8 ns       func, bist
``clk``                           port ``clk``        40 ns      shift (scan shift at 25 MHz)
``link0_clk`` to ``link3_clk``    ports of the same   8 ns       func, bist; asynchronous to ``clk`` and
                                  names                          to each other
``spi_sclk``                      port ``spi_sclk``   100 ns     func, bist; asynchronous
``out_clk``                       port ``out_clk``    forwarded  func, bist; generated from ``clk``
================================  ==================  =========  =========================================

The constraints and sign-off time both parts at 8 ns (125 MHz), the speed
grade that Melanite-CP took in release 1.3. The chip runs ``clk`` and each
link clock at any period from 8 ns to 10 ns, and the link clocks need not
run at the core's rate. Release 1.2 and earlier were signed off at 10 ns.

In test mode (``test_mode`` = 1) clock multiplexers put ``clk`` on the link and
SPI domains, reset synchronizers are bypassed and every clock gate is enabled
through its test input, so every scan flop is on ``clk``.

Testbench clocks
~~~~~~~~~~~~~~~~

The chip testbench clocks ``clk`` at the period of ``+period_ns`` and the
four link clocks at the period of ``+link_period_ns``. Sign-off adds
``+period_ns`` from the first clock of the part's design description (8 ns)
to every run, and
``+link_period_ns`` defaults to the core period, so the links run at the
core's rate unless you set them apart.

=====================  ========  ==========================================================
Plusarg                Default   Meaning
=====================  ========  ==========================================================
``+period_ns=P``       10        period of ``clk`` in ns
``+link_period_ns=L``  P         nominal period of the link clocks in ns; the half periods
                                 of links 0 to 3 are 0.5001, 0.4999, 0.5000 and 0.4998 L,
                                 so the links drift against the core and each other
=====================  ========  ==========================================================

SPI runs at 100 ns, and the ``rst_n`` and ``sync`` pulses keep their
lengths in ns, at every clock set. The testbench counts each quantity in
the clock that it belongs to. Frames, the slots of its directed traffic and
the start column of a case file are link cycles, and a case's offered
singles are counted per link cycle. Forwarded singles, hold-offs, guard
times, BIST cycles and the spacing of pairs are core cycles. Timestamps are
absolute time in units of 125 ps, and the modules' bound from timestamp to
frame start is 1.5 us. A case file advances its timestamps by 80 counts a
link cycle, which is absolute time at 10 ns links only. At other link
periods the case plays as a copy of itself scaled in time. The chip
compares timestamps only with each other, so the outcome in cycles is the
same.

``make bench-clocks`` builds the testbench once on the RTL and runs every
run of the design description at each clock set of ``BENCH_CLOCKS_SETS`` (core/link
in ns, ``10/10 8/8 8/10`` by default), four at a time.
``make bench-clocks-final`` does the same on the chip netlist in
``BENCH_CLOCKS_TOP_NETLIST`` (``build/melanite/eco.v`` by default), with the
cells built from the kit's Liberty and the lanes as RTL. Each ends with the
count of passed and failed runs.

=========  ======================================  ==============================================================
Set        Part                                    What the runs show
=========  ======================================  ==============================================================
10/10      the chip at 100 MHz, as release 1.2     the checks and figures of sign-off in cycles, as release
                                                   1.2 gave them
8/8        the chip with 125 MHz modules           every check and figure of sign-off; the BIST fail bits are
                                                   read about 11,750 cycles after the start transfer, against
                                                   12,000, because SPI stays at 10 MHz
8/10       the chip with 50 MS/s modules           links bound arrivals to 0.32 singles a core cycle, forwarded
                                                   with no drop; the output link cannot saturate
=========  ======================================  ==============================================================

At 8/10 the links offer at most 0.16 pairs a core cycle, under the output
link's one pair in six cycles, so no backlog builds from the link rate.
Three runs print a line that begins with ``note:`` and check what that set
can show instead:

* ``coinc`` checks that the pairs leave at no less than 0.97 of the offered
  rate (6.25 cycles a pair) while the traffic lasts, and prints no
  ``FIGURE pair_cycles``.
* ``bist`` builds the backlog of its refused start from 600 singles held by
  a hold-off of 4,095 cycles with link 3 silent.
* ``load`` checks in the pair FIFO pause that every pair leaves as it forms.
  The hold-off burst case of the same run still fills the pair FIFO.

At every set, ``sync`` works out the guard after a ``sync`` edge that the
clocks need (the modules' bound and ten link cycles in core cycles, and 4
cycles of crossing), writes ``SYNC_GUARD`` with 240 where its reset value
falls short, and prints both on a ``note:`` line. It then sends events
stamped one count before an edge whose frames start at the modules' bound,
and checks that each is dropped as old epoch. ``+sync_guard_reset`` keeps the
reset value whatever the clocks need, which fails the case on a part whose
reset value is short (release 1.3 at 8 ns).

The ``sync`` run goes on with the cases of close edges (``sync_close``, which
also runs alone). It raises ``sync`` twice within 4 to 63 cycles, after events
of the first guard time, over a backlog in the singles buffers and after a late
reference. Over a smaller backlog it raises ``sync`` six times 4 to 10 cycles
apart, and three times 20 cycles after each guard time has ended, with
events entering the core between the edges and in the last cycles of the last
guard time. It also sends coincidences 32,400 cycles after the guard time of
one edge, and 33,000 and 60,000 cycles after that of another, with the chip
idle in between. Last, with ``SYNC_GUARD`` at 0, it raises ``sync`` once and
twice 7 cycles apart over a backlog of 400 frames a link, and once and twice 10
cycles apart while coincidences that entered the core 10 to 40 cycles before
the edge wait at the merge. It checks that every old single is dropped as an
epoch drop, that no single is late and that the new time base still pairs. At
8/10 no backlog builds, which its ``note:`` line says.

Time base
---------

The modules time-stamp each event in units of 125 ps. A timestamp is 20 bits
and wraps every 2^20 counts (131.072 us). Timestamps are compared as the signed
difference modulo 2^20, so every pair of live timestamps must lie within half
the range (65.536 us), which is 6,553 core cycles at 100 MHz and 8,192 at
125 MHz. One core cycle is 80 counts at 100 MHz and 64 counts at 125 MHz.

The modules restart their timestamps at the rising edge of ``sync``, which
also starts a new epoch on the chip.

Each module must start the frame of an event no later than 1.5 us after the
event's timestamp (150 core cycles at 100 MHz, 188 at 125 MHz). Every figure
below that bounds disorder follows from this condition on the modules. The
sections below count those figures in cycles at 100 MHz, and section Counts
derived from time gives them at 125 MHz.

Event format
------------

An event is 80 bits, sent as ten bytes, most significant byte first, with
``linkK_frame`` high on the first byte.

=========  =====================================================
Bits       Field
=========  =====================================================
79:68      front corner sum A (unsigned)
67:56      front corner sum B
55:44      front corner sum C
43:32      front corner sum D
31:20      back-end total E (unsigned)
19:0       timestamp
=========  =====================================================

Lane function
-------------

Position and depth
~~~~~~~~~~~~~~~~~~

The lane forms the front sum F = A + B + C + D (14 bits) and the total energy
T = F + E (15 bits). Three restoring dividers then give the position X and Y
on the flood grid and the depth ratio Q.

==========  ===============================  ===============================
Quotient    Melanite-CP (5 bits)             HR (6 bits)
==========  ===============================  ===============================
X           min(31, floor(32 (B + C) / F))   min(63, floor(64 (B + C) / F))
Y           min(31, floor(32 (C + D) / F))   min(63, floor(64 (C + D) / F))
Q           min(63, floor(64 F / T))         min(63, floor(64 F / T))
==========  ===============================  ===============================

A zero divisor gives the largest quotient (X = Y = 31 in Melanite-CP,
X = Y = 63 in HR, and Q = 63). Each divider produces two quotient bits a
cycle, so all three finish in cycles 2 to 4 in both parts, HR's six-bit X
and Y like Q.

Crystal map
~~~~~~~~~~~

The crystal map holds one 16-bit entry for each point of the flood grid,
addressed by {Y, X}. It is 1024 x 16 in Melanite-CP (Y in bits 9:5) and
4096 x 16 in HR (Y in bits 11:6). An entry holds the crystal index in bits
7:0 and a valid flag in bit 15. Bits 14:8 are stored and ignored. An event
whose entry has the valid flag clear lies between crystals. It is dropped and
counted as a map reject.

Melanite-CP holds the map in one ``RM_IHPSG13_1P_1024x16_c2_bm_bist``, one
entry a word. The kit's 4096 x 16 macro (``RM_IHPSG13_1P_4096x16_c3_bm_bist``)
reads in 8.9 ns at the slow corner, which is beyond the 8 ns period, and BIST
must run at speed with no multicycle exception. HR therefore holds its map in
one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um), with four
entries a word. The word address is {Y, X[5:2]}, and X[1:0] selects one of
the word's four 16-bit fields. Each lane keeps three SRAMs, so HR has twelve,
like Melanite-CP.

Calibration word
~~~~~~~~~~~~~~~~

The calibration memory is 256 x 48, addressed by the crystal index.

=========  ===========================================================
Bits       Field
=========  ===========================================================
47:32      energy gain G, unsigned, in units of 2^-16
31:18      time offset O, two's complement, in timestamp counts
17:12      depth threshold 0 (6 bits, against Q)
11:6       depth threshold 1
5:0        depth threshold 2
=========  ===========================================================

Corrections
~~~~~~~~~~~

* Energy: e = min(1023, floor(T G / 2^16)). With a suitable gain, one LSB is
  1 keV and the photopeak lies at 511.
* Corrected timestamp: t = (timestamp + O) mod 2^20.
* Depth layer: the number of thresholds that Q reaches, so
  layer = [Q >= thr0] + [Q >= thr1] + [Q >= thr2] (0 to 3).
* Energy window: the single is kept when ``e_low`` <= e <= ``e_high``.
  Otherwise it is dropped and counted as an energy reject.

Single format
~~~~~~~~~~~~~

A single is 42 bits.

=========  =====================================================
Bits       Field
=========  =====================================================
41:22      corrected timestamp t
21:12      energy e
11:4       crystal index
3:2        depth layer
1:0        module number (the lane index)
=========  =====================================================

The singles buffer word and the lane output ``sg_data`` add the arrival stamp
and the epoch tag (59 bits). Bits 63:59 of the buffer word are written 0. The
lane carries the epoch tag from ``ev_epoch`` unchanged. The chip drives
``ev_epoch`` with 0 and the merge ignores bit 58, because it judges a single
old by its arrival stamp (section Epochs and sync).

=========  =====================================================
Bits       Field
=========  =====================================================
58         epoch tag
57:42      arrival stamp (16 bits, core cycle count at entry)
41:0       single
=========  =====================================================

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The lane has no ready signal and accepts one event every cycle. The pipeline
runs as follows, counted from the cycle in which the event is presented on
``ev_*``.

=========  ==============================================================
Cycle      Work
=========  ==============================================================
0          lane input register
1          front sum, total energy, position numerators
2 to 4     three dividers in parallel, two quotient bits a cycle
5          crystal map address {Y, X} presented to the map SRAM
6          map read, captured in a flop at the map pins
7          crystal index presented to the calibration SRAM
8          calibration read, captured at the calibration pins
9 to 10    energy times gain (two stages), timestamp plus offset,
           depth ratio against the thresholds
11         energy window check, single assembled
12         single written to the singles buffer, or passed to the output
           register (bypass)
13         single pushed on ``sg_valid`` if the lane holds a credit
=========  ==============================================================

In HR, cycles 5 to 7 handle the wider map word:

=========  ==============================================================
Cycle      Work in ``lane_hr``
=========  ==============================================================
5          word address {Y, X[5:2]} presented to the map SRAM, X[1:0]
           carried with the event
6          map read, all 64 bits captured in flops at the map pins, X[1:0]
           carried with the event
7          entry X[1:0] selected from the captured word, crystal index
           presented to the calibration SRAM
=========  ==============================================================

X[1:0] travels with its event through the cycle 5 and cycle 6 registers,
because the lane can take an event in every cycle. A single select register
beside the map address would give an event the select of the event behind
it. The entry select is a 4:1 multiplexer of 16 bits behind the capture
flops, in the same cycle as the calibration address, so both parts keep the
same cycle count.

The bound is 17 cycles from presentation on ``ev_*`` to the push on
``sg_valid`` with an empty buffer and a credit available. Both parts take 13.
The lane testbench reports the worst case as
``FIGURE event_latency_cycles N``.

Singles buffer
~~~~~~~~~~~~~~

The singles buffer is a 512-entry FIFO in a single-port SRAM. Each single
costs one write, and each single sent to the merge one read. A write wins a
conflict, and the read waits for the next free cycle. A full buffer drops the
new single and counts it as a buffer drop.

A single bypasses the buffer into the output register only when the buffer
is empty, no buffer read is in flight, and the output register is free or is
being emptied in that cycle. Singles leave the lane in the order in which they
were assembled. The buffer keeps one read in flight, so a backlog drains at one
single every two cycles, five times the lane's full event rate. The buffer is
full at 512 stored singles, and the capture and output registers hold two
more.

Credits
~~~~~~~

Each lane holds a credit counter, reset to 4, the depth of its FIFO at the
merge. A push on ``sg_valid`` costs one credit, and a pulse on ``sg_credit``
returns one. A lane pushes only while it holds a credit. A push and a credit
return in the same cycle leave the count unchanged.

Memory access from SPI
~~~~~~~~~~~~~~~~~~~~~~

SPI reaches the map and calibration memories through the lane's ``mem_*``
port. The pipeline always wins. The pipeline reads the map in cycle 5 of each
accepted event and the calibration memory in cycle 7 of each event whose map
entry is valid. An access waits for the next cycle in which its memory is not
read by the pipeline, which at the link rate (one event in ten cycles) is at
most one cycle. ``mem_ack`` then comes four cycles after ``mem_req``. A
calibration word is assembled in a staging register at the top and written
in one access, so an event reads either the old or the new word, never a
mix. A read captures the whole word at once.

The access address has ``2 * GRID_BITS`` bits, 10 in Melanite-CP and 12 in
HR. The map uses all of them. The calibration memory uses bits 7:0. Bits
above a memory's depth are ignored, so the access goes to the address modulo
the memory's depth (256 words for the calibration memory).

In HR a map access works on one entry of a 64-bit word:

* A write drives the 16-bit entry on all four fields of ``A_DIN`` and
  enables only the entry's own 16 bits of ``A_BM``, so the other three
  entries of the word keep their contents with no read first. Access
  address bits 11:2 give the word and bits 1:0 the entry.
* A read captures the whole word at the map pins and returns the entry that
  its own access address selects. The select is carried with the access, so
  a read granted in the cycle after an event's map read, or an event after
  the read, never takes the other's select.

Merge
-----

Each lane pushes its singles into its own 4-entry FIFO at the merge. The
merge returns a credit on ``sg_credit`` for each single that it takes.

In each cycle the merge looks at the heads of the FIFOs of the enabled lanes.
The oldest head is the one with the smallest corrected timestamp, compared as
the signed 20-bit difference. Between equal timestamps the lower lane index is
older. The oldest head is picked when every enabled lane has a head, or when
its age has reached the hold-off. The age is the current core cycle count less
the single's arrival stamp, modulo 2^16. At most one single is picked in a
cycle.

A pick takes two cycles. In the first, the merge compares the heads, pops the
oldest from its FIFO and returns its credit, and it registers the lane and
the FIFO entry that it picked. In the second, it reads the single from that
entry, sets its late flag against the last single forwarded, and registers
it as the forwarded single, which the window takes in the cycle after. The
entry still holds the single in the second cycle, because the lane can spend
the returned credit and refill the entry two cycles after the pop at the
earliest. The merge can pick again in the second cycle, so it still forwards
one single a cycle.

A head that is old (section Epochs and sync) is taken and dropped in the cycle
in which it reaches the head, or in the first cycle in which it is old, and
counted as an epoch drop. A single is late when its corrected timestamp is
smaller, by the signed difference, than that of the last single forwarded in
the same epoch; an equal timestamp is not late. A late single is flagged,
counted and still forwarded. The last single is forgotten after a flush, at
each rising edge of ``sync``, and after 4,095 cycles without a forward. Old
heads are dropped one a cycle, lowest lane first, and each is counted.

Heads of a disabled lane still take part in the oldest-first pick, so its
FIFO drains, but the merge never waits for a disabled lane.

The merge picks a single only while the pair FIFO has room for a pair from
it and from every single already picked and not yet through the window: the
ones in the merge's select and output registers, the one in the window's
compare stage and the pair being assembled. Pausing earlier than that is
allowed, because the output link never runs short as long as the FIFO holds
seven pairs. The singles buffers then hold the backlog, so a burst after a
long hold-off never overflows the pair FIFO.

Hold-off
~~~~~~~~

A single can still arrive from another lane with an older corrected
timestamp until the following sum has passed since the head arrived:

==========================================================  ===========
Term                                                        Core cycles
==========================================================  ===========
module bound, timestamp to frame start                      150
frame, ten link cycles                                      10
crossing to the core clock                                  4
lane bound                                                  17
time offsets, 40 ns of span at most (320 counts)            4
lane push to merge FIFO head (the FIFO write)               1
less the earliest arrival of the head (frame and crossing)  -12
==========================================================  ===========

That is 174 cycles. A single pushed on ``sg_valid`` is written into its
merge FIFO at the end of that cycle and takes part in the pick one cycle
later, which the lane bound does not count. The merge's select stage comes
after the pick and adds nothing to the sum. The hold-off register has 12
bits, and its reset value of 256 cycles covers the 174 and leaves room for
short queues in the singles buffers. At 125 MHz the sum is 213 cycles, which
the reset value also covers (see Counts derived from time).

Coincidence window
------------------

The window holds ``WINDOW_DEPTH`` entries in flops (12, see Size), in the
order in which they were inserted. Each entry holds a single, a valid flag and a paired flag.

For each forwarded single S, each valid entry E computes in one cycle the
signed 20-bit difference d = t(S) - t(E). E matches when ``|d| <= W``, E is from
the opposing head (module bit 1 differs) and E is not yet paired. The newest
matching entry is paired with S. That entry and S are both marked paired, so a
single takes part in at most one pair. A single with two or more matching
entries is counted once as a multiple, and the pair carries the multiple flag.
The flag is formed from the matches themselves, in parallel with the pick of
the newest one.

In the same cycle every valid entry with d > R is retired. S is then inserted
as the newest entry, and every entry moves one place towards the end. The
entry at the end leaves the window. If it was valid and not retired in that
cycle it is counted as a window overflow.

The multiple, late and epoch flags of a pair come from the arriving single.
A pair is counted when it is formed, also when the pair FIFO drops it. The
window counts a forwarded single when it is inserted.

R must be at least W plus the span of the loaded time offsets, because the
offsets reorder singles within one lane by up to that span. The window is
cleared at the rising edge of ``sync`` and when no single has been forwarded
for ``WIN_IDLE`` core cycles, so that no entry survives a wrap of the
timestamps. The idle count is 0 in the cycle after an insertion and grows by
one in each cycle without one. Once it reaches ``WIN_IDLE``, in the
``WIN_IDLE`` + 1st cycle after the last insertion, the entries take part in
no compare and are removed at the next update, while a single that arrives
is inserted as usual, pairs with nothing and restarts the count. The window
therefore keeps its entries for ``WIN_IDLE`` cycles after the last
insertion. The clear at ``sync`` and the flush at the end of BIST also drop
the single in the compare stage and every single that the merge presents in
the cycle of the clear and the four cycles after it, which can only be
old-epoch singles from the merge's select and output stages. The clear counts
nothing: the singles that it discards stay counted as taken and count neither
as forwarded nor as epoch drops, and the pairs that it removes from the pair
FIFO stay counted as formed and are not pair FIFO drops. The idle clear drops
no single.

``WIN_IDLE`` must exceed the hold-off plus R/80, rounded up, plus 32 cycles
and must stay below 6,000 cycles. Its smallest value is thus the hold-off
plus R/80, rounded up, plus 33 cycles (294 with the reset values). The lower
limit keeps every partner in the window while the modules keep their bound
and the hold-off covers the sum above, because no single is then late. A
single S that matches an entry is forwarded after the last inserted entry E,
and its timestamp is at most R/80 cycles later than E's. E entered the core
at least 12 cycles after its timestamp and reached its merge FIFO head 15
cycles later, and S entered the core at most 163 cycles after its own and
reaches its head 19 cycles later. If E was forwarded on its hold-off, S
follows within R/80 + 151 cycles. If E was forwarded because every enabled
lane showed a head, S either was a head already and follows within the
hold-off less 15 cycles, or arrives behind E in E's lane, where it completes
the heads, within R/80 + 155 cycles. S still pairs when it reaches the
window ``WIN_IDLE`` cycles after E. At the smallest value the margin against
R/80 + 155 cycles is the hold-off less 122 cycles, and against the hold-off
less 15 it is R/80 + 48 cycles at any hold-off. With R at its reset value
the margin is thus 52 cycles at the needed hold-off of 174 and 53 at the
reset value of 256, where the second gap is the longer. A pause for the pair
FIFO ends within about 55 cycles of the last insertion, because no pair
forms meanwhile and the output link sends the eight that it holds. These
counts are those of 100 MHz, where R is R/80 core cycles. At 125 MHz R is
R/64 core cycles, and section Counts derived from time gives the same
argument with its figures.

Pairs enter an 8-entry pair FIFO. A full FIFO drops the pair and counts it.

Pair format
~~~~~~~~~~~

A pair is 96 bits.

=========  =================================================================
Bits       Field
=========  =================================================================
95:54      single from head A (module 0 or 1)
53:12      single from head B (module 2 or 3)
11         multiple flag
10         late flag, set when S was late at the merge
9          epoch bit
8          0
7:0        CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0, no
           reflection and no final XOR, over bits 95:8, most significant first
=========  =================================================================

Output link
-----------

A pair leaves as six 16-bit words, bits 95:80 first, with ``out_frame`` high
on the first word. The link takes a pair only after it has been the head of
the pair FIFO for a full cycle, in which its CRC is computed and registered.
On an idle link the first word of a pair is therefore launched at the second
rising edge of ``clk`` after the edge that writes the pair into an empty
FIFO. A new pair can start in the cycle after the sixth word of the previous
one, because it waits as the head while the previous one is sent, so the
link carries one pair every six cycles (20.8 M pairs/s at 125 MHz, 16.7 M
pairs/s at 100 MHz). ``out_clk`` runs
continuously. Data and frame change within 1.0 ns of the rising edge of
``out_clk`` at the pins, so the FPGA samples on the falling edge. The top
testbench reports ``FIGURE pair_cycles N``, the mean cycles per pair under a
saturating load.

Each ``out_data`` and ``out_frame`` bit is launched from a flop beside its own
pad. ``out_clk`` leaves through a cell beside its pad whose delay matches the
flops' clock-to-output delay, and all of them hang on one balanced branch of
the clock tree. The output pad into 10 pF takes about 4.1 ns at the slow corner,
and OCV and uncertainty take 0.71 ns of the 1.0 ns window, which leaves 0.29 ns
for the skew of that branch and the difference between the cells.

Link receiver
-------------

The frame and data inputs are captured on ``linkK_clk`` in flops beside the
pads. A byte with ``linkK_frame`` high starts a frame. Bytes with the frame
input low before a frame has started are ignored. A frame input high within
the ten bytes of a frame is a framing error: the partial frame is dropped and
counted, and a new frame starts with that byte. The framing error counter
counts at most one error in four link cycles, with three more held, so a
frame input stuck high is undercounted. Clearing a link's enable abandons a
frame in progress without an error.

The assembled event is handed to the core clock through two holding
registers, used in turn, and a toggle that is synchronized into the core
clock. The core-side register drives the lane's ``ev_*`` ports for one cycle
and adds the arrival stamp (the low 16 bits of a free-running core cycle
count). One event per ten link cycles leaves at least 20
link cycles per holding register.

Epochs and sync
~~~~~~~~~~~~~~~

``sync`` is synchronized to ``clk``. Its rising edge toggles the epoch bit,
clears the window and the pair FIFO, and starts the guard time of
``SYNC_GUARD`` core cycles. The output link completes a frame in progress
and then takes only pairs formed after the edge. While it has no pair to
send, ``out_frame`` and ``out_data`` are 0.

Edges may follow each other at any spacing. A single is old when its event
entered the core before the end of the guard time after the latest edge, so
while a guard time runs every single in the core is old. The merge drops the
old singles that are still in a lane, its singles buffer or the merge FIFOs
and counts each as an epoch drop, and the clear removes those that the merge
has already picked. No old single is forwarded, however close the edges. The
guard time covers the events whose timestamps come from before the edge. Such
an event enters the core at most 164 cycles after it at 100 MHz (150 + 10 +
4), and at most 202 cycles after it at 125 MHz, or 204 with modules that keep
10 ns links (see Counts derived from time). The reset value of ``SYNC_GUARD``,
240, covers every clock from 8 to 10 ns in both parts. Events whose timestamps
are new but that enter during the guard time are dropped too.

The reset and sync logic keeps the cycle count of the first cycle after the
latest edge and its guard time, and the merge compares each head's arrival
stamp with it as the signed 16-bit difference. The mark is kept for 32,767
cycles and then dropped, before that difference could wrap. While the
modules keep their bound, a single leaves the merge within about 17,700
cycles of entering the core: the 202 cycles in which singles with older
timestamps can still enter, the hold-off of at most 4,095 cycles, and six
cycles for each of the about 2,220 singles that can be ahead of it (535 in
each lane's pipeline, buffer and merge FIFO, and those entering meanwhile),
because the output link sends a pair every six cycles.

Resets
------

======================  =====================================  ===================================================
Reset                   Minimum length                         What it resets
======================  =====================================  ===================================================
``rst_n`` low           50 ns, with ``clk`` and each running   the whole chip, asserted asynchronously and released
                        link clock toggling at least 5 times   through a synchronizer in each clock domain
link soft reset         4 core cycles and 4 link cycles        the receiver of that link on both sides of its
(``LINK_CTRL``)         (any SPI write sequence meets this)    crossing, while the rest of the chip runs
``spi_cs_n`` high       100 ns                                 the SPI shift logic only
======================  =====================================  ===================================================

While a receiver is in reset its link is ignored, and no event reaches its
lane. A frame in progress is lost. After ``rst_n`` rises, a transfer counts
only if the core clock had sampled ``spi_cs_n`` high before it began, so the
rest of a transfer that began in reset is ignored. The first transfer may
start 100 ns after ``rst_n`` rises, with ``spi_cs_n`` high until then.

Size
----

The cell counts below come from synthesis at the slow corner with every
register kept, buffers and ties left out, for the trial netlist (run
``trial-1`` in the run table). The unit figures of the top come from
synthesis of each unit alone, so they add up to slightly less than the top's
own count.

==========================================  ========  ===========
Unit                                        Planned   Synthesized
==========================================  ========  ===========
lane (each of four)                         5,000     4,752
link receivers (4)                          2,000     2,324
merge with its four input FIFOs             3,000     3,086
coincidence window at 12, pair FIFO         5,000     4,382
output link                                 (above)   538
SPI, registers, BIST controller, resets     3,000     about 7,000
pads                                        \-        88
top, whole                                  13,000    17,662
chip (top and four lanes)                   33,000    36,670
==========================================  ========  ===========

``WINDOW_DEPTH`` is set to 12, the end of the accepted range nearest to
32,000 cells. A depth of 16 adds about 870 cells. The chip still exceeds
32,000 by 15%, mostly because the register block holds 32 counters of 32 bits
(about 3,800 cells with their read multiplexer). The estimates above replace
the plan's, and no function was cut to meet the figure.

Release 1.2, with its clock gates, synthesizes to 17,488 logic cells at the
top and 4,719 in each lane, 36,364 for the chip (run ``release-1.2-record``).

At a depth of 12 the window holds every single of the last 12 forwarded. At
four full-rate links (0.4 singles a cycle) and the reset value of R
(400 counts, 5 cycles), about two singles are live, so the depth is not a
limit at the rated load.

HR adds to each lane 48 capture flops (64 at the map pins against 16), the
entry select and the wider BIST compare of the map, and leaves the top as it
is but for the wider memory address. Its budgets, at ``WINDOW_DEPTH`` 12,
are:

==========================================  =============
Unit                                        Cells, budget
==========================================  =============
``lane_hr`` (each of four)                  about 5,200
``melanite_hr`` top, after synthesis        about 18,700
chip (top and four lanes)                   about 39,500
==========================================  =============

Floorplan
---------

The floorplan follows the data flow from the west and east links to the
center and out at the north. The outline figures are those of run
``closure-timing-6``, and the utilization is that of release 1.1's base
layout (run ``release-1.1-base``).

================================  ==============================================================
Item                              Value
================================  ==============================================================
die                               2,944 x 2,463 um (7,251,072 um2)
core                              2,343.36 x 1,859.76 um, lower left corner at (300.00, 302.40)
pad ring                          60 um inside the die edge, so the seal ring fits outside it
core utilization                  52% planned, 52.0% placed, 53.4% routed, counting every
                                  standard cell and the twelve SRAMs over the core
lane                              883.68 x 699.30 um, 72% full (its SRAMs set the outline)
south band                        350 um high, the keep-out at its west end
keep-out                          300 x 300 um at the southwest core corner
link receiver strips              70 um wide, between the core's west and east edges and the lanes
gap between lanes in a column     30 um
================================  ==============================================================

The core was widened from the plan's 2,050 um, which would have held the
cells at 55% before the clock tree and repair, so the center column is about
435 um wide. The last 34 sites were added when the routed layout reached
55.1% with its repairs. Lanes 0 and 1 stand in the west column in orientation N, lane 1
lower, and lanes 2 and 3 in the east column mirrored about the vertical axis,
so the event pins face the link pads and the single and control pins face the
center. The lower lanes stand on the south band, which leaves a channel
above the keep-out from the west strip to the band. The keep-out carries a
placement blockage and routing blockages on Metal1 to TopMetal1, and has no
rows, no fill below TopMetal2 and no grid but TopMetal2 straps.

The center column holds the merge, and above it, near the output pads, the
coincidence window and pair FIFO in one placement region at a density of
0.45, with a 40 um channel to each lane's pin edge. At 0.55 the region did
not route. The south band holds SPI, the registers, the BIST controller, the
reset and sync logic and the clock entry.

Inside a lane the singles buffer lies along the bottom with its pins facing
up, the crystal map stands at the top left and the calibration memory at the
top right, both with their pins facing down. The logic fills the band between
the pin edges. Event pins are on the west edge and every other pin, the
clock included, on the east edge.

Floorplan of HR
~~~~~~~~~~~~~~~

HR keeps Melanite-CP's arrangement: lanes 0 and 1 in the west column and
lanes 2 and 3, mirrored, in the east column, the merge, window and output
link in the center column under the north pads, the south band below, and
the keep-out at the southwest core corner with only TopMetal2 crossing it.
The pad ring keeps every pad's edge and order, each side still holding 22,
and spreads them over the longer edges at a pitch of about 116 um. The
figures below are the estimates from which the trial placement starts.

================================  =====================  ===================================================
Item                              Estimate               Derivation
================================  =====================  ===================================================
SRAMs of ``lane_hr``              485,000 um2            map 264,000, calibration 71,000, singles buffer
                                                         150,000
standard cells of ``lane_hr``     about 145,000 um2      Melanite-CP's lane with the cells that HR adds
rows of ``lane_hr``               about 875,000 um2      SRAMs and cells at the lane's 72%
outline of ``lane_hr``            about 910,000 um2,     the rows times Melanite-CP's ratio of outline to
                                  about 925 x 985 um     rows (617,958 to 594,072 um2, 1.04)
core of ``melanite_hr``           about 5.95 mm2,        top cells of about 575,000 um2 and four lanes of
                                  about 2,450 um square  630,000 um2 (SRAMs and cells) at 52%
die of ``melanite_hr``            about 3,050 um square  the core and about 300 um on each side for the
                                  (9.3 mm2)              pads, the core ring and the seal ring
keep-out                          300 x 300 um           at the southwest core corner, as in Melanite-CP
================================  =====================  ===================================================

The west column then holds the south band (350 um), two lanes of about
985 um and the 30 um gap between them, 2,350 um in all, inside the core of
about 2,450 um.

The map and the singles buffer of HR are both 784 um wide, so ``lane_hr`` is
built around two long pin edges. The map stands at the top with its pins
facing down and the singles buffer along the bottom with its pins facing up.
The calibration memory stands beside the front end with its pins facing the
map's capture flops, so that the entry select and the calibration address
run over a short distance. The 64 capture flops are spread along the map's
pin edge, so the distance from that edge to the calibration memory's pins
sets the slack of cycle 7 (about 2.5 ns at 8 ns by estimate). The
lane's pins are on the same edges as in ``lane``. The lane floorplan may
change with the trial placement, but it must follow the pipeline's order and
keep each read captured at the pins.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells from their first layout, so that a
functional change after the masks are made needs new metal only. A cluster
holds the cells below. Its inputs are tied low through its own tie cells
(seven inputs a tie cell, under the library's fan-out limit of 8), its outputs
are open, and a free tie-high cell stands beside it. The logic cells and ties
are kept from every repair. The flip-flop stays free of that, because the
clock tree builder stops at a kept flip-flop, and its clock on a tie cell
keeps it off every tree.

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
``sg13g2_inv_1``       2      inverter
``sg13g2_nand2_1``     1      NAND, or an inverter with one input tied high
``sg13g2_nor2_1``      1      NOR, or an inverter on its tied-low input
``sg13g2_mux2_1``      1      2:1 multiplexer
``sg13g2_xor2_1``      1      XOR, or a controlled inverter
``sg13g2_dfrbp_1``     1      register with reset
``sg13g2_tielo``       2      ties for the cluster's inputs
``sg13g2_tiehi``       1      free tie for a change
=====================  =====  ==============================================

A cluster takes 132.5 um2. The clusters are placed after the first global
placement, each at the logic cell that a greedy cover picks, so that every
logic cell of that placement lies within 150 um of one. The top adds
clusters within 120 um over the register block and the window, and the lane
one at the middle of each SRAM's pins. After the clock tree and the repairs
the top's routing step covers once more the logic that then lies beyond
150 um of a cluster.

==========  ========  =====  ==========  ==============  =============================
Level       Clusters  Cells  Area        Share of cells  Logic cells beyond 150 um
==========  ========  =====  ==========  ==============  =============================
lane        14        140    1,854 um2   1.32%           15 of 5,924, at most 163 um
melanite    87        870    11,523 um2  1.99%           13 of 25,621, at most 160 um
==========  ========  =====  ==========  ==============  =============================

The share is of the routed level's standard-cell area. The top's logic lies
in thin strips beside the lanes and in the south band, so 150 um of reach
takes 87 clusters there, more than the 1% that the plan allows for. The
cells beyond 150 um are hold, repair and output buffers placed after the
last cover, and two lane flops. Clusters that stand in the window's
placement region join its group, so that legalizing keeps them there. The
figures are those of run ``release-1.2-record``, and
``scripts/spare_report.py`` lists every cluster's place and every logic
cell beyond the reach by name and distance.

In release 1.3 the lane carries 13 clusters, with 18 logic cells beyond
150 um and at most 157 um (input buffers at its edge and hold buffers), and
the top 87 clusters, with 19 logic cells beyond 150 um and at most 170 um
(hold buffers and a link receiver flop), in run ``release-1.3-record``.

The revision field of ``ID``, which the ``REVISION`` parameter sets, reads
a tie-high or a tie-low cell for each bit, and both cells of a bit stand side
by side and are kept, so a metal change can set the field.

Power grid
----------

Standard-cell rails are on Metal1. Inside each lane, Metal5 straps cross the
SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``, upright on Metal4) and
TopMetal1 straps are the lane's supply pins. The top has Metal5 straps
(1.8 um wide) over every eighth rail of each net, TopMetal1 straps (4 um
wide, 40 um pitch) over its rows and TopMetal2 straps (8 um wide, 60 um
pitch) across the whole core, joined to the lanes' TopMetal1 pins, and a
core ring on TopMetal1 and TopMetal2 (10 um wide, 6 um apart). Each Metal5
strap lies on a rail of its own net, where the rail's stacked vias to
TopMetal1 join it, so the other net's stacks pass beside it.

Each of the 12 core supply pads joins the ring through straps of its own,
drawn straight inward inside the pad's outline: a VDD pad from its
TopMetal2 tab, a VSS pad from its TopMetal1 rail, each crossing the other
net's ring on the other top layer. The pad ring's rails are not counted on
to carry core current. Straps are split into pieces of at most 29 um, under
the top metals' 30 um slot rule. TopMetal2 lines wider than 5 um keep 5 um
from each other wherever they run side by side for over 50 um. The 3%
static IR drop is shared as 1% inside a lane and 2% at the top.

HR's grid is Melanite-CP's, stretched over its larger lane and core, with
the same layers, widths and pitches, the same joints from each supply pad and
the same shares of the IR drop.

Clock trees
-----------

The top's ``clk`` tree runs from the clock pad on the south edge up the
center column and balances the top's registers and clock gates against the
four lane clock pins, using the lane's insertion delay from its slow timing
view as the target delay of each pin. It is built with a skew limit of
0.05 ns and without regard to the data paths, so that no skew is spent on
them, from clusters of up to 8 sinks within 150 um. Clock nets are routed
on Metal4 to TopMetal1, and the tree builder gives its upper levels a
non-default rule. Every clock net keeps the kit's fanout limit of 8. The insertion delays and skews
at every corner and mode, for each level and flat across them, are written
by ``make clock-tree-report``; ``runs/melanite/release-1.2-clock-tree.txt`` holds the
report of release 1.2.

The output flops (``sg13g2_sdfrbpq_2``) and the ``out_clk`` forward cell hang
on one branch of their own at the middle of the north pads, and each output
pad is driven through one ``sg13g2_buf_8``. Every buffer of that branch is
``sg13g2_buf_8``, so both sides of the branch see nearly the same delay. The link clocks and ``spi_sclk``
reach their flops through the test clock multiplexers with local trees.
Each link clock passes two delay cells ahead of its multiplexer (three in
release 1.3), so that its receivers capture later in functional mode (see
Clock tree targets).
``scan_en`` has its own buffer tree.

Each lane's tree hangs the clock pins of its SRAMs on an early branch, and
the crystal map's clock pins stand two levels further up, so that the map
is clocked ahead of its capture flops (see SRAM clocks).

Memory BIST
-----------

The BIST controller runs March C- on all twelve macros at once through their
own BIST ports:

#. up, write 0
#. up, read 0, write 1
#. up, read 1, write 0
#. down, read 0, write 1
#. down, read 1, write 0
#. down, read 0

The address runs over 1024 words. A macro takes an operation only while the
address is below its depth. Each operation takes one cycle, so a run takes
10 x 1024 = 10,240 cycles plus mode entry and drain. The controller broadcasts
address, operation, the one-bit data background and the expected value through
a register stage at each lane's edge. Each lane drives the ``A_BIST_*`` pins
from flops next to each macro, compares the captured read data with the
expected word, and keeps a sticky fail flag for each macro.

A start is refused, with a status bit, unless every lane is disabled and its
pipeline, buffer, merge FIFO and memory request are empty. Functional
``A_MEN`` is held low from one cycle before ``A_BIST_EN`` rises until one
cycle after it falls. An SPI memory access during BIST is refused with an
error bit. The buffer and FIFO pointers are reset when BIST ends. BIST leaves
the map and calibration contents undefined, so software reloads them.

In HR the map's BIST data and bit mask are 64 bits wide. The lane drives the
one-bit background on all 64 data bits and all ones on the mask, from flops
near the map's pins, and compares all 64 read bits with the expected value,
so a fail anywhere in the word sets the map's fail flag. HR's map still has
1024 words, so the run has the same length in both parts: 10,260 cycles from
the accepted start to done, under the limit of 12,000.

Scan
----

Eight chains, balanced within 5%. In test mode chain c enters on
``link{c/2}_data[c%2]``, passes an AND with ``test_mode`` into half c%2 of
lane c/2 (the lane's ``scan_in`` port), leaves the lane on its ``scan_out``,
runs through one eighth of the top's flops toward the north pads, and ends in
the ``out_data[c]`` pad flop, which test mode loads from the last top flop.
Outside test mode the AND holds the lanes' scan inputs at 0, so functional
and BIST timing see them constant instead of timing the link data pads into
the lanes' first scan flops. ``scan_en`` acts only while ``test_mode`` is 1
and has its own buffer tree.

No synchronizer first stage lies on a chain. The 22 first stages of the
top stay off the chains when they are stitched, and each one's scan input
is tied high by a tie cell beside it. The chain lengths are given in the
integration notes.

Scan flops are swapped in after the floorplan and stitched after the first
global placement. A segment's flops are grouped by clock net, so that a
chain leaves each gated clock branch once, and each group runs as a
serpentine from south to north.

Releases
--------

Melanite-CP's releases 1.0 to 1.4 build from their own commits. Release 2.0
changed the RTL that release 1.3's chip database was built from, so the
main branch no longer rebuilds it or release 1.4's metal change on it.

=======  ===========  ==========  ===========  =================================================
Release  Part         ``ID``      Builds from  What it was
=======  ===========  ==========  ===========  =================================================
1.0      Melanite-CP  0x4D430001  b493b8a      the first layout, at 100 MHz
1.1      Melanite-CP  0x4D430002  5e55945      a metal change on release 1.0's layout with
                                               spare cells (see below)
1.2      Melanite-CP  0x4D430002  c34f565      a new layout on all layers with release 1.1's
                                               function, for power
1.3      Melanite-CP  0x4D430002  fce9a0d      the 125 MHz speed grade, a new layout on all
                                               layers
1.4      Melanite-CP  0x4D430003  a36c2d7      a metal change on release 1.3's layout that
                                               resets ``SYNC_GUARD`` to 240
2.0      Melanite-CP  0x4D430004  d5a51fd      release 1.4's function rebuilt from the RTL that
                                               it shares with HR, new masks on every layer
2.0      HR           0x4D480001  d5a51fd      the first release of Melanite-CP HR
=======  ===========  ==========  ===========  =================================================

Release 1.1 stepped the revision from 1 to 2, reset ``ENERGY_WIN`` to
``e_low`` 435 and ``e_high`` 650 (0x028A01B3), a higher lower bound that
rejects more scattered events out of reset, and took the synchronizer first
stages off the scan chains. Release 1.2 put registers that held their value
behind clock gates, rebuilt the top's clock tree with fewer buffers and
repaired hold with the constraints' on-chip variation in place of a wider
margin. Release 1.3 runs ``clk`` and the link clocks at 8 ns, and a pair
takes one more cycle through the merge and one more to an idle output link
(see Speed grade 125 MHz). Its software must write ``SYNC_GUARD`` after
every reset when ``clk`` runs above 100 MHz. Release 1.4 made that write
unnecessary, so that software written for release 1.2 runs on it at
125 MHz.

Release 2.0 of Melanite-CP behaves as release 1.4 at every pin and in every
register but ``ID``, whose revision field reads 4 because every mask is new.
Its equivalence proof against release 1.4's RTL synthesizes it with
``REVISION`` set to 3. The release 1.0 function that the RTL held behind a
define is removed.

The main branch differs from releases 1.4 and 2.0 in one function, the
judgement of old singles (section Epochs and sync). Those releases tag each
event with a one-bit epoch. After two rising edges of ``sync`` closer than
the guard time and the time that singles wait in the core, they forward
singles of two epochs back as current, and can count the first new single
late against the last single of two epochs back. The main branch drops
those singles and forgets the last single at each edge. With edges further
apart every output is the same. The proof against release 1.4 applies this
repair's patch to release 1.4's sources before it compares them, so it
shows that nothing else differs (``make release-1.4-equiv``). The main
branch keeps release 2.0's ``ID``, so software cannot tell the two apart.

The closure of release 2.0 after the RTL freeze changed the layout flow
alone, so the function, the cycle figures and the timing bounds of both
parts are those of the frozen RTL:

* The layout's extraction gives every via the technology LEF's resistance
  and times each corner at sign-off's capacitance scale, 1.12 at slow and
  0.88 at fast, in the ECO sessions, the lane's ECO and every SPEF view.
* Each ECO session repairs only the hold ends that miss its own mode's
  margin, 0.03 ns at the top and 0.04 ns in a lane, and pads no others.
* The routing step takes out the wire buffers of the router's crosstalk aim
  with its slew buffers, and gives back their size to the drivers that it
  shrank behind them.
* The link clock delay ahead of each receiver's test multiplexer is two
  delay cells in both parts (``link_clock_delay`` 0.5 ns and 0.4 ns, 0.57 ns
  built), against part 1's four and five, because the link pins now carry
  only the hold cells that scan shift needs.

Speed grade 125 MHz
-------------------

Release 1.3 made Melanite-CP the 125 MHz speed grade, and release 2.0 builds
both parts at that grade. It runs ``clk`` and the four link clocks at 8 ns
in ``func`` and ``bist``, while SPI stays at up to 10 MHz and scan shift at
25 MHz, and it works at any period from 8 to 10 ns. Release 1.3 kept release
1.2's function, registers, reset values, ``ID``, pins, pad ring and outline,
and its cycle figures: one pair per 6 cycles, BIST within 12,000 cycles and
an event turned into a single within 17 cycles. At 125 MHz the output link carries 20.8 M pairs/s,
and four full links bring 50 M singles/s. The guard after ``sync`` needs
more core cycles at 125 MHz, which release 1.4's reset value of
``SYNC_GUARD`` covers (see Counts derived from time).

Release 1.3 was built to a plan drawn up from release 1.2's layouts timed
at 8 ns, and the subsections below give the plan's figures beside the built
ones where the two differ. They are the derivation of the sizes and margins
that release 2.0 keeps, and HR's differences are given where they arise.
Figures of release 1.3 come from run ``release-1.3-record``, the working
build of the final layouts, and the timing of those layouts by cause from
run ``release-1.3-timing``. Figures of release 1.2 come from run
``release-1.2-signoff``, the clean-checkout build of commit c34f565, unless
a table names another run. Slacks are sign-off's, timed with the flow
platform's cell Liberty unless the text names the PDK's. Setup is timed at
the slow corner (1.08 V, 125 C) with 5% OCV and 300 ps of uncertainty, and
hold at the slow and fast corners with 50 ps.

Starting point at 8 ns
~~~~~~~~~~~~~~~~~~~~~~

Run ``speed-grade-8ns`` timed release 1.2's final layouts at 8 ns with no
layout change: the lane alone, the top with the lanes' timing views, and both
levels flat, in every mode and corner. Only setup at the slow corner failed.
The lane missed by up to 0.640 ns at 144 endpoints, the top by up to 1.471 ns
at 145, and the flat chip at 585. The flat count holds the lane's 108 SRAM
read and arithmetic endpoints four times over, the top's 145 and 8 across the
levels. The lane's 36 boundary endpoints failed only against the lane's own
port budgets and met flat. Hold met everywhere, at slow and fast, with its
figures of 10 ns. The table gives each cause of that run, at slow in func
(bist gave the same), with what release 1.3 does about it.

=========================  =========  ======  ======================================  ==========================================
Cause (level)              Endpoints  Worst   What fails in release 1.2               What release 1.3 does
                                      (ns)
=========================  =========  ======  ======================================  ==========================================
merge (top)                100        -1.471  read pointers, head compare, pick and   selects the forwarded single a cycle after
                                              the 42-bit select in one cycle          the pick (one more cycle)
pair FIFO (top)            8          -1.385  FIFO read select and CRC-8 into the     registers the CRC of the FIFO head a cycle
                                              CRC byte of ``words_rest``              ahead (one more cycle on an idle link)
cross-level (flat)         8          -0.700  scan data on ``linkN_data[1:0]``        gates the lanes' scan inputs with
                                              timed in func into the lanes' scan      ``test_mode`` at the top
                                              flops by the link to ``clk`` bound
lane arithmetic (lane)     93         -0.640  dividers (90) and gain multiply (3,     synthesizes the lane for 8 ns, with no
                                              -0.351 ns), ripple-carry chains         fallback
SPI and registers (top)    1          -0.596  ``irq`` through its pad into 10 pF      keeps the ``irq`` budget at 10 ns in time
                                              within one period
link inputs (top)          34         -0.449  4.0 ns left after the link input        delays the link clocks by 0.85 ns in func
                                              delay, of which hold cells take 4.04
window (top)               2          -0.418  multiple flag formed after the pick     forms the multiple flag from two or more
                                                                                      matches beside the pick, ``st_multiple``
                                                                                      from its register
SRAM reads (lane)          15         -0.384  map read, with a repair buffer before   fixes the capture flops at the pins and
                                              the capture flop                        clocks the map 0.239 ns earlier (see SRAM
                                                                                      clocks)
lane boundary (lane)       36         -0.267  reset recovery and two clock gate       sets the port budgets at 4.8 ns (see Lane
                                              enables in the 2.0 ns left by 6.0 ns    boundary budgets)
=========================  =========  ======  ======================================  ==========================================

SRAM address and control, clock gate enables, the output link and its CRC,
and the lane's own SPI and register paths had no failing endpoint.

Release 1.3's final layouts have no failing endpoint at any level, mode or
corner: lane, top and flat, in func, bist and shift, at slow, typical and
fast (run ``release-1.3-timing``). The next table gives the worst setup
slack of each cause at slow in func before and after. The lane's figures
are those of run ``release-1.3-record`` and the top's those of run
``release-1.3-timing``.

=========================  ========================  ===========================
Cause (level)              Release 1.2 at 8 ns (ns)  Release 1.3 (ns)
=========================  ========================  ===========================
merge (top)                -1.471                    +0.576
pair FIFO (top)            -1.385                    +0.752
cross-level (flat)         -0.700                    no failing endpoint
lane dividers (lane)       -0.640                    +0.803 (``remainder_ratio_s2``)
lane gain multiply (lane)  -0.351                    +0.916 (``product_low_s9``)
SPI and registers (top)    -0.596                    +0.959
link inputs (top)          -0.449                    +0.280
window (top)               -0.418                    +0.608
SRAM reads (lane)          -0.384                    +0.440 (map read)
lane boundary (lane)       -0.267                    +0.943
output link and CRC (top)  no failing endpoint       +0.136 (output pins)
clock gate enables (top)   no failing endpoint       +0.358
=========================  ========================  ===========================

At sign-off the lane has +0.440 ns of setup, set by the map read, and
+0.051 ns of hold at fast, with +1.706 ns of setup at typical and +2.133 ns
at fast. The top has +0.136 ns of setup at the output pins and +0.080 ns of
hold at fast (+0.146 ns at slow). Flat across the levels
(``make melanite-flat-timing``) the chip has +0.136 ns of setup at slow and
+0.055 ns of hold at fast (+0.117 ns at slow), and all three modes pass at
both corners. All of these are from run ``release-1.3-record``.

Cell library of the lane's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis, the layout and the lane's timing views read the PDK's cell
Liberty (revision 0.1.4), while sign-off reads the flow platform's copy
(revision 0.1.3). The lane's abstract step writes the views' minimum clock
period from the lane's worst setup path, timed with the library that the
step reads, which is the PDK's, and the top's sign-off checks that period at
each lane's clock pin. Release 1.2's views carry 9.050 ns at slow
(5.853 ns typical, 3.996 ns fast), which fails at 8 ns by 1.050 ns. Run
``speed-grade-8ns-pdk`` timed release 1.2's layouts and parasitics at 8 ns
with the PDK's Liberty: ``make speed-grade-timing`` with the inputs of run
``speed-grade-8ns`` and
``'speed_cells=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib'`` on the
command line.

==================================  =======================  ==================
Release 1.2 at 8 ns, slow, func     Platform's copy (0.1.3)  PDK's (0.1.4)
==================================  =======================  ==================
lane, worst setup slack             -0.640 ns                -1.049 ns
lane, failing endpoints             144                      159
lane, dividers                      -0.640 ns                -1.049 ns
lane, gain multiply                 -0.351 ns                -0.730 ns
lane, map read                      -0.384 ns                -0.402 ns
lane, boundary                      -0.267 ns                -0.334 ns
lane, period plus worst slack       8.640 ns                 9.049 ns
top, worst setup slack              -1.471 ns                -1.859 ns
top, failing endpoints              145                      148
top, pair FIFO                      -1.385 ns                -1.859 ns
top, merge                          -1.471 ns                -1.752 ns
top, window multiple flag           -0.418 ns                -0.645 ns
top, window pick gate enable        +0.007 ns                -0.219 ns
top, link inputs                    -0.449 ns                -0.471 ns
flat, failing endpoints             585                      616
hold, lane and top at fast          +0.048, +0.081 ns        +0.041, +0.062 ns
==================================  =======================  ==================

Release 1.2's 9.050 ns is thus the period less the worst slack with the
PDK's Liberty, and the 0.41 ns between the two columns is the difference of
the revisions on the dividers' paths, not a further cause. Release 1.3 keeps
the PDK's Liberty for synthesis, the layout and the views, and the lane
closes against it. The views are not written from the platform's copy
instead, because the PDK's revision is the newer and the more pessimistic
one on these paths, and because the layout and its views would then be timed
with different cells.

Release 1.3's lane has +0.429 ns of setup in the layout's own timing with
the PDK's Liberty, and its slow view carries a minimum period of 7.571 ns,
which the top's sign-off checks at each lane's clock pin against 8 ns (run
``release-1.3-record``). Sign-off, with the platform's copy, gives the same
lane +0.440 ns, so the two libraries now lie 0.011 ns apart on the lane's
worst slack.

The top's synthesis and layout read the PDK's Liberty as well, so the top's
changes were sized on its column too. There the pair FIFO led the merge, and
the window's pick gate enable, which met by 0.007 ns with the platform's
copy, missed by 0.219 ns. In release 1.3 the window has +0.608 ns and the
top's clock gate enables +0.358 ns at sign-off (run ``release-1.3-timing``).

From release 1.4 sign-off reads the PDK's cell Liberty at every corner of
both levels, so the project's timing reads one revision throughout. On
release 1.3's layouts the lane then has +0.430 ns of setup at slow and
+0.038 ns of hold at fast, and the top +0.126 ns and +0.062 ns (run
``release-1.4-liberty``).

Pipeline
~~~~~~~~

The lane keeps its 13 cycles from the presentation on ``ev_*`` to the push
on ``sg_valid``, against the bound of 17, and the lane testbench reports an
event latency of 13 cycles (run ``release-1.3-record``). Its table is that of
Pipeline and latency, and the changes at 8 ns lie inside the cycles.

=========  ============================================  ==============================================
Cycle      Work                                          Release 1.3
=========  ============================================  ==============================================
0          lane input register                           3.2 ns from the pins to the register
1          front sum, total energy, numerators           unchanged
2 to 4     three dividers, two quotient bits a cycle     synthesized for 8 ns, +0.803 ns
5          crystal map address presented                 3.021 ns of enable setup left after the advance
6          map read, captured at the map pins            capture flops at the pins, clock 0.239 ns
                                                         early, +0.440 ns
7          crystal index presented to the calibration    unchanged
8          calibration read, captured at its pins        unchanged
9 to 10    energy times gain, offset, thresholds         synthesized for 8 ns, +0.916 ns
11         energy window check, single assembled         unchanged
12         buffer write, or bypass                       unchanged
13         push on ``sg_valid``                          unchanged
=========  ============================================  ==============================================

Both arithmetic causes were chains that synthesis for 10 ns built from
ripple carries. The worst divider path (from ``total_s1`` to
``remainder_ratio_s2``) passed 44 cells in 7.41 ns for two 15-bit restoring
steps (run ``release-1.2-signoff``). Release 1.3 synthesizes the lane at
8 ns, which gives 4,950 cells and 103,101 um2 of standard cells against
4,823 cells and 102,094 um2 for release 1.2's synthesis at 10 ns (run
``release-1.3-record``). The dividers then meet with +0.803 ns and the
multiply with +0.916 ns. Neither of the plan's fallbacks was needed, so the
dividers keep their two restoring steps a cycle in series, the multiply
keeps its two stages, and the lane RTL is unchanged.

The top gains two stages, neither in a loop. Both are described in the
sections of their units.

* Merge. The pick stays one a cycle, and the forwarded single, its late flag
  and the last time are selected from the registered lane and entry in the
  next cycle (see Merge). Singles reach the window a cycle later, so the pause
  for the pair FIFO counts one more single in flight, and a clear at ``sync``
  or a flush drops what the merge presents in the cycle of the clear and the
  four cycles after it. The hold-off is unchanged, since the pick decides on
  the same cycle's heads. The pick's own loop from the read pointers back to
  them closes with the synthesis at 8 ns, so the input FIFOs keep no copy of
  their heads in registers. The merge has +0.576 ns (run
  ``release-1.3-timing``).
* Output link. The CRC-8 of the pair FIFO's head is computed in the cycle
  before the pair is taken and registered, and a pair is taken only after it
  has been the head for a cycle (see Output link). A pair reaches an idle link
  a cycle later, and one pair per six cycles stays, because the next pair is
  the head while the previous one leaves. The CRC is written as the parity of
  the data bits that feed each CRC bit, which synthesis builds as shallow
  trees instead of a long chain of exclusive-or cells. The pair FIFO has
  +0.752 ns (run ``release-1.3-timing``).

The window's compare stays one cycle, as the requirements ask. Its multiple
flag is formed from two or more matches in parallel with the pick of the
newest one (see Coincidence window), and ``st_multiple`` is taken from its
register. The top's RTL changes add 18 registers, and the chip's synthesis
grows by 28 cells and 530 um2 (run ``release-1.3-record``).

The remaining changes are in the trees, the constraints and the top's test
logic. The link clocks pass a delay ahead of their test multiplexers (see
Clock tree targets). The hold cells on the link pins serve scan shift, where
the tester's inputs (0.0 ns minimum after ``clk``) meet the receivers' flops
on ``clk``. In run ``release-1.2-signoff`` their hold had 0.300 ns in shift
at the fast corner against 1.768 ns in functional mode, so they stay. The
lanes' scan inputs pass an AND with ``test_mode`` at the top (see Scan), so
that functional timing sees them constant, and ``irq`` keeps its 10 ns in
the constraints, because it is a level that software reads.

SRAM clocks
~~~~~~~~~~~

An SRAM's read data must reach its capture flop in the cycle in which the
macro is clocked. At 8 ns the crystal map's clock-to-output of about 7.2 ns,
7.5 ns with the late derate, leaves almost nothing after the uncertainty and
the capture flop's setup, unless the macro's clock arrives well ahead of its
capture flops. The lead is the capture flop's early clock arrival with the
reconvergence credit, less the macro clock pin's late arrival. The slack at
8 ns is the period less the uncertainty, the setup, the derated
clock-to-output and the path from ``A_DOUT`` to the flop, plus the lead. The
advance is the growth of the lead that brings the slack to 0.35 ns.

The plan's table takes the clock-to-output from the kit's slow Liberty tables
(1.08 V, 125 C) at the placed clock slew and ``A_DOUT`` load, and the rest of
each path from the lane of release 1.2 with its sign-off parasitics.

====================  =====  =====  =====  ======  =====  =====  =====  =====  ======  =======
Read path, plan       Clock  DOUT   tCO    tCO x   DOUT   Setup  SRAM   Lead   Slack   Advance
                      slew   load   table  1.05    to D          clock         at 8    for
                      (ns)   (pF)   (ns)   (ns)    (ns)   (ns)   (ns)   (ns)   ns      0.35 ns
====================  =====  =====  =====  ======  =====  =====  =====  =====  ======  =======
map, as placed        0.059  0.030  7.210  7.570   0.403  0.437  1.008  0.261  -0.448  0.798
map, flops at pins    0.059  0.010  7.166  7.525   0.005  0.344  1.008  0.261  0.087   0.263
calibration           0.042  0.031  5.352  5.620   0.004  0.341  0.487  0.750  2.487   none
singles buffer        0.059  0.030  6.504  6.830   0.004  0.326  0.525  0.755  1.298   none
====================  =====  =====  =====  ======  =====  =====  =====  =====  ======  =======

The map's worst bit in release 1.2 (``A_DOUT[6]``) passes a ``sg13g2_buf_1``
that the design-rule repair inserted and reaches its flop with a 0.40 ns slew,
which costs 0.40 ns of buffer and wire and 0.09 ns of setup. A clock advance
alone cannot recover that, because it would put the map's clock pin at
0.21 ns, ahead of the lane's first clock buffers.

Release 1.3 therefore fixes the map's 16 capture flops in the two rows just
below the macro's ``A_DOUT`` pins, alternating between the rows, and keeps
repair off those nets. Each net has one load, the flop, at most 20.9 um from
its pin, with no buffer and 0.007 pF (the plan allowed 0.010 pF). The lane's
clock tree step then moves ``A_CLK`` and ``A_BIST_CLK``, which share a net,
two levels up the tree to ``clknet_leaf_2_clk``, and removes the tree buffers
that fed only the map. At placement that brings the map's clock pins
0.239 ns earlier, from 1.026 ns to 0.787 ns.

The plan asked for 0.263 ns. The tree's levels are discrete, and the next
level up would give about 0.57 ns, more than twice the plan's advance, all
of it paid by the macro's input setup and by the read's hold. The two levels
suffice, because the capture flops' clock arrives at 1.342 ns against the
plan's 1.27 ns, and the lead comes to 0.587 ns against the plan's 0.52 ns or
more. The calibration and buffer macros need no advance.

The table of release 1.3 is printed by
``scripts/sram_clock_budget.py --signoff build/signoff/lane --period 8.0 --period-now 8.0``
on the sign-off folder of run ``release-1.3-record``, with sign-off
parasitics.

====================  ============  =============  =====  ======  ==========
Read path,            SRAM clock    Capture clock  Lead   Slack   Plan's
release 1.3           (ns)          (ns)           (ns)   at 8    slack
                                                          ns      (ns)
====================  ============  =============  =====  ======  ==========
map                   0.756         1.342          0.587  +0.440  0.35
calibration           0.502         1.288          0.786  +2.540  2.487
singles buffer        0.529         1.333          0.804  +1.351  1.298
====================  ============  =============  =====  ======  ==========

On the map's path the clock slew is 0.083 ns, the ``A_DOUT`` load 0.007 pF,
the clock-to-output 7.167 ns from the table (7.525 ns with the derate), the
path from ``A_DOUT`` to the flop 0.000 ns and the setup 0.321 ns. The map's
clock pin arrives 0.006 ns later than the plan's 0.75 ns, which the later
capture clock more than repays. The script checks its table reading against
the layout timer, which gives the map's derated clock-to-output as
7.5251 ns against the table's 7.5250 ns.

The advance is paid by the macro's inputs, whose setup is measured to the
macro's clock, and by the read's hold at both corners, while the inputs'
hold gains. The kit's tables give the address and data inputs a setup of
-0.41 to -0.75 ns and the enables +0.57 ns at the slow corner (at 0.2 ns of
data slew), and a hold of 0.14 to 0.26 ns for the address and data and
0.03 ns for the enables at the fast corner. The BIST pins are included,
because ``A_BIST_CLK`` is on the same clock net. The plan's figures are
those of release 1.2's lane with the map's clock moved by 0.26 ns, and
release 1.3's are those of its final lane after the advance.

====================  ========  =====  =======  =========  ==========
Macro                 Address   Data   Enable   Read hold  Input hold
                      setup     setup  setup    at fast    at fast
                      (ns)      (ns)   (ns)     (ns)       (ns)
====================  ========  =====  =======  =========  ==========
map, plan             5.026     6.135  2.835    2.261      0.145
map, release 1.3      4.964     6.249  3.021    2.235      0.115
calibration, plan     5.258     6.169  3.319    1.484      0.049
calibration, 1.3      4.727     5.904  3.683    1.470      0.051
singles buffer, plan  2.626     4.995  2.151    1.888      0.049
singles buffer, 1.3   2.999     5.198  2.947    1.878      0.056
====================  ========  =====  =======  =========  ==========

The plan also gave the slow-corner hold from run ``speed-grade-8ns``, with
0.109 ns or more of input hold at slow. Release 1.3's record does not break
out the macros' hold at slow, and every hold check of the lane meets at slow
and fast in run ``release-1.3-timing``.

The enables are each macro's tightest input, and they keep 2.9 ns or more,
so each lead may still grow by a further 2.6 ns (singles buffer) to 3.3 ns
(calibration) before an input drops below 0.35 ns. The script reads the Liberty tables itself and times the final lane
layout of a sign-off folder at both corners for the slews, loads, arrivals
and slacks.

HR's 1024 x 64 map reads in 7.27 ns at the slow corner against 7.12 ns for
the 1024 x 16 at the same slew and load. With Melanite-CP's clock advance
its read would keep about 0.16 ns less slack than Melanite-CP's lane has
under the PDK's cell Liberty (+0.43 ns, run ``release-1.4-liberty``), so
about +0.27 ns. That is below the 0.35 ns that the advance aims at, so
``lane_hr`` sizes its own advance from the 1024 x 64's Liberty tables at its
placed clock slew and ``A_DOUT`` load, by the method above and with the same
script. Its 64 capture flops stand in the rows below the map's ``A_DOUT``
pins with no buffer ahead of them, as Melanite-CP's 16 do.

If cycle 7, the entry select and the calibration address, does not close at
8 ns, the select gets cycle 7 alone and the calibration address moves to
cycle 8. The latency then becomes 14 cycles, within the bound of 17.

Lane boundary budgets
~~~~~~~~~~~~~~~~~~~~~

Every lane port stays registered, and the top keeps a flop within about 1 ns
of each pin. The lane's port constraints give the top a share of the period
for its path to or from a pin, counted from the mean clock arrival of the
lane's registers, and leave the lane the rest. Release 1.3 keeps the top's
share of 60%.

================================  =======  ======
Budget                            10 ns    8 ns
================================  =======  ======
input delay, maximum (top)        6.0 ns   4.8 ns
the lane's own input paths        4.0 ns   3.2 ns
input delay, minimum              0.2 ns   0.2 ns
output delay, maximum (top)       6.0 ns   4.8 ns
the lane's own output paths       4.0 ns   3.2 ns
output delay, minimum             0.0 ns   0.0 ns
================================  =======  ======

Release 1.3's lane meets its 3.2 ns budgets with +0.943 ns on its worst
boundary path, a clock gate enable from the BIST inputs (run
``release-1.3-record``). In release 1.2 the lane's longest port paths were
the clock gate enables from ``bist_addr`` and ``cfg_e_low`` (slack 1.706 and
1.858 ns at 10 ns) and the reset recovery from ``rst_n`` (1.784 ns), which
used 2.1 to 2.3 ns of their 4.0 ns. Within 3.2 ns they were expected to keep
0.91 to 1.06 ns, and the built lane falls within that range. With the 6.0 ns
budgets left in place they would have missed by up to 0.29 ns. On the top's
side, the paths into the lanes' pins, timed against the lanes' timing views,
had 2.449 ns of slack or more at 10 ns (``scan_in``), and the top has no
failing endpoint at 8 ns.

Output link window
~~~~~~~~~~~~~~~~~~

The 1.0 ns window between ``out_clk`` and the data and frame pins is timed
against the launching edge, so static timing gives it no dependence on the
period. Every output, ``out_clk`` included, leaves through
``sg13g2_IOPadOut30mA``, and sign-off times rising and falling data
separately against the rising edge of ``out_clk``. The table takes the pad
from the kit's tables into 10 pF at an input slew of 0.1 ns. The setup side
is data 5% late against ``out_clk`` 5% early with 0.3 ns of uncertainty, and
the hold side is data 5% early against ``out_clk`` 5% late with 0.05 ns.

=================================================  =============  =============
Figure (ns)                                        Slow           Fast
=================================================  =============  =============
pad delay, rise                                    4.110          1.830
pad delay, fall                                    3.907          1.456
pad transition 10 to 90%, rise and fall            2.439, 2.544   1.181, 1.220
left of 1.0 ns, setup side, rising data            0.289          0.517
left of 1.0 ns, setup side, falling data           0.503          0.910
left of 1.0 ns, hold side, falling data            0.346          0.412
left of 1.0 ns, hold side, rising data             0.539          0.767
release 1.2 slack, setup and hold                  0.138, 0.198   0.438, 0.356
release 1.3 slack, setup and hold                  0.136, 0.146   0.442, 0.328
=================================================  =============  =============

The release 1.2 slacks are those of run ``release-1.2-signoff``, which run
``speed-grade-8ns`` gave unchanged at 8 ns, and the release 1.3 slacks are
those of run ``release-1.3-record``. The 0.29 ns that section Output link
leaves for the branch skew and the cells is that of a rising data bit on the
setup side. On the hold side the pad's faster fall costs 0.20 ns at slow and
0.37 ns at fast, which leaves 0.35 ns and 0.41 ns there.

In release 1.3 every buffer of the output branch is ``sg13g2_buf_8``. The
tree builder's ``sg13g2_buf_2`` leaves on that branch are resized to
``sg13g2_buf_8`` like the rest of it (13 buffers), which took the output
setup slack from +0.028 ns to +0.136 ns (run ``release-1.3-record``).

The pad's tables assume that every edge starts from a settled pin. At
125 MHz ``out_clk`` changes every 4.0 ns, while a data bit changes at most
once in 8 ns, so the clock does not quite reach its rail before the next
edge. Run ``pad-settling-125`` simulated the pad's output stage at transistor
level from the kit's netlist and models into 10 pF at the slow corner, with
``out_clk`` toggling every half period and data every word after settled
edges. ``out_clk`` then crosses 50% 0.100 ns earlier on its rise and
0.137 ns earlier on its fall than from a settled pin, against 0.023 and
0.048 ns at 100 MHz (run ``pad-settling-100``). Data moves by 1 ps or less.
These figures replace the earlier RC estimate of 0.03 ns, which took the pad
as one time constant, while the simulation shows the gates of the pad's
PMOS clamp still short of their rail when the next edge starts.

Sign-off times data against the rising edge of ``out_clk``, so the earlier
rise takes 0.100 ns of the setup side. The setup slack of +0.136 ns holds it
with 0.036 ns left. The hold side gains, because the clock's edge comes
earlier against data that does not move. The earlier fall moves the edge on
which the FPGA samples, not the window. You can repeat the simulation with
``make pad-settling``.

From release 1.4 sign-off reads the PDK's cell Liberty, under which the
same layout has +0.126 ns of setup at the output pins, so 0.026 ns remain
after the earlier rise (run ``release-1.4-record``).

The simulation covers the pad's last pre-driver and clamp transistors only,
so the 0.036 ns holds for the output stage. It leaves out:

* the core inverter and the level shifter's latch ahead of the stage, whose
  settling within 4.0 ns is not shown,
* the pad diodes and the clamps' gate antenna diodes, with which the
  simulation did not finish within its time limit,
* the layout of the clamps, each lumped into one device with no parasitics
  or gate resistance,
* the package, bond wire and board trace, and the simultaneous switching of
  the 18 outputs, because the load is a lumped 10 pF and the supplies are
  ideal,
* every corner but slow, and other temperatures,
* the real pre-driver input edge, which the deck takes as an ideal 0.5 ns
  ramp.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The trees keep release 1.2's structure. The top balances its registers to
the lanes' clock pins, and each lane hangs its SRAM clocks on an early
branch. At the slow corner the lanes' clock pins arrive at 0.958 to
1.146 ns, each lane's registers 1.151 to 1.399 ns after its pin, the top's
registers at 2.272 to 2.973 ns and the link clocks' registers at 2.070 to
2.587 ns (run ``release-1.3-record``, derated). In release 1.2 the lanes'
pins arrived at 1.011 to 1.227 ns, the lanes' registers 1.098 to 1.382 ns
after them and the top's registers at 2.326 to 3.059 ns (run
``release-1.2-record``).

Two targets change. The map's clock pins move up the lane's tree (see SRAM
clocks). The link clocks reach their receivers' capture flops later, so that
link data valid 4.0 ns after its clock meets the next edge at 8 ns. The
top's clock tree step puts three ``sg13g2_dlygate4sd2_1`` ahead of each link
clock's test multiplexer, which makes the clock 0.849 to 0.853 ns later
there at slow (placement estimate, run ``release-1.3-record``). In test mode
``clk`` drives the receivers after the multiplexer, so scan shift does not
see the delay. The receivers' capture flops missed by 0.449 ns at 8 ns in
run ``speed-grade-8ns`` and meet by +0.280 ns in run ``release-1.3-timing``.
Their functional hold had 1.768 ns at the fast corner in run
``release-1.2-signoff``, of which the later clock was expected to take about
0.33 ns, and the top's hold at fast is +0.080 ns or more in release 1.3.

Release 1.2's clock tree targets were set at 10 ns and were missed at the
slow corner, and release 1.3's trees miss them too. The derated figures of
release 1.2 are those of run ``release-1.2-record`` and the nominal ones,
with the derates removed, those of run ``release-1.2-clock-nominal``.
Release 1.3's derated and nominal figures both come from ``make clock-tree-report`` in run
``release-1.3-record``.

=================================  =========  =========  ==============  ==============  ===========
Target                             Limit at   Limit at   Release 1.2,    Release 1.3,    Release 1.3
                                   10 ns      8 ns,      derated and     derated and     derated, in
                                              same       nominal (ns)    nominal (ns)    8 ns
                                              share
=================================  =========  =========  ==============  ==============  ===========
skew among the top's registers     0.35 ns    0.28 ns    0.733, 0.465    0.701, 0.440    8.8%
skew among all registers, flat     0.50 ns    0.40 ns    0.951, 0.694    0.871, 0.619    10.9%
latest clock arrival, flat         2.6 ns     2.6 ns     3.059, 2.913    2.973, 2.831    \-
=================================  =========  =========  ==============  ==============  ===========

A path between two branches loses their whole skew at any period, so the
same tree takes a quarter more of an 8 ns cycle. In release 1.3 the derates
account for 0.261 ns of the top's skew and 0.252 ns of the flat skew, and
they grow with the insertion delay, not with the period. The latest arrival
bounds that spread and stays at 2.6 ns. The speed grade does not count on
meeting these targets, because its slacks are timed with its own trees and
already carry their skew. The targets stay listed as missed until a tree
meets them.

Counts derived from time
~~~~~~~~~~~~~~~~~~~~~~~~

Several figures of this specification are core cycle counts derived from a
time at 100 MHz. At 8 ns one core cycle is 64 timestamp counts of 125 ps, and
half the timestamp range (65.536 us) is 8,192 cycles. ``COINC_WIN`` and
``RETENTION`` are set in timestamp counts, so W and R keep their times.

==========================================  =============  =============  ============================================
Figure                                      100 MHz        125 MHz        At 125 MHz
==========================================  =============  =============  ============================================
module bound, timestamp to frame, 1.5 us    150 cycles     188 cycles     a condition on the modules, unchanged
hold-off needed (table below)               174 cycles     213 cycles     ``HOLDOFF`` reset value of 256 covers it
guard after ``sync`` needed (bound,         164 cycles     202 cycles     ``SYNC_GUARD`` reset value of 240 covers it
frame and crossing)                                        (204 with      (release 1.3's 192 is short)
                                                           10 ns links)
``WIN_IDLE`` smallest value, more than      294 cycles     296 cycles     reset value of 1,024 covers it
hold-off, R rounded up and 32 cycles
``WIN_IDLE`` upper limit, 60 us             6,000 cycles   7,500 cycles   limit rises with the clock
last single forgotten after 4,095 cycles    40.95 us       32.76 us       still below half the range, unchanged
R at reset, 400 counts (50 ns)              5 cycles       6.25 cycles    about 2.5 singles live, depth 12 holds
time offsets, 320 counts (40 ns)            4 cycles       5 cycles       enters the hold-off
frame, ten link cycles                      100 ns         80 ns          unchanged in link cycles
event crossing into ``clk``                 4 cycles       4 cycles       32 ns
BIST run, 10,260 cycles (``BIST_CYCLES``)   102.6 us       82.1 us        unchanged in cycles
bench, start transfer to fail bits read     11,456 cycles  11,754 cycles  within 12,000, see below
``rst_n`` low, 50 ns                        5 cycles       6.25 cycles    still 5 edges of each clock, unchanged
link soft reset, 4 core and 4 link cycles   40 ns          32 ns          any SPI write sequence meets it
SPI write reaching ``clk``, 4 cycles        40 ns          32 ns          turnaround byte (800 ns) unchanged
crossing bounds into and out of ``clk``     10 ns          8 ns           one core period in the constraints
``spi_cs_n`` into its synchronizer          55 ns          53 ns          45% of the SPI period and one core period
``irq`` settled at the pin                  10 ns          10 ns          kept in time, so its output delay is -2.0 ns
==========================================  =============  =============  ============================================

The hold-off's terms change as follows. Only the module bound and the time
offsets are set in time.

==========================================================  =======  =======
Term (core cycles)                                          100 MHz  125 MHz
==========================================================  =======  =======
module bound, timestamp to frame start                      150      188
frame, ten link cycles                                      10       10
crossing to the core clock                                  4        4
lane bound                                                  17       17
time offsets, 40 ns of span at most (320 counts)            4        5
lane push to merge FIFO head (the FIFO write)               1        1
less the earliest arrival of the head (frame and crossing)  -12      -12
total                                                       174      213
==========================================================  =======  =======

The reset value of 256 still covers 213 cycles, but leaves 43 cycles for short
queues in the singles buffers against 82 at 100 MHz. If the modules run near
their bound, write 295 or more to ``HOLDOFF`` to keep that room. ``WIN_IDLE``
then needs 335 cycles or more, which its reset value gives. The lane keeps
its 13 cycles and the lane bound stays 17, so the figures hold.

The lower limit of ``WIN_IDLE`` keeps its margin at 8 ns, by the argument of
section Coincidence window. A single reaches its merge FIFO head at most
220 cycles after its timestamp (201 into the core and 19 to the head), and
the last entry was forwarded at least 27 cycles after its own, so the single
that matches it follows within R/64 + 193 cycles, 199 whole cycles with R at
its reset value. The smallest ``WIN_IDLE`` is the hold-off plus 40 cycles
(R/64 rounded up to 7, plus 33), so the margin against that gap is the
hold-off less 159 cycles. Against a single that was a head already and
follows within the hold-off less 15 it is 55 cycles at any hold-off. The
margin is thus 54 cycles at the needed 213 and 55 at the reset value.

An event whose timestamp comes from before a ``sync`` edge enters the core at
most 202 cycles after it (188 + 10 + 4), or 204 with modules that keep 10 ns
links (187.5 cycles and ten link cycles of 12.5 core cycles, rounded up, and
4). A guard shorter than that gives such an event the new epoch tag, and
because its timestamp counts from the old time base, its place in the time
order and any pair that it forms are wrong. The reset value of 240 covers it
at every clock from 8 to 10 ns and leaves 36 cycles to spare at 125 MHz. At
100 MHz it lasts 2.4 us, so a few more events whose timestamps are new are
dropped after each edge than with release 1.3's 1.92 us. Release 1.3's
reset value of 192 covers only 100 MHz, so on release 1.3 parts software
must write 240 after every reset and before the first ``sync`` edge
(*Melanite-CP interface*, section Settings that depend on the core clock).
The register keeps counting core cycles, because counting the guard in time
would change its function. The chip testbench's ``sync`` run sends events
at the modules' bound across a ``sync`` edge at every clock set, and with
release 1.3's reset value left in place it fails at 8 ns (run
``bench-sync-bound``). The upper limit of ``WIN_IDLE`` keeps the 5.5 us that
6,000 cycles leave below half the timestamp range at 100 MHz.

The testbench's span from the BIST start transfer to the last edge of the fail
bit read holds 11.9 us of SPI transfers at 10 MHz and the 10,265 or 10,266
core cycles from the last rising edge of ``spi_sclk`` in the start write to
``irq``, by the phase of ``spi_sclk`` against ``clk``. Of these,
``BIST_CYCLES`` counts the 10,260 from the accepted start to done, and the
SPI crossing and the interrupt register take the other 5 or 6.
At 125 MHz those transfers take 1,488 cycles instead of 1,190, so the span
grows to 11,754 cycles, 246 under the limit. The sign-off bench at 8 ns
measures 10,266 cycles to done and 11,754 cycles to the fail bits read, on
the RTL and on the final netlists (``make bist-final``, run
``release-1.3-record``).

Area budget
~~~~~~~~~~~

The floorplan check bounds the cells that the speed grade may add. It holds
the core to 52% +- 3 and each lane to 72% +- 3, both counting the SRAMs, so
the ceilings are 55% and 75%. The chip's figure counts the top's routed cells
and each lane's placed cells with its three SRAMs over the core of 4,882 sites
by 492 rows, and the lane's figure counts the placed lane over its rows.
Release 1.3 places each lane at 73.2% and the chip at 53.1%, within both
ceilings (run ``release-1.3-record``).

==========================================  ===================  ==============
Figure                                      Chip                 Each lane
==========================================  ===================  ==============
area counted over                           4,358,087 um2        594,072 um2
SRAMs                                       4 x 300,626 um2      300,626 um2
standard cells, release 1.2                 572,868 um2 (top)    133,297 um2
                                            and 4 x 133,297 um2
standard cells, release 1.3                 574,559 um2 (top)    133,997 um2
                                            and 4 x 133,997 um2
utilization, release 1.2                    53.0%                73.0%
utilization, release 1.3                    53.1%                73.2%
ceiling                                     55%                  75%
room for standard cells, release 1.2        88,388 um2           11,631 um2
==========================================  ===================  ==============

The utilizations are those that the floorplan check printed, in run
``release-1.2-signoff`` for release 1.2 and in run ``release-1.3-record``
for release 1.3. Release 1.2's areas were summed again with the check's own
functions from that run's routed top and placed lane, to give the room in
square microns. Release 1.3's check counts 574,559 um2 at the top and
434,623 um2 for each lane with its SRAMs, which leaves the lane's standard
cells in the table. The lane grows by 700 um2 of its 11,631 um2 of room and
the top by 1,691 um2. At sign-off the routed lane is 74.0% full with
141,454 um2 of cells, against 140,821 um2 in release 1.2.

The plan kept the lane's changes within its room. A pipeline stage across the
lane's event context (about 70 bits) costs about 4,400 um2 of
``sg13g2_sdfrbpq_1`` (63.5 um2 each), well over a third of a lane's room, so
no stage was added to the lane unless the multiply's fallback needed one. The
estimates below count ``sg13g2_sdfrbpq_1`` at 63.5 um2 a flop and a 15-bit
adder or subtractor of ``sg13g2_xor2_1``, ``sg13g2_xnor2_1`` and
``sg13g2_a21oi_1`` at 571 um2.

==============================================  ===========  ==============================================
Lane change                                     Area         Release 1.3
==============================================  ===========  ==============================================
lane synthesized for 8 ns                       1,007 um2    103,101 um2 of synthesized cells against
                                                             102,094 um2 at 10 ns
multiply's third stage (fallback)               6,400 um2    not taken; about 101 flops for the event
                                                (estimate)   context and at least 31 product bits
divider compares in parallel (fallback)         8,600 um2    not taken; one more subtractor a divider and
                                                (estimate)   the three times F and T in each divider cycle
==============================================  ===========  ==============================================

The plan took the fallbacks only while the lane stayed at 75%, the
multiply's stage first and the divider compares cycle by cycle, because both
in full (about 15,000 um2) do not fit the lane's room. The synthesis at 8 ns
made neither necessary, and the lane keeps 1.8 points to its ceiling.

At the top, the merge's select stage, the registered CRC, the window's
multiple flag and the scan input gates add 18 registers, and the chip's
synthesis grows by 28 cells and 530 um2. The merge's fallback (about
9,400 um2 of head registers) was not needed.

Power budget
~~~~~~~~~~~~

Release 1.2 draws 63.16 mW at the workload at the typical corner, 21.48 mW in
the core and 41.68 mW in the pads with their I/O supply (run
``release-1.2-record``). Leakage is 0.02 mW in all. At 125 MHz the workload's
events still come once in ten link cycles, so every clock and the event rate
rise by 1.25, and so does all power but the leakage. The plan scaled release
1.2 by that ratio and expected about 1 mW more in the core for the added
cells (faster arithmetic, the merge and output link stages, the buffers of
the map's clock advance), so about 28 mW in the core and 80 mW for the chip.

Release 1.3 draws 79.24 mW at the workload at 8 ns and the typical corner,
27.15 mW in the core and 52.09 mW in the pads (power breakdown of run
``release-1.3-record``). The core stays under the plan's 28 mW and the
release's target of 29.5 mW.

==========================================  ===========  ===============  ===========
Group (mW, typical corner, workload)        Release 1.2  125 MHz, scaled  Release 1.3
==========================================  ===========  ===============  ===========
top's clock network                         4.13         5.17             5.39
four lanes                                  8.93         11.17            11.23
core, all but the pads                      21.48        26.85            27.15
pads with their I/O supply                  41.68        52.10            52.09
chip                                        63.16        78.95            79.24
==========================================  ===========  ===============  ===========

A lane draws 2.808 mW, against 2.234 mW in release 1.2 at 10 ns. The top's
clock network draws 0.22 mW more than the scaled figure, 4.921 mW in its
buffers, 0.437 mW in its clock gates and 0.036 mW in its multiplexers. The pads are
set by the 10 pF board loads (``out_clk`` alone takes about 19.8 mW at
125 MHz against 15.8 mW at 100 MHz). The static IR drop is 0.450% at the
top, where the plan expected about 0.44%, and 0.024% in a lane, within the
2% and 1% shares.

Power of HR
~~~~~~~~~~~

A read of HR's 1024 x 64 map costs about 92 pJ (91.8 pJ) against 26.5 pJ for
the 1024 x 16, from the kit's typical Liberty. At the 8 ns workload each lane
reads its map once for each event, 12.5 million times a second, so the four
maps add 4 x 12.5 M/s x 65.3 pJ, about 3.3 mW. HR's core power target is
therefore Melanite-CP's 29.5 mW plus 3.3 mW, 32.8 mW at the same workload.
Release 1.4's core drew 27.4 mW (run ``release-1.4-record``), which puts HR
near 30.7 mW before the cells that it adds.

RTL freeze
----------

Release 1.3's RTL was frozen at commit 7ca09d3, which gates the lanes' scan
inputs with test mode and completes the speed grade's RTL: the merge's
select stage, the output link's registered CRC, the CRC written as
parities, the window's multiple flag beside the pick and the scan input
gates. Their reason is run ``speed-grade-8ns``, which timed release 1.2's
layouts at 8 ns and showed the merge, the pair FIFO, the window's multiple
flag and the scan paths across the levels failing. The freeze before it
stood at commit bea959d, the clock gates of release 1.2, whose reason was
the power breakdown of release 1.1. From commit 7ca09d3 on, an RTL change
needs a reason from a report, a review or a failing test.

Release 2.0 changes the RTL for HR, for the reasons that HR's plan and its
review give (*Melanite-CP design review*). It adds the ``GRID_BITS`` and
``REVISION`` parameters, HR's dividers, map word, entry select and map BIST,
and the wider memory address. It also folds release 1.4's reset value of
``SYNC_GUARD`` into the RTL and removes the release 1.0 define. Melanite-CP's
function stays release 1.4's but for ``ID``.

After release 2.0 the RTL changed at commit 0a0d475, for the failing cases
of two close ``sync`` edges (*Melanite-CP design review*, section Sync
spacing review). The merge judges a single old by its arrival stamp, the
merge forgets the last single forwarded at each edge, and the receivers no
longer tag events. The lanes did not change.
