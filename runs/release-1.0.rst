Closure sign-off and release 1.0
================================

``make signoff`` ran in a clean clone of the repository at commit b493b8a,
with ``build/`` empty, as run ``closure-signoff-1``. It built the lane and
the chip to GDS with seal ring and fill, ran the sign-off command at both
levels and then the project's own checks. It took 54 minutes on the shared
machine.

==========================  =======  ==================================================
Check                       Result   Figure
==========================  =======  ==================================================
lane sign-off               PASS     32 checks, 328 s
chip sign-off               FAIL     31 checks pass; the record check fails (below)
``make views``              pass     26 views read back, pad table equal to the layout
floorplan and TopMetal2     pass     utilization 54.7%, 12 supply pads joined, 0 pairs
flat timing                 pass     +0.041 ns setup (slow), +0.054 ns hold (fast)
clock tree report           pass     27 sessions, ``runs/melanite/clock_tree.txt``
scan shift                  pass     8 chains of 1,382 to 1,383 flops, 1,447 bits each
BIST on final netlists      pass     10,266 cycles, fault run reads ``BIST_FAIL`` 0x080
four-state reset check      pass     24 checks
floorplan bad-input test    pass     6 broken inputs caught
==========================  =======  ==================================================

The chip's record check compared the run's figures with
``runs/signoff.csv``, which still held the figures of ``melanite-final-1``::

    FAIL  record       15 of 18 items passed, 0 s
        fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_workload_from_ns, bench_workload_to_ns
        fail excepted_endpoints: 6712, recorded as 7292 (within 0.02)
        fail wire_length_um: 2.5108e+06, recorded as 2.3688e+06 (within 4.74e+04)

The closure changes moved these on purpose: the wider core, the new chain
order and the Metal5 straps lengthened the wires by 6%, and the bench now
prints its power window. The figures were recorded on the same build with
``signoff run --record --only`` over the groups that give them (run
``closure-record-1``), and committed.

Release runs
------------

``signoff run --release`` then ran on the same build, at each level, as run
``release-1.0``. Both end SIGNOFF PASS with nothing open:

* lane: 32 checks pass (``runs/lane/release-signoff.txt``);
* chip: 32 checks pass, the record check included, and all 8 planted
  faults are caught (``runs/melanite/release-signoff.txt``).

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra DRC rules; the chip's DRC in ``closure-signoff-1`` ran them with the
rest, 863 rules with density, and passed. The exceptions check notes that
the two multicycle paths of the output link need the project's proof or
assertion; every chip bench run asserts that ``out_data`` and ``out_frame``
change only within 1.0 ns after a rising edge of ``out_clk``, as the
constraints' comment above the paths says.

Second clean run
----------------

``make signoff`` then ran again in a new clean clone at commit b090f8f, with
the recorded figures, as run ``closure-signoff-2``. Both levels ended
SIGNOFF PASS (lane 32 checks, chip 32 checks with the record check and the
8 planted faults), and the project's 8 checks passed, in 47 minutes. Every
figure compared between the two builds was equal (setup +0.145937 ns, hold
+0.077884 ns, power 70.577 mW, drop 0.469%, cell area 665,800 um2, wire
length 2,510,759 um), so the flow rebuilds the layout exactly.
