Melanite-CP design review
=========================

The plan was reviewed before design work against the requirements only, by
working concrete cases through it. A second review of the plan added six
cases. Each finding below has the fix that the specification now holds and
the test or run that covers it. A test is named by its bench (``lane`` or
``melanite``) and the run's plusargs in the design description.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four links at full rate need 0.4 singles a cycle from the merge. With a
       registered ready at both ends a take costs 4 to 6 cycles, and a third
       of the singles are dropped.
     - high
     - Each lane pushes on credit into a 4-entry FIFO at the merge.
     - ``melanite`` ``+test=workload``: 0.40 singles a cycle forwarded, no buffer drop; ``+test=coinc``: ``pair_cycles`` 6.00
   * - R2
     - Registered valid and ready let the merge take one single twice and
       lose the one behind it.
     - high
     - ``sg_valid`` is a one-cycle push that costs a credit, ``sg_credit``
       returns one, and the lane starts with 4 credits.
     - ``lane`` ``+test=credits``: credits returned late and in bursts, every single once and in order
   * - R3
     - Offsets reorder singles inside a lane (1300 then 800 on lane 0, 805 on
       lane 2, W = 10), and the pair 800/805 is lost when 805 is retired or
       an unsigned difference rejects it.
     - high
     - Signed 20-bit difference, match on abs(d) within W, retire only when
       d exceeds R, with R at least W plus the offset span. The timestamp
       LSB is 125 ps.
     - ``melanite`` ``+test=offsets``: the exact sequence (case ``top_r3``) and random offsets over the full range (case ``top_offsets``)
   * - R4
     - With one lane disabled or silent, every head waits out the hold-off,
       and about 70% of singles are dropped.
     - medium
     - Only enabled lanes count, and the wait is the single's age from its
       arrival stamp.
     - ``melanite`` ``+test=lanes``: lane 1 disabled, then link 3 silent, the others at full rate, no drop
   * - R5
     - At 90 to 95% link load, events queue in the modules for up to 95
       cycles, so disorder exceeds one frame time and singles arrive late.
     - medium
     - The modules must start a frame within 1.5 us of the timestamp, and
       the hold-off (12 bits, reset value 256 cycles) follows from it.
     - ``melanite`` ``+test=load``: 95% link load with module queueing up to the bound (case ``top_load95``), no late single
   * - R6
     - Bypass "when the buffer is empty" lets a later single overwrite or
       overtake an earlier one.
     - medium
     - Bypass only when the buffer is empty, no read is in flight and the
       output register is free or being emptied.
     - ``lane`` ``+test=bypass``: credits withheld at random under back-to-back events
   * - R7
     - An SPI map read granted in the cycle of a pipeline read swaps their
       data or stalls a pipeline that has no ready.
     - medium
     - The pipeline always wins, and SPI waits for an idle cycle of that
       memory.
     - ``lane`` ``+test=memaccess``: map and calibration reads and writes during full-rate events
   * - R8
     - A calibration word written as two SPI writes lets an event read the
       new gain with the old offset.
     - medium
     - A staging register and one memory write when the low word arrives.
     - ``melanite`` ``+test=spi``: a calibration word rewritten under traffic, each pair from the whole old or new word
   * - R9
     - A reset of the SPI logic by ``spi_cs_n`` loses a write that the core
       has not taken, and a synchronized release loses the first bits after
       ``rst_n``.
     - medium
     - Shift logic reset asynchronously by ``spi_cs_n`` high or ``rst_n``
       low. The request toggle and holding register are reset by ``rst_n``
       alone.
     - ``melanite`` ``+test=spi`` (write with ``spi_cs_n`` rising 50 ns after the last edge) and ``+test=reset`` (first transfer 100 ns after ``rst_n``)
   * - R10
     - BIST started with singles still waiting lets March data leave as a
       single, and an SPI map write during BIST is acknowledged and lost.
     - medium
     - Start refused unless every lane is disabled and idle, ``A_MEN`` held
       low around each ``A_BIST_EN`` change, SPI memory access refused
       during BIST, pointers reset at the end.
     - ``melanite`` ``+test=bist``: refused start with singles in flight, refused SPI access, correct pairs after reload; ``lane`` ``+test=bist``: accesses at each BIST edge
   * - R11
     - The output pad into 10 pF leaves 0.29 ns of the 1.0 ns window, and a
       launch from the center column adds more skew than that.
     - medium
     - Each output bit launched from a flop beside its pad, ``out_clk``
       forwarded through a matched cell beside its pad, one balanced branch.
     - sign-off timing of ``out_data`` and ``out_frame`` at both corners; every ``melanite`` run asserts the 1.0 ns output window at the pins
   * - R12
     - MISO shifted on the falling edge misses the 45% budget by about
       0.6 ns.
     - medium
     - MISO changes just after the rising edge and has a full period.
     - sign-off timing of ``spi_miso``; ``melanite`` ``+test=spi`` samples MISO at 55% and 99% of the period
   * - R13
     - The keep-out and lane 1 leave the west link strip no edge with the
       south band.
     - medium
     - Lane columns raised to leave a channel above the keep-out, and the
       west supply pads placed facing the keep-out.
     - the floorplan check in CI (keep-out empty and blocked, pad order) and the top's global route
   * - R14
     - ``sync`` under traffic clears the merge while old-epoch events are in
       flight, so old singles pair in the new epoch.
     - medium
     - Each event carries its arrival stamp from the receiver, and the
       merge drops the singles that entered before the latest guard time
       ended (Y1 to Y3).
     - ``melanite`` ``+test=sync``: ``sync`` at four phases of a frame, no pair across epochs, drop count in bounds
   * - R15
     - Counting the bound at the lane input register leaves the crossing
       out.
     - low
     - The bound counts from presentation on ``ev_*``.
     - ``lane`` ``+test=latency``: ``FIGURE event_latency_cycles`` 13, held to 17 by the sign-off goal
   * - R16
     - An SPI clear meeting a hardware increment has no stated outcome.
     - low
     - The event is counted, so the counter reads 1, and a status bit stays
       set.
     - ``melanite`` ``+test=spi``: a clear swept over 13 positions around increments; the pins cannot show the exact cycle, so the check bounds the count
   * - R17
     - The 6-bit depth ratio was compared against 8-bit thresholds.
     - low
     - Thresholds of 6 bits in the calibration word.
     - ``lane`` ``+test=thresholds``: ratios at, below and above each threshold

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An event with an old timestamp that enters the core just after the
       ``sync`` edge gets the new epoch, counts as newer than every new
       single and blocks its lane.
     - high
     - Events entering during the guard time after the edge (``SYNC_GUARD``,
       reset value 192 cycles) are old and are dropped at the merge.
     - ``melanite`` ``+test=sync``: events with old timestamps entering after the edge are dropped and block no lane
   * - S2
     - A window entry survives a quiet period of a whole timestamp period
       and pairs with a single 2^20 counts later.
     - medium
     - The window is cleared after ``WIN_IDLE`` cycles with no forwarded
       single.
     - ``melanite`` ``+test=holdoff``: one single, a quiet period past ``WIN_IDLE``, then a single 5 counts later modulo 2^20, and no pair
   * - S3
     - The merge releases a backlog at one single a cycle after a long
       hold-off, and the pair FIFO overflows below the rated pair rate.
     - medium
     - The merge forwards only while the pair FIFO has room for a pair from
       every single in flight.
     - ``melanite`` ``+test=load``: case ``top_holdoff_burst``, every pair of the model out
   * - S4
     - A 10-bit arrival stamp wraps, so the age never reaches a hold-off
       above 1,023 and a head can wait 1,024 extra cycles.
     - medium
     - The arrival stamp is 16 bits in the buffer word and ``sg_data``, and
       the hold-off is 12 bits.
     - ``melanite`` ``+test=holdoff``: hold-offs of 1,023 and 1,500 with two heads in one cycle and lane 3 quiet
   * - S5
     - After ``rst_n`` rises in mid-transfer, the SPI takes the rest of the
       bits as a new command.
     - medium
     - After ``rst_n`` rises, a transfer counts only if the core clock had
       sampled ``spi_cs_n`` high before it began, so the rest of a transfer
       that began in reset is ignored.
     - ``melanite`` ``+test=spi``: ``rst_n`` rising in mid-transfer, the rest ignored
   * - S6
     - The epoch was listed as a static lane setting, although it must travel
       with each event.
     - medium
     - ``ev_stamp`` and ``ev_epoch`` are lane ports captured with
       ``ev_valid``. The merge judges the epoch from the arrival stamp, and
       the chip drives ``ev_epoch`` with 0 (Y1).
     - ``melanite`` ``+test=sync``: events entering 5 cycles before and after the edge are dropped as old epoch; ``lane`` ``+test=random`` checks the stamp and epoch carried with each single

