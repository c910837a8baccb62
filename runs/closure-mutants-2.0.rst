Chip mutants of release 2.0
===========================

The sign-off's mutant check on the chip RTL of release 2.0 draws the same
mutants in both parts, numbered one apart in class ``all``. Run
``release-2.0-record`` left these survivors:

==========  ========  =================================================================
No.         Class     Mutant
==========  ========  =================================================================
28 (HR 27)  all       ``rtl/common/clock_mux.sv:10``: the test clock input (A1) of
                      ``u_rx3.u_link_clock_mux`` stuck at 0
99          control   ``rtl/top/spi_slave.sv:158``: the condition of the load of
                      ``write_addr_hold`` inverted
107         control   ``rtl/top/merge.sv:197``: ``pick_valid`` stuck at 1 as the
                      condition that loads ``fwd_epoch``
19 (HR)     all       ``rtl/top/bist_ctrl.sv:90``: ``u_bist_ctrl.state`` is never reset,
                      in an HR run whose report predates commit 01e6740
==========  ========  =================================================================

Each mutant was read against the RTL and the *Melanite-CP interface*. Only
survivor 19 has an outcome that a run of the chip testbench can show within
the interface, and the ``bist`` run already shows it. The other three change
no output of the RTL under any input sequence that the interface allows, so
no test was added for them. Survivor 107 is proved so for functional mode by
``make mutant-proof``. Survivors 28 and 99 have no proof. All three stay
in ``tb/pending``, and the sign-off's mutant check still counts them as
survivors.

BIST state never reset (survivor 19)
------------------------------------

With the lost reset, the BIST controller keeps its state through a chip
reset, and a run in progress goes on after the release. The ``bist`` run
resets the chip during a BIST run and checks the registers afterwards. That
step came with commit 01e6740 (14:13), and the HR report that had the
survivor was written at 13:50. In runs ``mutants-2.0-cp`` and
``mutants-2.0-hr`` the mutant fails there in both parts::

    BENCH FAIL [bist] 789.682 us: BIST_STATUS 0x00000004 while BIST runs      (Melanite-CP)
    BENCH FAIL [bist] 896.062 us: BIST_STATUS 0x00000004 while BIST runs      (HR)

Test clock of link receiver 3 (survivor 28, HR 27)
--------------------------------------------------

The mutant stops receiver 3's link-side clock in test mode, where the clock
multiplexer selects ``clk``. The interface, section Test mode, makes
``test_mode`` static and says that in test mode no register can be reached
over SPI, so every register keeps its reset value. ``LINK_CTRL`` therefore
holds every link enable at 0, and the receiver's framing logic, event toggle
and error toggle stay at their reset values whatever its clock does. In the
design its byte registers follow ``link3_data`` in test mode, because their
clock gates are open, but a frame must complete on an enabled link before the core
takes them. After test mode the chip is reset, and every later event
rewrites all ten bytes before its toggle flips. No output of the RTL can
therefore show the stopped clock. The RTL has no scan chains, which are
what the multiplexer serves.

The ``link`` run of commit 07a77f2 caught this mutant by raising
``test_mode`` after ``LINK_CTRL`` was written and watching a framing error
raise ``irq``. That step broke the interface's rule for ``test_mode``, and
release 2.0's step enters test mode inside a reset, so it checks only that
the outputs stay idle. Its comment now says that the receivers drop its frames. The scan
shift check (``make scan-shift-check``) shifts the final netlist's chains
with every link clock held at 0, so any receiver flop on a chain shifts
only through its test clock. That check was not run on a netlist with this
fault, and it does not count in the mutant check.

A proof with ``test_mode`` free would find the difference by changing it
outside reset, which the interface forbids. With the lanes as black boxes,
the event data into lane 3 would differ at its pins in test mode, so a
chip-level proof with ``test_mode`` held at 1 can't succeed either. A proof
that could hold needs the lanes' RTL and the fact that no SPI write lands in
test mode. Neither proof was run.

