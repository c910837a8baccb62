Chip top, pair assembly one cycle later
=======================================

After the second round, sign-off met setup at the slow corner by 0.026 ns,
but flat timing still read -0.182 ns on the paths from the window entries
into the pair FIFO. The path report showed where the period went::

    u_coinc_window.g_entry[2].entry_q[22]/CLK                 3.087 ns  (behind the entry's clock gate)
    20-bit compare, 17 a221oi_1 stages with a buffer each     3.43 to 8.90 ns
    match, pick and its fan-out to the 42-bit partner select  8.90 to 11.12 ns
    partner and pair multiplexers                             11.12 to 12.00 ns
    slack at u_coinc_window.pair_q[77]/D                      -0.0158 ns

A register ahead of the pair FIFO alone (tried first) moved the end point but
not the arrival, and read -0.016 ns. A synthesis-only late derate of 1.10,
tried next, gave a different compare structure and -0.225 ns with hold
misses, and was dropped.

Fix
---

The RTL now registers the pick and the pair's flags, and takes the pair in
the next cycle from the entries after the insertion: the arriving single is
then entry 0 and the partner has moved one place on, into a spill register
when it was the oldest entry. The merge's pause counts the pair being
assembled as one more in flight. All twelve chip runs pass with this change,
with ``pair_cycles`` 6.00.

The layout was rebuilt from synthesis in a scratch copy of the tree with
``make melanite-eco``, and timed with ``signoff run signoff/melanite.toml
--only slack`` and ``make melanite-flat-timing``.

==========================  ===============  ===============
Figure                      Second round     This run
==========================  ===============  ===============
sign-off setup, slow        +0.026 ns        +0.018 ns
worst setup path            window to FIFO   output window, ``out_data[14]``
sign-off hold, fast         +0.038 ns        +0.057 ns
flat setup, func slow       -0.182 ns        +0.006 ns
flat hold, func fast        +0.003 ns        +0.045 ns
==========================  ===============  ===============

Not checked in this run: the decks, power and IR drop, and the logic group.
The chip's mutant check was run on the new RTL and caught 22 of 30 (it
caught 23 before); the new survivor is the pause condition off by one.