Closure review
--------------

A reading of the first whole sign-off runs and the layout found the cases
below. Each was fixed at its cause, and the requirements stayed as they
are.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The scan stitch threaded each chain from the link data pad through
       top flops into the lane's ``scan_in``, so the final netlist differed
       from the RTL at the eight lane pins and equivalence stayed open.
     - medium
     - Chains run in the RTL's order: pad, lane half chain, top segment,
       output multiplexer, pad flop. Segments are ordered by clock net.
     - Sign-off ``equiv`` and ``rtl`` (run ``closure-chains-1``); the scan
       shift check and the floorplan check's chain trace
   * - C2
     - No run met a failing memory, so nothing showed that a BIST fail bit
       can rise, and mutants on the BIST read and clock pins survived.
     - medium
     - Memory fault injection in the chip bench (stuck-at data bit, address
       and write faults) for one macro by plusarg, at RTL and on netlists.
     - ``melanite`` BIST fault runs, each of the three memory types in a
       different lane; ``make bist-final``
   * - C3
     - The top's grid had no Metal5, against the specification's grid on
       Metal5, TopMetal1 and TopMetal2.
     - low
     - Metal5 straps over every eighth rail of each net, joined by the
       rails' own stacked vias to TopMetal1.
     - Sign-off ``grid``, ``ir``, ``routing`` and ``drc``
   * - C4
     - The drop analysis fed the ring at points facing each supply pad,
       but no pad had metal of its own into the ring: the south pads
       reached it only through the pad ring's rails.
     - medium
     - Straps from each of the 12 core supply pads to the core ring, inside
       the pad's outline; the drop analysis's sources are the joints.
     - The floorplan check's supply trace (seen to fail on a pad left
       unjoined); sign-off ``ir``
   * - C5
     - Most chip bench runs clocked SPI at 50 to 100 MHz, outside the
       specified 10 MHz, although the SPI crossing relies on a slow SPI.
     - medium
     - Every run clocks SPI at 10 MHz and loads only the memory entries that
       its case uses.
     - Every ``melanite`` bench run
   * - C6
     - After the chain order changed, hold at the fast corner failed by
       0.064 ns on scan paths between gated clock branches, which the ECO's
       slow-corner sessions never timed.
     - medium
     - Two more ECO sessions repair hold with the fast views; chain segments
       keep each gated branch together; the output branch's buffers share
       one drive strength.
     - Sign-off ``slack`` in every mode and corner; ``make melanite-flat-timing``

