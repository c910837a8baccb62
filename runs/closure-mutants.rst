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
