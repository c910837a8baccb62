Chip bench with SPI at its specified rate
=========================================

Most chip bench runs clocked SPI at 50 to 100 MHz (``+spi_ns=20
+spi_bulk_ns=10``), outside the specified 10 MHz, to load the memories
within the simulation budget of 40 s a run. The SPI crossing relies on SPI
being slow against the core clock: the read word is loaded during the
turnaround byte. Those runs therefore did not exercise the interface as
specified, and only the ``spi`` run and the first transfer after each reset
ran at 10 MHz.

Fix
---

Every run now clocks SPI at 100 ns, and the plusargs that changed it are
gone. To keep the loads short, each case loads only the memory entries that
it uses: the case generator gives each lane 16 crystal-map positions instead
of 32, except in ``top_coinc_saturate`` and ``top_offsets``, which keep 32
and are unchanged. The bench's watchdog is 10 ms and the budget of a run 120
s. The workload run prints its power window (``workload_from_ns``,
``workload_to_ns``), which the sign-off configuration now reads instead of
fixed times.

Results
-------

The runs below were made by ``signoff run --only lock,design,bench -j 4``
on a shared machine, so the wall times vary.

===========================  ==============  ====================
Figure                       before          SPI at 10 MHz
===========================  ==============  ====================
bench CPU time, 12 runs      25 s            73 to 96 s
bench check, wall            \-              40 to 127 s
mutant check, ``-j 4``       377 to 422 s    639 to 672 s
gatesim check, ``-j 4``      \-              581 to 626 s
``bench_pair_cycles``        6.00            6.00
``bench_bist_cycles``        10,266          10,266
===========================  ==============  ====================

The longest runs are ``load`` (10.6 s), ``lanes`` (9.1 s) and ``offsets``
(8.9 s). The CI time with these runs is given in the README.