Release 1.1 review
------------------

A reading of release 1.0 before its first change after the masks found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Neither level held a spare cell, so no functional change after the
       masks could be made without new base layers.
     - high
     - Spare clusters at both levels, within 150 um of the logic, with more
       over the register block, the window and the SRAM pins; the identifier's
       revision bits read kept tie cells of both values.
     - Run ``release-1.1-base`` (``scripts/spare_report.py``), sign-off of
       the base at both levels
   * - M2
     - The reset synchronizer's first stage in chain 3 fed a flop other than
       its second stage, and 21 more first stages lay on the chains, where a
       shift loads them and a capture samples them.
     - medium
     - Release 1.1 takes all 22 first stages off their chains by rewiring,
       and ties their scan inputs.
     - Run ``release-1.1-eco``: the scan shift check and the floorplan
       check's chain trace with the first-stage rule (seen to fail on the
       base), sign-off ``crossings``
   * - M3
     - A change after the masks must leave every base layer as it is, which
       nothing in the flow proved.
     - high
     - The change is a scripted stage on the routed base that rewires spare
       cells and mends only the changed nets, with every other wire held.
     - Run ``release-1.1-eco``: sign-off ``frozen`` against the base (no
       cell added, removed or moved, base layers, pins and outline unchanged)
       and ``make melanite-masks`` on the two GDS files
   * - M4
     - With the spare cells, the routed top reached 55.1% utilization,
       over the floorplan check's 55%, because the routing step's design
       repair put 9,685 buffers on nets over the lanes for the router's
       crosstalk aim, which no sign-off limit asks for. Leaving the repair
       out lost its resizing, and flat timing then missed by 0.295 ns on the
       output link's CRC paths.
     - low
     - The routing step keeps the cells that the repair resized and takes
       out the buffers that it added.
     - The floorplan check of the final layout (53.4%);
       ``make melanite-flat-timing``; sign-off ``electrical`` and ``slack``

