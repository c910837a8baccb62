Chip testbench at three clock sets
==================================

The 125 MHz speed grade clocks ``clk`` and the four link clocks at 8 ns,
and a 125 MHz part may also meet modules that keep 10 ns links. Until run
``bench-clocks`` the chip testbench took the core period from
``+period_ns`` but drove its links at about 10 ns whatever the core did, and
several checks counted link quantities in core cycles. At ``+period_ns=8``
five of the twelve runs failed for that reason alone:

===========  =======================================================================================
Run          First failing lines at ``+period_ns=8`` before the change (links at about 10 ns)
===========  =======================================================================================
workload     ``forward rate 0.265 singles a cycle, below the offered 0.331`` (offered per link cycle)
coinc        ``mean 6.39 cycles per pair, above 6`` (8,000 link cycles of pairs span 10,000 core cycles)
bist         ``STATUS 0x00000042 after a start with singles in flight`` and six lines that follow
sync         ``link 0 frame 857 scheduled in the past`` (slots spaced by core periods), 20 lines
load         ``pair pause: only 0 pairs left after the traffic, the merge never held singles back``
===========  =======================================================================================

Fix
---

The link clocks now take the core period unless ``+link_period_ns`` sets
them apart, and the half periods of links 0 to 3 keep their offsets as
0.5001, 0.4999, 0.5000 and 0.4998 of the link period. Frames, directed
slots and the waits that follow frames are counted in link cycles,
hold-offs, guard times and pair spacing in core cycles, and timestamps stay
absolute time. The workload compares the case's singles offered per link
cycle with the singles forwarded per core cycle, and its full-rate check
takes 0.4 singles a link cycle in core cycles. Link times that the bench
took at 10 ns links are multiplied by the link period over 10 ns, so every
run prints the same lines at 10/10 as before the change, apart from the
link period in its first line. That was compared line by line for all 12
runs.

At 8/10 the links offer at most 0.16 pairs a core cycle, under the output
link's one pair in six cycles. Three runs then print a ``note:`` line and
check what that set can show. ``coinc`` checks that the pairs leave at no
less than 0.97 of the offered rate while the traffic lasts, ``bist`` holds
the backlog of its refused start with a hold-off of 4,095 cycles and link 3
silent, and the pair FIFO pause of ``load`` checks that every pair leaves
as it forms.

``make bench-clocks`` builds the bench once on the RTL and runs the 12 runs
of ``design.json`` at 10/10, 8/8 and 8/10 ns (core/link), four at a time. It
is a CI check.

Results
-------

Run ``bench-clocks`` at commit 0e1ed6a: 36 passed, 0 failed, in 28 s on 4
threads. The figures of each run:

==========  ==================================  ==================================  =============================================
Run         10/10                               8/8                                 8/10
==========  ==================================  ==================================  =============================================
workload    case 0.334 forwarded a cycle,       case 0.334 forwarded,               case 0.266 forwarded a core cycle, 0.264
            0.331 offered; full rate 0.4000     0.331 offered; full rate 0.4000     offered (0.331 a link cycle); full rate
                                                                                    0.3200 against 0.320
coinc       ``pair_cycles`` 6.00                ``pair_cycles`` 6.00                note; 6.260 cycles a pair against 6.252
                                                                                    offered, 1,590 of 1,600 pairs in the traffic
bist        10,266 cycles to done, fail bits    10,266 to done, fail bits read      note; 10,266 to done, fail bits read at
            read at 11,456, ``BIST_CYCLES``     at 11,754, ``BIST_CYCLES`` 10,260   11,754, ``BIST_CYCLES`` 10,260
            10,260
spi         energy 434 rejected, 435 accepted   434 rejected, 435 accepted          434 rejected, 435 accepted
link        pass                                pass                                pass
sync        338 epoch drops (269 to 492)        339 (267 to 490)                    274 (215 to 396)
reset       pass (phase 3 and phase 8)          pass                                pass
offsets     131 pairs of ``top_offsets``        131                                 131
lanes       319 and 337 pairs                   319 and 337                         319 and 337
load        pair pause: 1,006 pairs held,       1,006 held, run of 6,084            note; 0 held, every pair as it formed
            run of 6,084 at 6 cycles
