Repair of close sync edges
==========================

Two rising edges of ``sync`` close together let old singles through in both
parts of release 2.0. The RTL changed at commit 0a0d475, the chip
testbench gained the close-edge cases, and every level of both parts was
laid out and signed off again.

Runs
----

The runs' clones were made before one earlier commit message of this work
was reworded, so their commits bore other names. Each commit named below
holds the same tree as the clone of its run.

``sync-repair-1``
  ``make signoff`` in a clean clone of commit 2f4972d placed beside the
  project, as a trial. The lanes passed. Both tops failed the ``design``
  check on the bench alone (13 runs, at most 12) and the ``record`` check
  on ``excepted_endpoints`` (6,788 against 6,766 recorded for Melanite-CP,
  6,752 against 6,710 for HR). HR's mutant check was stopped from outside
  when the run was ended after the sign-off runs, so its post-sign-off
  checks did not run.

``sync-repair-2``
  ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
  6cd9cdc placed beside the project, after the close-edge cases moved into
  the ``sync`` run. All 22 project checks passed in 106 minutes, with
  SIGNOFF PASS for all four levels (31 checks each, LOCK PASS, HR's outline
  goals) and their figures written to ``runs/signoff.csv``. The lanes'
  figures are release 2.0's to the digits that the file keeps.

``sync-repair-functions-cp``
  ``signoff run signoff/melanite.toml --only
  lock,design,bench,coverage,mutants`` on the repaired RTL before the new
  testbench cases, whose survivors led to two more tests.

``ci-sync-repair``
  ``.ci/run`` in a clean clone of commit 6cd9cdc with an empty ``HOME``,
  beside ``sync-repair-2`` and other jobs: 22 of 22 checks in 30 minutes.

Cause
-----

The epoch tag was one bit. The reset and sync logic toggled ``epoch`` at
every edge and gave an event that entered during the guard time the old
value, the tag travelled with the single as bit 58 of ``sg_data`` and the
buffer word, and the merge dropped a head only when its tag differed from
``epoch``. After a second edge the current epoch equalled the tag of every
single from two epochs back, the guard events of the first edge and the
backlog from before it, so they were forwarded and paired. The late
reference compared ``last_epoch == pick_epoch`` with ``last_valid`` kept
across edges, so a new single was compared with the last single of two
epochs back.

Fix
---

* The reset and sync logic keeps ``guard_end``, the cycle count of the first
  cycle after the latest edge and its guard time, with ``guard_open`` while
  a guard time runs and ``guard_recent`` for 32,767 cycles after its end.
* The merge drops a head while a guard time runs, or when its 16-bit arrival
  stamp lies before ``guard_end`` by the signed difference, and counts it as
  an epoch drop.
* Each rising edge of ``sync`` makes the merge forget the last single
  forwarded, one picked in the cycle of the edge included.
* The receivers no longer tag events. The lanes' ``ev_epoch`` is tied to 0
  and the merge FIFOs hold the stamp and the single (58 bits). The lanes'
  RTL is unchanged, so the lane layouts are the same.

With edges further apart than the guard time and the singles' wait, every
output is as before: ``make release-1.4-equiv`` proves the chip top equal
to release 1.4's RTL with the repair's patch applied to it, and reports
NOT-EQUIVALENT without that patch (on ``u_merge.last_valid`` and the merge
FIFO entries), as it must.

Tests
-----

The ``sync`` run of the chip testbench goes on with the close-edge cases
(``test_sync_close``). They were written from the specification, apart from
the RTL, and each was seen to fail on the RTL it aims at.