Release 1.2 review
------------------

The records of releases 1.0 and 1.1 and the power breakdown of release 1.1
were read before release 1.2's layout. They showed the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's clock tree spread its registers over 0.80 ns at the slow
       corner and reached the latest at 3.22 ns, and flat across the levels
       the registers spread over 0.95 ns. With 5% on-chip variation every
       nanosecond that two registers do not share costs 0.05 ns, and hold
       repair pads the skew.
     - medium
     - The tree is built with a skew limit and without useful skew, from
       150 um clusters, and its nets are routed on Metal4 to TopMetal1. An
       own trunk to the center column, clock gates moved among their
       registers, a skew limit in the lane and a repair of the routed tree
       were tried and left out, as ``runs/release-1.2.rst`` gives.
     - Open: run ``release-1.2-signoff``, ``make clock-tree-report``. The
       targets of 0.35 ns, 0.50 ns and 2.6 ns are missed; the best figures
       and what limits them are in the README.
   * - P2
     - The chip's fast-corner hold repair used a 0.12 ns margin in place of
       the sign-off's on-chip variation, which the layout timer was thought
       to leave off the clock paths. It does apply the constraints'
       derates there, so the margin came on top of them and bought buffers.
     - medium
     - Hold is repaired on the routed layout alone, on the extracted wires,
       with the constraints' 5% variation and 50 ps hold uncertainty and no
       margin, at both levels and in every mode.
     - Closed: run ``release-1.2-signoff``, sign-off ``slack`` at the fast
       corner in every mode; the hold buffer counts of
       ``make power-breakdown``
   * - P3
     - A long net held constant by the test controls' case analysis had no
       slew in the layout timer, and broke the slew limit at sign-off
       (2.79 ns) once a repair no longer happened to buffer it.
     - medium
     - The ECO lists slew and load misses with the test controls free and
       buffers each such net behind its driver.
     - Closed: sign-off ``electrical`` in every mode
   * - P4
     - The routing step's setup repair sized all cells together before
       detailed routing and added 8,115 buffers to paths that met timing.
     - low
     - The routing step repairs the cells of failing paths alone.
     - Closed: the routed layout's cell count; sign-off ``slack``

Speed grade review
------------------

