Chip mutants and memory faults
==============================

The whole run ``melanite-final-1`` left the chip's mutant check open::

    all      76.667 % (at least 85), 23 of 30 caught
    control  80 % (at least 70), 16 of 20 caught

Six of the seven survivors of class ``all`` sat on logic that the bench
never drove to a visible outcome. No run met a failing memory, so no BIST
fail bit ever rose, and the mutants on the BIST read and clock pins of the
memories (10, 28) changed nothing that a fault-free March could see. The
Y divider's remainder bit (15) needed operands that no case gave, the
test-mode link clock (29) was never used, and the buffer-full compare (31)
needed a deeper backlog than the chip cases built.

Fix
---

The chip bench simulates the SRAMs with a model of the project's own,
``tb/melanite_sram_model.sv``, named for the three memory types in the
sign-off configuration. It behaves as the memories do at their pins and
injects one fault into one instance during one BIST run, named by the
plusarg ``+mem_faultN=LANE:MEMORY:KIND``:

=========  ==========================================================
Kind       Fault
=========  ==========================================================
stuck      bit 5 of word 85 reads 1
address    address bit 2 reads 0, so a word aliases the one below it
coupling   a write that clears bit 0 of word 0 sets bit 0 of the last word
=========  ==========================================================

The model finds its lane from its instance path, so the same run works at
RTL and on both netlists that the gatesim check simulates. The ``bist`` run
now makes three faulted runs (lane 1 map with a coupling fault, lane 2
calibration memory stuck at, lane 3 singles buffer address fault) and checks
over SPI that ``BIST_FAIL`` reads exactly the faulted macro's bit (0x008,
0x080, 0x800), then a fault-free run that reads all twelve passing. The
``holdoff`` run gains events whose sums reach the Y divider's remainder bit,
the ``load`` run a longer pair FIFO pause that takes lane 0's singles buffer
to 509 of 512 entries, and the ``link`` run a test-mode step in which a
framing error clocked through the test-mode clock path raises ``irq``.

Results
-------

Run ``closure-mutants-1`` was ``signoff run --only lock,design,bench,
coverage,gatesim,mutants -j 4`` on a copy of the configuration with the
memory model named; the configuration now holds the same lines::

    all      93.333 % (at least 85), 28 of 30 caught
    control  80 % (at least 70), 16 of 20 caught

=============================  =====================  =====================
Figure                         ``melanite-final-1``   ``closure-mutants-1``
=============================  =====================  =====================
mutants caught, all            23 of 30               28 of 30
mutants caught, control        16 of 20               16 of 20
mutant check time, ``-j 4``    377 to 422 s           639 to 672 s
=============================  =====================  =====================

The bist run caught 10 and 28, the holdoff run 15, the link run 29 and the
load run 31. The gatesim check passed 24 of 24 on both netlists from all
four start states, and ``bench_bist_cycles`` stayed at 10,266.
``make bist-final`` runs the BIST on the routed chip netlist with the lanes'
hand-off netlist, once with the kit's SRAM models and once with a stuck-at
fault in lane 2's calibration memory (``runs/melanite/bist_final.txt``).

Survivors
---------

* 1 and 30, lost resets: each flop's input comes from reset logic, and the
  specification makes every running clock toggle at least 5 times during
  reset, so the first edge clears the flop. A link clock stopped through
  the reset resets its domain again at its first edge, before an event can
  reach the core.
* 107 (control): adds a read to every March write, where the macro returns
  the written word, and reads address 0 while the March drains.
* 96, 104, 105 (control): 96 changes only when the SPI write-address hold
  loads, which already holds the right address before the core takes the
  write at any SPI clock within the specification; 104 reloads the
  auto-increment bit a cycle late with the same data; 105 changes only a
  clock-gate enable whose loads are unused.

Weaknesses
----------

* The test-mode step raises ``test_mode`` after the registers are set,
  although the interface calls ``test_mode`` static. Without the step,
  mutant 29 survives and 27 of 30 are caught, still over the bar.
* The fault positions in the model are fixed.
* The chip bench no longer runs the kit's SRAM models; ``make bist-final``
  runs them once, fault-free, on the final netlists.
* Lane 0's buffer peaks three entries below full in the load run. The
  traffic is deterministic, so the margin holds from run to run.

Lane read data hold
-------------------

Release 1.2 put a clock gate on the lane's SPI read data register
(``u_memory_port.u_gate_read``), and the lane's draw placed mutant 9 on its
enable, stuck at 1. The register then reloads in every cycle from the
capture flops of the map or calibration memory, which the pipeline loads at
each of its own reads. The word is still right in the cycle of ``mem_ack``,
where the testbench compared it and where the top takes it, so the mutant
survived and the lane's score of all mutants fell from 27 to 26 of 30.

*Melanite-CP interface*, section Lane ports, now states that ``mem_rdata``
holds the word of a read from its ``mem_ack`` until the ``mem_ack`` of the
next read, reads 0 from reset, and has bits 47:16 at 0 after a map read.
The lane testbench keeps the model's word at each read's acknowledge and
compares ``mem_rdata`` with it in every later cycle of every run until the
next read's acknowledge, and with 0 in reset. The ``memaccess`` run ends
with 30 accesses (20 reads, map and calibration in turn, and 10 writes),
each issued at the start of a burst of 8 to 40 events at one a cycle, so
both memories are read by the pipeline while the word must hold (860
checked cycles in that step). The testbench now lowers ``rst_n`` a quarter
period after time 0, because the register's gate is closed in reset and
only a falling edge clears it from a random start state.

Run ``lane-read-hold`` was ``signoff run signoff/lane.toml --only
lock,design,bench,coverage,mutants -j 3`` on the testbench of commit
27ccd2a, with the same draw as release 1.2::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

=============================  =========================  ==================
Figure                         ``release-1.2-signoff``    ``lane-read-hold``
=============================  =========================  ==================
mutants caught, all            26 of 30                   27 of 30
mutants caught, control        20 of 20                   20 of 20
lines, branches covered        295 of 295, 58 of 58       295 of 295, 58 of 58
event to single                13 cycles                  13 cycles
=============================  =========================  ==================

Mutant 9 now fails the latency run on its first reload after reset::

    ERROR latency cycle 7: mem_rdata changed to ffffffffffff between reads, the last word read is 000000000000

With the gate's enable tied to 1 in a scratch copy of the RTL, all ten runs
fail on the new check, and the testbench of release 1.2 passes all ten on
the same copy. Survivors 5, 17 and 20 stay as in release 1.2 and were not
examined in this run.

All ten runs also pass at the 125 MHz speed grade's core period
(``+period_ns=8``) with the same printed lines as at 10 ns, among them 13
cycles from event to single, 141 cycles for the longest access under bursts
and 5 at the link rate. The testbench counts its bounds in cycles, so
nothing in it needed a change for the shorter clock. The gatesim check was
not part of this run. The ten runs were instead simulated on release 1.2's
final lane netlist from three random starts and from all ones, at 10 and
8 ns, and all passed.