SPI write address hold (survivor 99)
------------------------------------

In the mutant, ``write_addr_hold`` loads the transfer's address at every
rising edge of the SPI shift clock except the one that ends a write. At
that 56th edge it already holds the write's address, which was captured at
the 24th edge, so the core takes the right address. The register differs
from the design's only from the next rising edge of ``spi_sclk`` on, when it
loads the next transfer's address, or 0 while chip select is high. The core
takes the write address on the third rising edge of ``clk`` after the 56th
edge of ``spi_sclk``, when the write toggle has passed its synchronizer.
That is within 40 ns at the slowest core clock of 10 ns, even when the
synchronizer's first stage takes a cycle more. The interface
limits ``spi_sclk`` to 10 MHz, so the next rising edge comes at least 100 ns
after the 56th. Section Timing at the pins also keeps chip select high for
at least 100 ns between transfers. In test mode the register follows the
address shifted in from ``spi_mosi``, and ``reg_write_addr`` takes it in
every cycle through its open clock gate, but ``reg_write`` stays 0, so no
register is written.

No test within the interface can catch the mutant, and the equivalence
checker finds it only outside the interface. The patch
``tests/faults/spi_write_address_hold_inverted.patch`` holds the mutant,
and the proof target of survivor 107 (below) was run on ``spi_slave`` alone
with both of its clocks free::

    make mutant-proof MUTANT_PROOF_WORK=build/checks/melanite/mutant_proof_spi \
      MUTANT_PROOF_PATCH=tests/faults/spi_write_address_hold_inverted.patch MUTANT_PROOF_TOP=spi_slave \
      MUTANT_PROOF_RTL="rtl/common/sync_bit.sv rtl/common/test_mux.sv rtl/common/clock_mux.sv rtl/common/clock_gate.sv rtl/top/spi_slave.sv" \
      MUTANT_PROOF_CLOCKS="clk spi_sclk"

The checker found a difference at ``reg_write_addr[0]`` in 4 s (exit 1).
In the trace that it wrote from a copy of the job, ``spi_sclk`` ticks in
every frame in which ``clk`` ticks, which an SPI clock of at most 10 MHz
never does against a core clock of 8 to 10 ns. The checker can't be given
that bound, so no proof of this mutant was made. Its lines are in
``tools/mutant_proof_excerpts.txt``.

Epoch tag loaded in every cycle (survivor 107)
----------------------------------------------

In the mutant, ``fwd_epoch`` is loaded with ``pick_epoch`` in every cycle
without a flush, and in the design only with a pick. Its only reader is the
coincidence window, which takes it into ``single_epoch`` through the arrival
clock gate, enabled by ``fwd_valid``. ``fwd_valid`` is 1 only after an edge
that loaded ``pick_epoch`` into ``fwd_epoch`` in both versions, so the
window reads the same value.

``make mutant-proof`` proves this. It synthesizes ``merge_window``
(``tests/equiv/merge_window.sv``, the merge and the window connected as in
the chip top) from the RTL and from a copy with
``tests/faults/fwd_epoch_loaded_always.patch``, and the equivalence checker
proves the two netlists equal from a reset of two clock ticks, with
``test_mode`` held at 0. ``make mutant-proof-kill`` runs the same proof on
``tests/faults/fwd_epoch_inverted.patch``, whose epoch tag is inverted, and
passes only when the checker finds a difference (exit 1). Run
``mutant-proof-1`` was ``make mutant-proof && make mutant-proof-kill``, with
``PART=cp`` and with ``PART=hr``, whose merge and window are the same RTL.
In both parts the checker proved the mutant equal in 7 to 9 s, with the
registers free and its rule against glitches on the one clock on, and found
the difference of the inverted tag at ``pair_data[1]`` within a second. Its
lines are in ``tools/mutant_proof_excerpts.txt``.