The plan of the 125 MHz speed grade, now the specification's section Speed
grade 125 MHz, was reviewed by a reviewer who had no part in it and was
given only the requirements and the specification. The cases below were
checked against the RTL of release 1.2 and its runs. Release 1.3 was built
with each fix, and the last column gives the runs of release 1.3 that cover
it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 8 ns an event stamped one count before a ``sync`` edge, whose frame
       starts at the modules' 1.5 us bound, enters the core about 202 cycles
       after the edge (204 with 10 ns links). The guard at its reset value of
       192 has ended, so the event gets the new epoch tag and is kept with a
       timestamp of the old time base. Release 1.2's software does not write
       ``SYNC_GUARD``.
     - high
     - Writing ``SYNC_GUARD`` with 240 (any value of 204 or more) after every
       reset and before the first ``sync`` edge is a required step of the
       speed grade's programming sequence, in the specification and in the
       interface's register description (section Settings that depend on the
       core clock). Counting the guard in time in hardware would change the
       register's function and the frozen RTL, so it is not done.
     - ``melanite`` ``+test=sync`` at 10/10, 8/8 and 8/10 ns with its case at
       the modules' bound, which writes the guard for the core period and
       fails at 8 ns with the reset value left (run ``bench-sync-bound``). In
       run ``release-1.3-record`` it is among the 36 of 36 runs that pass at
       the three clock sets on the RTL and on both final netlists
   * - G2
     - The area budget has no line for the lane's own changes. Against the
       lane's room of 11,631 um2 the multiply's third stage takes about
       6,400 um2 and the divider's parallel compares about 8,600 um2, so both
       fallbacks (about 15,000 um2) do not fit, and the synthesis at 8 ns is
       not counted at all.
     - medium
     - A lane table in the area budget. The first lane synthesis at 8 ns
       passes only at 75% or less. The multiply's stage is taken first, the
       divider compares cycle by cycle while the lane stays at 75%, and a
       need for both in full sends the plan back to review before the layout.
     - The floorplan check of release 1.3 (run ``release-1.3-record``): the
       lane placed at 73.2% against the ceiling of 75% and the chip at 53.1%,
       with no fallback taken
   * - G3
     - The lane's views carry a minimum period of 9.050 ns at slow, which the
       top's sign-off checks, while the lane's worst slack of -0.640 ns at
       8 ns explains only 8.640 ns.
     - medium
     - The views are written with the PDK's cell Liberty (0.1.4) and sign-off
       times the lane with the platform's (0.1.3). With the PDK's the worst
       slack at 8 ns is -1.049 ns at 159 endpoints, so 9.050 ns is the period
       less that slack. The lane closes against the PDK's Liberty with its
       margin there, and its first run at 8 ns must show a view minimum period
       under 8 ns at slow. The top, whose layout reads the PDK's too, is sized
       on the same figures (-1.859 ns, and the window's pick gate enable at
       -0.219 ns).
     - Run ``speed-grade-8ns-pdk``. In run ``release-1.3-record`` the lane's
       slow view carries a minimum period of 7.571 ns (+0.429 ns with the
       PDK's Liberty, +0.440 ns at sign-off), which the top's sign-off
       ``min_period`` check takes at each lane's clock pin against 8 ns
   * - G4
     - The specification read as if the idle clear of the window also dropped
       the singles of the next three cycles (four with the new merge stage),
       so that a current single forwarded just after the idle count expired
       would be lost. In the RTL the idle expiry only masks the entries, and
       the arriving single is inserted and restarts the count.
     - low
     - Sections Coincidence window and Merge, with its select stage, say that only
       the clear at ``sync`` and the flush drop singles. The section derives
       that the ``WIN_IDLE`` lower limit keeps every partner: the matching
       single follows the last entry within R/80 + 155 cycles (R/64 + 193 at
       8 ns) or the hold-off less 15, and the window keeps its entries for
       at least the hold-off plus R/80, rounded up, plus 33 cycles.
     - ``melanite`` ``+test=holdoff``: a single after a quiet period past
       ``WIN_IDLE`` is inserted and counted and pairs with nothing.
       ``make idle-expiry`` (run ``idle-expiry-rtl``), a testbench of its own
       on the chip RTL at 8 and 10 ns: ``WIN_IDLE`` at its lowest allowed
       value (296 and 294), singles reaching the window in each cycle from
       six before to eight after the expiry, 15 of 15 points passed, no
       single dropped, and partners at the modules' bound and at the
       specification's longest gap paired. It runs on the RTL only and is not
       part of sign-off's bench, coverage or mutants
   * - G5
     - Taking the 16 mA pad (4.240 and 4.048 ns, 3.748 ns rise transition
       into 10 pF) and 0.3 ns of uncertainty on both sides, only 0.09 ns of
       the 1.0 ns output window was left, and ``out_clk`` would not settle in
       its 4.0 ns half period. Every output uses the 30 mA pad, with 4.110 and
       3.907 ns and transitions of 2.44 and 2.54 ns at slow, and hold has
       0.05 ns. The specification's 0.29 ns is the setup side's and does not
       show the hold side's rise and fall difference.
     - low
     - The specification's section Output link window gives both sides with
       separate rise and fall at both corners (0.289 ns setup, 0.346 ns hold
       left at slow) and the settling of ``out_clk`` at 125 MHz, first as an
       RC estimate of about 0.03 ns and now from a transistor-level
       simulation.
     - Sign-off timing of the output pins at both corners, +0.136 and
       +0.146 ns at slow and +0.442 and +0.328 ns at fast (run
       ``release-1.3-record``). Run ``pad-settling-125``, the pad's output
       stage into 10 pF at slow and 125 MHz with settled and toggling data:
       ``out_clk`` rises 0.100 ns and falls 0.137 ns earlier, data moves by
       1 ps or less, and the setup slack holds the 0.100 ns with 0.036 ns
       left. The stages ahead of the output stage, the pad diodes and the
       other corners are not simulated
   * - G6
     - The flat chip's 585 failing endpoints were given as the lane's four
       times over, the top's and 8, which adds up to 729 with the lane's 144.
     - low
     - 585 is 4 x 108 lane SRAM read and arithmetic endpoints, the top's 145
       and 8 across the levels. The lane's 36 boundary endpoints meet flat.
     - Run ``speed-grade-8ns``, flat causes
   * - G7
     - The counts table gave a BIST run of 10,260 cycles, and the text 10,266
       cycles of run, on which 11,456 and 11,754 are built.
     - low
     - Both figures stand for different spans: ``BIST_CYCLES`` counts 10,260
       from the accepted start to done, and the testbench measures 10,265 or
       10,266 core cycles from the last rising edge of ``spi_sclk`` in the
       start write to ``irq``, by the phase of ``spi_sclk`` against ``clk``. The
       specification names each span.
     - ``melanite`` ``+test=bist`` at 10/10 and 8/8 ns (run ``bench-clocks``):
       ``BIST_CYCLES`` 10,260, 10,266 cycles to done, fail bits read at
       11,456 and 11,754. The sign-off bench of release 1.3 at 8 ns and
       ``make bist-final`` give 10,266 and 11,754 on the RTL and the final
       netlists (run ``release-1.3-record``)
   * - G8
     - The hold-off sum ended at the lane's push on ``sg_valid``. The merge
       FIFO is written at the end of that cycle, and the single joins the pick
       one cycle later, so the needed hold-off is 174 cycles at 100 MHz and
       213 at 125 MHz, not 173 and 212.
     - low
     - A term of 1 cycle for the FIFO write in both hold-off tables. The reset
       value of 256 still covers the sum, with 82 and 43 cycles of room, and
       295 keeps the room at 125 MHz. The ``WIN_IDLE`` lower limit counts the
       register's hold-off and does not change.
     - ``melanite`` ``+test=load`` (case ``top_load95``, modules up to their
       bound) and ``+test=holdoff``, no late single. No run sits on the
       one-cycle edge, which the reset value covers by 82 cycles.
   * - G9
     - The plan stated hold at the fast corner only and gave the SRAM inputs'
       hold at fast only, while the requirements ask for hold at slow too.
     - low
     - Hold at slow and fast, and slow-corner read and input hold in the SRAM
       table, with 0.109 ns or more of input hold at slow.
     - Run ``speed-grade-8ns``, hold in every level, mode and corner (lane
       +0.109 ns and top +0.198 ns at slow). Run ``release-1.3-timing`` on
       release 1.3's final layouts: no failing endpoint in hold or setup at
       slow, typical and fast, in every level and mode; at sign-off the lane
       has +0.051 ns of hold at fast, the top +0.080 ns at fast and
       +0.146 ns at slow, and the flat chip +0.055 and +0.117 ns (run
       ``release-1.3-record``)

No fault was shown in the SRAM clock table, the SRAM inputs' setup after the
advance, the link input budget with the later link clocks, the lane port
budgets at 4.8 and 3.2 ns, the SPI and ``spi_cs_n`` bounds, the area
arithmetic, the power scaling, the other counts derived from time, the BIST
span within 12,000 cycles, the reset lengths at 8 ns, the merge's new stage,
the output framing with the CRC ahead, ``sync`` with the new stages, resets in
mid-traffic with the new registers and the functional ``A_MEN`` rule around
``A_BIST_EN``.

Melanite-CP HR review
---------------------

The plan of Melanite-CP HR, now the specification's sections on HR, was
reviewed before its RTL was written by working concrete cases through it
against the requirements and the plan of Melanite-CP. A test is named by its
bench (``lane_hr`` or ``melanite_hr``) and the run's plusargs. The runs of
HR's first full pass are recorded in ``runs/hr-trial.rst`` and
``runs/hr-first-pass.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The entry select X[1:0] was registered once beside the map address.
       The lane takes an event every cycle, so events in cycles n and n+1
       with X[1:0] = 1 and 2 leave 2 in the register at cycle n+7, and event
       n reads its neighbour's entry. An SPI read granted in the cycle after
       an event's read fails the same way if it shares the register.
     - high
     - X[1:0] travels with its event through the cycle 5 and 6 registers,
       and an SPI read takes its select from its own access address.
     - ``lane_hr`` ``+test=entries``: back-to-back events in one map word
       with all 16 pairs of entry selects; ``+test=map_access``: SPI map
       reads granted in the cycle after bursts of 1 to 8 event reads, with
       all 16 select pairs, each checked against the model. A copy of the
       RTL with the select registered once fails 10 of the 12 runs.
   * - H2
     - A read of the 1024 x 64 costs 91.8 pJ against 26.5 pJ for the
       1024 x 16 (typical Liberty). At 12.5 M map reads a second in each lane
       the four maps add 3.3 mW, above Melanite-CP's 29.5 mW target.
     - medium
     - HR's own target of 29.5 + 3.3 = 32.8 mW at the 8 ns workload,
       derived in the specification's section Power of HR.
     - Power breakdown of HR at the 8 ns workload with the lanes traced in
       the chip's workload (``make PART=hr power-breakdown``, run
       ``power-workload-hr``): the four maps draw 3.33 mW more than
       Melanite-CP's, and the core's 34.70 mW stays open in ``tb/pending``.
   * - H3
     - The lane's 875,000 um2 was the row area. With Melanite-CP's ratio of
       outline to rows the outline is about 910,000 um2, 1,030 um tall at
       884 um wide, and the west column (350 + 1,030 + 30 + 1,030 um)
       exceeds a 2,430 um core. The top's cells take 575,000 um2, not
       546,000.
     - medium
     - The lane is set at about 925 x 985 um and the core at about
       2,450 um square from the trial placement.
     - Floorplan checks of HR's placed lane and chip (``make PART=hr
       lane-check melanite-check``: utilization, keep-out, pin sides, macro
       orientation, chains), runs ``hr-trial`` and ``hr-first-pass``.
   * - H4
     - Melanite-CP's outline goals (7,260,000 and 620,000 um2) would fail
       HR's 9.2 and 0.91 mm2.
     - medium
     - HR's levels have limits of their own, with outline goals added at
       RTL freeze.
     - ``signoff validate`` of both limits files and HR's sign-off runs
       (run ``hr-first-pass``).
   * - H5
     - Rebuilding Melanite-CP from the changed RTL means that release 1.3's
       database and the 1.4 change on it no longer rebuild from the main
       branch, and a rebuilt part with new masks on every layer would read
       the same ``ID`` as release 1.4.
     - medium
     - Releases 1.0 to 1.4 build from their own commits, and the rebuilt
       Melanite-CP reads revision 4. Its function is otherwise proved equal
       to release 1.4's, and since the repair of close ``sync`` edges (Y1 to
       Y3) equal to release 1.4's with that repair.
     - ``make release-1.4-equiv`` (run ``release-1.4-equivalence``) and
       Melanite-CP's sign-off against its own limits (run
       ``melanite-rebuild``).
   * - H6
     - The fallback row moved the select "into cycle 7", where it already
       was.
     - low
     - The select gets cycle 7 alone and the calibration address moves to
       cycle 8, with 14 of 17 cycles. The fallback was not needed.
     - ``lane_hr`` ``+test=latency``: ``event_latency_cycles`` 13.
   * - H7
     - With the same clock advance the map read keeps +0.27 ns, below the
       0.3 to 0.4 ns that Melanite-CP sized its advance for (S3).
     - low
     - The HR lane sizes its own advance from the 1024 x 64's tables, in
       the clock tree step, from the read's own slack.
     - Sign-off setup of the map read at slow in ``lane_hr`` (run
       ``hr-first-pass``).

