Tests of release 1.3's surviving mutants
========================================

The sign-off's mutant check on the chip RTL of release 1.3, at 8 ns, left
three survivors that release 1.2 did not have:

===  ========  ==================================================================
No.  Class     Mutant
===  ========  ==================================================================
29   all       ``rtl/common/reset_sync.sv:14``: ``u_rx2.u_link_reset_sync.released``
               is never reset
98   control   ``rtl/top/merge.sv:252``: ``u_merge.pick_valid`` stuck at 0 in
               ``~pick_valid``, in the logic of ``u_merge.empty``
106  control   ``rtl/top/merge.sv:197``: ``u_merge.pick_valid`` stuck at 1 as the
               condition of ``if (pick_valid)``, in the logic of ``u_merge.fwd_epoch``
===  ========  ==================================================================

The chip testbench is locked, so each of the first two gets a testbench of
its own in ``tests/mutants/`` that drives ``melanite`` at its pins. Both share
``chip_driver.svh`` (pins, four link clocks that can be stopped, the SPI
master and the memory load) and the locked testbench package. Each mutant is
written as a patch in ``tests/faults/``. ``make mutant-tests`` builds and runs
both tests at 8 ns for the core and the links, and ``make mutant-tests-kill``
applies each patch to a copy of the RTL under ``build/checks/mutant_tests``
and passes only where the test then fails.

BIST start sweep (survivor 98)
------------------------------

*Melanite-CP interface*, section Where requests meet, refuses a BIST start
unless every lane is disabled and idle and the merge is empty. The mutant
reads the merge empty while its last single sits in the select stage, in the
cycle between the pop from the merge FIFO and the forwarded-single register.
That cycle only exists when the single before it left at least two cycles
earlier. At full merge rate the output register is still full in that
cycle, so the mutant's flag is correct there.

``bist_start_tb.sv`` therefore builds a backlog that ends in isolated
singles. With ``HOLDOFF`` at 4,095 and lane 3 enabled but silent, the merge
holds everything that links 0 to 2 send (260 frames each, and 24 more on
link 2) in the singles buffers. The write of 0 to ``LANE_CTRL`` releases the
backlog. The BIST start follows it, delayed by a whole number of core cycles
beyond the earliest moment that SPI allows. Lane 2's last 24 singles drain
alone at the buffer's rate of one in two cycles, so the last one passes the
select stage with no other single in the merge.

The delay is stepped by 16 cycles up to the first accepted start. After that,
every cycle is run from 18 cycles below that point up to three accepted
starts in a row. Every point checks the outcome that the interface gives. A
refused start sets ``BIST_STATUS`` bit 2 and ``IRQ_STATUS`` bit 1 and leaves
the last run's results. An accepted run reads ``BIST_STATUS`` 0x9,
``BIST_FAIL`` 0 and ``BIST_CYCLES`` 10,260. All 804 singles of the point
are forwarded into the window in either case. With every lane disabled and
no frames arriving, the merge can only go from busy to empty. The sweep
therefore fails if any start is refused at a later delay than one that was
accepted.

Link receiver resets (survivor 29)
----------------------------------

The mutant leaves receiver 2's link side running while its reset is asserted.
The first link clock edge after the release still resets it for one cycle,
because the first stage of the synchronizer is reset. The release therefore
comes on the same edge as in the design. A chip reset with the link clocks
running shows nothing. Read from the RTL, the reason is that ``LINK_CTRL``
resets to 0 and the receiver's enable is gone two link cycles into the
reset. The mutant shows in two
cases, when the frames that the free-running link side completed during the
reset leave its event toggle at 1:

* During a soft reset with the link enabled, the core side sees the toggle
  at 1 when the soft reset ends and then sees it fall at the one-cycle reset.
  It takes two events from the holding registers.
* During a chip reset with the link clock stopped, the toggle keeps its
  value until the clock starts again, and the one-cycle reset then gives
  an event to an enabled lane.

``link_reset_tb.sv`` runs the same cases on every link. The four link clocks
run at 8 ns with phases of 0.31, 0.57, 0.83 and 0.12 periods against
``clk``:

=================================  ==========================================================
Case                               What is checked
=================================  ==========================================================
soft reset of link k, 2 frames     six frames before the reset are accepted, the frame in
and then 3 frames during it        progress as the write lands is lost, none of the frames
                                   during the reset is accepted (read while it holds and
                                   after it), and the first frame 120 ns after the 56th edge
                                   of the clearing write pairs with a frame on link k+2
chip reset, link clocks running    frames on all links before, during and after ``rst_n``
                                   give no event, and the first frames after the set-up pair
chip reset, link clocks stopped    the clocks stop inside a frame after 2 and then 1 complete
                                   frames, ``rst_n`` is low for 12 core cycles, and the clocks
                                   start again after the lanes and links are enabled. Each
                                   lane accepts exactly the one frame sent from about the
                                   seventh link clock edge on, and the two pairs form
=================================  ==========================================================

The two frame counts of each case give both parities of the link side's
toggle. The mutant shows only at odd parity (the frame in progress and 2
frames during the soft reset, or 1 and 2 frames before the stopped chip
reset). Every case also checks that the framing error counters stay at 0,
and the run ends by checking that no single was late.

Results
-------

Run ``mutant-tests-1`` was ``make mutant-tests`` on the RTL of this
branch. Run ``mutant-tests-kill-1`` was ``make mutant-tests-kill``.

===================  ==================  ====================================================
Test                 ``mutant-tests-1``  ``mutant-tests-kill-1``, first failing line
===================  ==================  ====================================================
``bist_start``       pass, 23 points,    ``start accepted 105 cycles after the first delay
                     5 s                 and refused at 106, later``
``link_reset``       pass, 2 s           ``link 2 soft reset, 2 frames during it: lane 2
                                         accepted 11 events, expected 9``
===================  ==================  ====================================================

On the design, delays up to +106 cycles were refused and +107 on were
accepted. At +106 the last single was in the merge's output register. On
the mutant, +105 was accepted with the single in the select stage, and +106
was refused again. The link test on the mutant also failed in the
stopped-clock case after 2 frames (``lane 2 events accepted reads 2,
expected 1``). It passed the running-clock case and the cases of even
parity, as expected. Both tests together took 8.4 s with their builds. A
run with a 1 s limit (``MUTANT_TESTS_SECONDS=1``) failed as it must, with
``bist_start FAIL (exit 124, no BENCH line)``.

Survivor 106
------------

No test is written for survivor 106, because it changes no output in any
cycle of functional operation. In the design ``fwd_epoch`` is loaded only
with a pick, and in the mutant it is loaded in every cycle without reset or
flush. Its only reader is the coincidence window, which takes it into
``single_epoch`` through the arrival clock gate, enabled by ``fwd_valid``.
``fwd_valid`` is 1 in a cycle only if the edge before it saw no reset and no
flush with ``pick_valid`` at 1. Both versions then load ``pick_epoch`` on
that edge, and ``pick_epoch`` is the same register in both. Whenever the
window reads ``fwd_epoch``, the two versions therefore hold the same value.
Reset and flush act the same in both. This argument was written from the
RTL and was not run as a formal check. The patch
``tests/faults/fwd_epoch_loaded_always.patch`` holds the mutant, and no test
runs it.

In test mode the arrival gate is open in every cycle, so the window's
``single_epoch`` differs between the two versions while no single is valid.
A scan capture on the netlist could show that. The RTL has no scan chains,
so no RTL test can, and none was run on a netlist.

What the tests leave out
------------------------

* The interface gives no number of link cycles from the end of a reset, or
  from a link's enable, to the first frame that the receiver takes. The
  tests leave 120 ns after the 56th edge of the clearing write, and about
  six link cycles after a stopped clock starts. They do not sweep the first
  frame over the release. Read from the RTL, the earliest first byte that
  the receiver takes is the one sampled on the fourth link clock edge after
  the release, which no run has checked. The specification should state that
  bound.
* ``STATUS`` bit 6 has the same one-cycle window on the mutant. A read of
  ``STATUS`` is sampled in one core cycle of the turnaround byte, and no test
  sweeps that sample over the merge's last single.
* The link periods equal the core's, and the tests run only at 8 ns. Rate
  differences between the links and ``clk`` are not exercised.
* The chip reset cases use the four links alike. No case resets the chip in
  every cycle of a crossing, or from a random start state.
* Survivors 19 and 99 belong to release 1.2 and are described in the record
  of the chip mutants and memory faults. These tests do not address them.