Bit 1 of ``pair_data`` is the pair's epoch bit. The proof leaves out test
mode. There the window's gates are open, so ``single_epoch`` and the pair
FIFO's entries take the mutant's ``fwd_epoch`` in every cycle. The same
proof with ``test_mode`` held at 1 found a difference at ``pair_data[1]`` at
once (exit 1). In the chip, no single reaches the merge in test mode,
because ``LANE_CTRL`` keeps its reset value of 0. That part rests on the
argument alone.

The same proof of the chip top, with the lanes as black boxes and all six
clocks named, ran with the overrides ``MUTANT_PROOF_TOP=melanite``,
``MUTANT_PROOF_BOXES=lane`` and the chip's RTL, constraints, libraries and
clocks, on 4 threads with a budget of 1,800 s. It ended with exit 2, no
answer, after 501 s, when the search for a relation between the two
designs' registers had used its share of the budget. It named
``u_merge.fwd_epoch`` as the register that differs under a pairing by name.
A second run, with the search's share raised to 1,600 s, ended the same way
after 1,141 s. The target therefore proves the merge and window, and the
chip top has no proof.

Results
-------

Runs ``mutants-2.0-cp`` and ``mutants-2.0-hr`` were the function checks of
both chips at commit 2e6cf32, side by side on 2 threads each::

    signoff run signoff/melanite.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/mutants-2.0-cp
    signoff run signoff/melanite_hr.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/mutants-2.0-hr

Both ended with SIGNOFF PARTIAL, with design, bench, coverage and mutants
passed. The clone had no locked files beside it, so ``lock`` was not
applicable. The figures of ``release-2.0-record`` are those that the README
and its run records give, and its reports were not read here.

==========================  ======================  ==================  ==================
Figure                      ``release-2.0-record``  ``mutants-2.0-cp``  ``mutants-2.0-hr``
==========================  ======================  ==================  ==================
mutants caught, all         29 of 30 (both parts)   29 of 30            29 of 30
mutants caught, control     18 of 20 (both parts)   18 of 20            18 of 20
proved equivalent, control  1 (102)                 1 (102)             1 (102)
survivors                   28 (HR 27), 99, 107     28, 99, 107         27, 99, 107
lines covered               100%                    1,032 of 1,032      1,036 of 1,036
branches covered            99.70%                  337 of 338          337 of 338
bench runs, time in all                             80 s                88 s
mutant check time                                   1,280 s             1,305 s
``bench_bist_cycles``       10,265 and 10,266       10,265              10,266
==========================  ======================  ==================  ==================

The uncovered branch in both parts is the else arm at
``rtl/top/spi_slave.sv:141``, as before.

Run ``mutant-tests-2.0`` was ``make mutant-tests && make mutant-tests-kill``
with ``PART=cp`` and with ``PART=hr`` on the RTL and testbench of commit
2e6cf32. In both parts both tests passed on the design in 2 s each and
failed on their mutants, first with these lines::

    BENCH FAIL [bist_start] 1234.735 us: start accepted 33 cycles after the first delay and refused at 34, later
    BENCH FAIL [link_reset] 478.679 us: link 2 soft reset, 2 frames during it: lane 2 accepted 11 events, expected 9

What was left unchecked
-----------------------

* No test catches survivors 28 and 99, and neither has a proof. Both stay
  in ``tb/pending``.
* The proof of survivor 107 holds with ``test_mode`` at 0 and for the merge
  and window alone. Test mode, and the chip top as a whole, rest on the
  argument above.
* The scan shift check was not run on a netlist with receiver 3's test
  clock stuck.
* Only the function checks were run. Gatesim and the layout checks were not
  run on this commit, whose RTL is unchanged.
* ``make ci`` and ``make signoff`` now run the mutant proof and its bad
  input, but neither was run as a whole.
* The chip testbench's runs still take 80 to 88 s in all, against the
  sign-off command's guidance of 40 s.