======================================================  ================================================
Case                                                    Failing RTL and lines
======================================================  ================================================
events of a first guard time, edges 26 cycles apart     release 2.0: 24 of 32 forwarded, no epoch drop
backlog at two edges 63 cycles apart                    release 2.0: 269 pairs after the first edge
late reference, edges 4 to 40 cycles apart              release 2.0: one late single per burst
six edges 4 to 10 cycles apart, three edges             a mark dropped right after the guard
``SYNC_GUARD`` + 20 apart, over a backlog               (``16'h7FFF`` replaced by 0): pairs that must
                                                        not leave, singles forwarded after the edge
pauses of 32,400, 33,000 and 60,000 cycles              a mark never dropped: the pairs after 33,000
                                                        and 60,000 cycles are missing
``SYNC_GUARD`` 0, one edge and two edges, waiting       ``guard_end`` loaded on ``guard_open`` alone:
coincidences and a backlog                              6 old singles forwarded, 131 old pairs
======================================================  ================================================

The release 2.0 failures were read from the bench before the repair, in
both parts at 10/10 and 8/8 ns (at 8/10 no backlog builds, so the backlog
case passed there). The broken copies were scratch copies of the RTL outside
the repository. On the repaired RTL ``make bench-clocks`` passes all 36 runs
of each part, the ``sync`` run in 10 to 15 s.

Timing and figures
------------------

Slacks are sign-off's at 8 ns, at slow unless a row names fast. The link
input figures come from ``make speed-grade-timing`` on the same build, whose
other figures equal sign-off's. At commit 6cd9cdc that check failed in every
top session on the lanes' ``sg_data[58]`` pins, which now drive no net and
so have no parasitics. With the path grouping of commit e08cdfb, which
allows those four pins alone, it passed in both parts.

=====================================  ==============  ==============  ==============  ==============
Figure                                 CP 2.0          CP now          HR 2.0          HR now
=====================================  ==============  ==============  ==============  ==============
top, worst internal setup              +0.677 ns       +0.485 ns       +0.269 ns       +0.757 ns
top, setup at the output pins          +0.134 ns       +0.106 ns       +0.128 ns       +0.119 ns
top, setup at the link inputs          +0.588 ns       +0.613 ns       +0.909 ns       +0.886 ns
top, hold at fast                      +0.034 ns       +0.055 ns       +0.032 ns       +0.037 ns
flat, hold at slow and fast            +0.140,         +0.139,         +0.142,         +0.142,
                                       +0.034 ns       +0.043 ns       +0.031 ns       +0.044 ns
top cells at synthesis                 18,689          18,892          18,638          18,924
hold buffers at the top                283             270             343             365
core power, lanes at the workload      31.11 mW        31.23 mW        33.99 mW        34.20 mW
static IR drop at the top              0.462%          0.504%          0.626%          0.637%
clock tree: top skew, flat skew,       0.711, 1.041,   0.755, 0.880,   0.750, 1.076,   0.752, 1.143,
latest arrival (ns, derated)           3.202           3.068           3.194           3.210
scan chains                            1,382 to 1,383  1,381 to 1,382  1,410 to 1,411  1,409 to 1,410
chip mutants, all and control          29/30, 18/20    28/30, 18/20    29/30, 18/20    27/30, 18/20
=====================================  ==============  ==============  ==============  ==============

Melanite-CP's worst internal path is now the merge's pick into a FIFO read
pointer (``u_merge.g_lane[3].u_fifo.read_pointer[0]`` to
``u_merge.g_lane[1].u_fifo.read_pointer[1]``), where release 2.0 timed the
merge at +1.023 ns. From the FIFO head it runs through a ripple chain of 16
``a221oi`` cells, the width of the new stamp compare, but which compare
the cells implement was not traced to the RTL. HR's worst
internal path stays in the window's pick gate. The top cells grew by about
200 in each part, the compare of each FIFO head's stamp and the kept mark.
The lanes, their layouts and their figures are unchanged. The other figures
move as any new top layout moves them, and all stay within the locked
limits. The project's own open targets (core power, the clock tree, HR's
hold buffers) stay open with the new figures in ``tb/pending``.

Mutants
-------

Run ``sync-repair-functions-cp`` left two new survivors in Melanite-CP's
draw. Mutant 99, ``sync_edge`` stuck at 0 in the load of ``guard_end``,
shows only with a guard time of 0, so the ``SYNC_GUARD`` 0 cases were added
and catch it in run ``sync-repair-2``. Mutant 14 inverts bit 3 of
``fwd_single`` on its hold path, which the window never reads, and ``make
mutant-proof`` now proves it to change no output of the merge and window
with ``test_mode`` at 0. In run ``sync-repair-2`` the draws leave mutants
14, 28, 100 and 108 in Melanite-CP, and 4, 14, 27, 100 and 108 in HR.
Mutant 4 of HR leaves lane 2's singles buffer BIST pin enable without a
reset. Melanite-CP's reset run catches the same mutant, but of six random
start states of HR's reset run (seeds 11 to 16) only one disturbed the
buffer, and the four-state reset check does not see it. The survivors stay
in ``tb/pending``.

Not checked
-----------

* The close-edge cases ran on the RTL at three clock sets and in sign-off's
  gate-level simulation, but only at the bench's default link phase and
  seed.
* The bound of about 17,700 cycles that a single can wait in the core is
  worked out in the specification, not measured. No test keeps a single in
  the core for more than 32,767 cycles.
* Where HR's extra hold buffers lie in the new layout, and which clock paths
  moved the clock tree figures, was not read.