holdoff     hold-off 1,023: 1,048 to 1,049      1,048 to 1,049; 1,525 to 1,526      1,050 to 1,051; 1,526 to 1,529
            cycles; 1,500: 1,525 to 1,526
==========  ==================================  ==================================  =============================================

The BIST fail bits are read 11,754 cycles after the start transfer at 8 ns,
against the specification's 12,000, because SPI stays at 10 MHz. These runs
use the simulator's Verilator-compatible build (``tools/tools.mk``).
Sign-off's own build in Verilator prints 0.333 and 0.3998 for the two
forward rates at 10/10, where this build prints 0.334 and 0.4000, before
and after the change alike.

``make bench-clocks-final`` ran the same 36 runs on release 1.2's chip
netlist (``BENCH_CLOCKS_TOP_NETLIST`` set to
``/var/cache/clean-r12/build/melanite/eco.v``, sha256 6b8d54f791434b54),
with the cells built from the kit's Liberty and the lanes as RTL, as at
sign-off's gate simulation: 36 passed, 0 failed, in 110 s. Its figures equal
those of the RTL above.

``signoff run signoff/melanite.toml --only lock,design,bench,coverage,mutants -j 4``
at commit 0e1ed6a passed its five checks in about 12 minutes, with the
figures of release 1.2 (``release-1.2-signoff``):

=========================  ===================  ============
Figure                     release-1.2-signoff  bench-clocks
=========================  ===================  ============
mutants caught, all        29 of 30             29 of 30
mutants caught, control    18 of 20             18 of 20
line coverage              100%                 100%
branch coverage            99.70%               99.70%
``bench_pair_cycles``      6.00                 6.00
``bench_bist_cycles``      10,266               10,266
=========================  ===================  ============

The mutant table is the same as release 1.2's, row for row, with the same
three survivors (``u_bist_ctrl.state`` never reset, the SPI write condition
inverted, ``u_lane0.enable`` stuck at 1).

Bad inputs
----------

``make bench-clocks`` was run on three broken copies of the checkout, each
ending with exit status 2:

* the 8/10 coincidence check tightened to the offered rate: 35 passed,
  1 failed (``mean 6.260 cycles per pair while the traffic lasted, slower
  than the offered 6.252``),
* an ``$error`` at the start of the hold-off test at 8 ns links: 35 passed,
  1 failed (exit 1, no BENCH line),
* a syntax error in the bench: the build failed, and all 36 runs counted
  as not run (0 passed, 36 failed).

Not run
-------

* No clock set besides 10/10, 8/8 and 8/10, such as links faster than the
  core.
* The final-netlist runs start from one state each. Sign-off's gate
  simulation also starts from three random states and from all ones.
* At 8 ns links the case files' timestamps advance 80 counts a link cycle,
  so they are not absolute time there. The chip compares timestamps only
  with each other, and the outcome in cycles is the same.
* At 8/10 no run fills the pair FIFO from the link rate. Only the hold-off
  burst case of ``load`` fills it at that set.
* The lane's event-to-single latency (13 cycles) is printed by the lane
  testbench, which this run did not change or run.

Sync guard at the modules' bound
--------------------------------

Run ``bench-sync-bound`` (commit d575ece) adds a case at the end of ``sync``.
Four events, one on each link, carry a timestamp one count before a ``sync``
edge, and each frame starts in the last cycle of its link clock within 1.5 us
of the timestamp, so the events enter the core as late after the edge as the
modules' bound allows. The edge is raised 0.2 ns before a rising edge of
``clk``, which starts the guard as early as the synchronizer allows. Each
event has a new-epoch partner on the opposing head within the window that
enters after the guard time. The case checks that no single of the four
leaves in a pair, that the epoch drop counter reads 4 with 6 singles
forwarded and 1 pair formed, and that a new-epoch event whose last byte is
sampled as the guard ends is kept and pairs. After its reset the run writes
``SYNC_GUARD`` where the reset value falls short of the guard needed (the
bound, ten link cycles and 4 cycles of crossing), and prints both on a
``note:`` line:

======  ============  ==============  ==================================  ======================
Set     Guard needed  ``SYNC_GUARD``  Last bytes of the four sampled      Kept event's last byte
======  ============  ==============  ==================================  ======================
10/10   164           192 (reset)     158.5 to 159.5 cycles after sync    195.5
8/8     202           240             196.3 to 196.8                      243.6
8/10    204           240             198.2 to 199.3                      243.1
======  ============  ==============  ==================================  ======================

With 240 written, the four sync edges under traffic at 8 ns give 414 epoch
drops (345 to 568 allowed) at 8/8 and 335 (275 to 456) at 8/10, in place of
the figures in the table of results above. At 10/10 every earlier line of
the run is unchanged. ``make bench-clocks`` passed 36 of 36, and so did
``make bench-clocks-final`` on release 1.2's chip netlist. With
``+sync_guard_reset``, which keeps the reset value, ``sync`` at 8/8 and at
8/10 fails with 14 errors. All four singles leave in pairs, the epoch drop
counter reads 0 against 4, and 10 singles are forwarded against 6. A scratch
copy of the testbench that wrote 198 passed at 8/8 and failed at 8/10, and
one that wrote 202 passed at both. The function checks (``--only
lock,design,bench,coverage,mutants``) passed with 29 of 30 mutants caught,
18 of 20 in control logic, 100% line and 99.70% branch coverage, the same
three survivors as release 1.2, and the sync run taking 3.0 s against 2.3 s.

Both final netlists
-------------------

Run ``bench-clocks-final-netlists`` (commit 636143a) ran the 36 runs twice
on release 1.2's final chip netlist of run ``release-1.2-signoff``, with the
cells built from the kit's Liberty: once with the lanes as RTL, and once
with the lanes' hand-off netlist (``build/lane/abstract/lane.v``), so that
both levels run as the netlists that were signed off::

    make bench-clocks-final THREADS=4 \
      BENCH_CLOCKS_TOP_NETLIST=/var/cache/clean-r12/build/melanite/eco.v \
      BENCH_CLOCKS_FINAL_LANES=/var/cache/clean-r12/build/lane/abstract/lane.v

==========================  ==========  ===========
Lanes                       Runs        Wall time
==========================  ==========  ===========
RTL                         36 passed   1.7 minutes
hand-off netlist            36 passed   2.3 minutes
==========================  ==========  ===========

The figures equal those on the RTL at every set (pair cycles 6.00 at 10/10
and 8/8, BIST 10,266 cycles to done, the sync guard notes of 164, 202 and
204 cycles). Each run starts from one state (``+verilator+seed+1``), where
the sign-off's gate simulation also starts from three random states and all
ones. ``make signoff`` runs both.

Sign-off with these testbenches
-------------------------------

Run ``release-1.2-bench-signoff`` was ``make signoff`` in a clean checkout
at commit 7466fad, which holds release 1.2's design with the chip testbench
of the clock sets and the sync case at the bound and the lane testbench of
run ``lane-read-hold``. It rebuilt both levels to GDS in 44.3 minutes and
ended SIGNOFF PASS at the lane (32 checks) and at the chip (32 checks), with
the figures of release 1.2 (setup +0.138 ns, hold +0.065 ns, 63.16 mW, the
record check passing at both levels), and all 14 of its checks passed, the
36 runs on both final netlists among them
(``runs/melanite/release-1.2-bench-signoff.txt``). Sign-off's gate
simulation ran every run at 10 ns on the synthesized and final netlists from
three random starts and from all ones. The mutants gave 27 of 30 and 20 of
20 at the lane and 29 of 30 and 18 of 20 at the chip.

``signoff run --release`` on that build (run ``release-1.2-bench-release``),
with the project's rows of ``tb/pending`` in place, then ended SIGNOFF PASS
at the lane (32 checks) and at the chip (32 checks, all 9 planted faults
caught), with nothing open to the sign-off command.