Sync spacing review
-------------------

No document set a least time between two rising edges of ``sync``, and the
one-bit epoch tag aliased after a second edge. The cases below were worked
on the RTL of release 2.0 in both parts. The tests are runs of the chip
testbench of both parts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Two edges 26 cycles apart, ``HOLDOFF`` 0: events that enter during
       the first guard time carry the tag that the second edge makes current
       again, and 25 of 32 are forwarded and pair.
     - high
     - A single is old when its event entered the core before the end of
       the guard time after the latest edge. The merge compares the arrival
       stamp with the cycle count at which that guard time ended, and drops
       every head while a guard time runs.
     - ``melanite`` ``+test=sync``, first case of close edges
   * - Y2
     - A backlog in the singles buffers at two edges 63 cycles apart: after
       the second edge the rest of the backlog, stamped before the first,
       leaves as 600 pairs of the old time base.
     - high
     - As Y1. A single in a lane, its buffer or the merge when further edges
       come stays old.
     - ``melanite`` ``+test=sync``, second case of close edges
   * - Y3
     - Two edges 4 to 40 cycles apart with nothing in flight: the first new
       single after them is compared with the last single of two epochs
       back and counted late.
     - medium
     - Each rising edge of ``sync`` makes the merge forget the last single
       forwarded.
     - ``melanite`` ``+test=sync``, third case of close edges
