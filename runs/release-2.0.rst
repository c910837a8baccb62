Release 2.0
===========

Release 2.0 holds both parts, Melanite-CP (``lane``, ``melanite``) and
Melanite-CP HR (``lane_hr``, ``melanite_hr``), built from commit d5a51fd.
The RTL is the frozen RTL of commit b2662c8. Every change since part 1's
sign-off lies in the layout flow, the project's checks and the records, so
the function, the cycle figures and the timing bounds are part 1's.

Runs
----

``closure-1``
  ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit
  6c7b3cd, the flow of the closure below. All 21 project checks passed in 55
  minutes, with SIGNOFF PASS for all four levels, and their figures went
  into ``runs/signoff.csv`` (commit ac4cae6). Its power breakdown, the
  second last check, ran with the method of commit d21a49c, which was
  committed while the run went on.

``closure-clock-trial``
  A trial of smaller clock buffers, not taken (see Power at the workload).

``release-2.0``
  ``make signoff`` in a clean clone of commit d5a51fd placed beside the
  project, so that sign-off's ``lock`` compares the locked files, then
  ``signoff run --release`` on each of the four levels on that build.

``ci-2.0-closure``
  ``.ci/run`` in a clean clone of d5a51fd with an empty ``HOME``.

The layout flow is deterministic at a fixed thread count, and every figure
of ``release-2.0`` equals that of ``closure-1`` to the digits that
``runs/signoff.csv`` keeps, which its ``record`` check compares. Report lines
are kept in ``runs/lane/release-2.0-final.txt``,
``runs/lane_hr/release-2.0-final.txt``,
``runs/melanite/release-2.0-final.txt`` and
``runs/melanite_hr/release-2.0-final.txt``.

Timing
------

Slacks are sign-off's at 8 ns with 5% OCV, 0.3 ns of setup and 0.05 ns of
hold uncertainty, at slow unless a row names another corner. Bist gives the
same figures as func. Part 1's figures are those of runs
``melanite-rebuild`` and ``hr-first-pass``, and release 1.4's those of
``runs/release-1.4.rst``. The flat figures come from ``make
melanite-flat-timing``.

========================================  ===========  ===========  ===========  ===========  ===========
Check (ns)                                Release 1.4  CP part 1    CP 2.0       HR part 1    HR 2.0
========================================  ===========  ===========  ===========  ===========  ===========
lane, setup (map read)                    +0.430       +0.430       +0.430       +0.380       +0.380
lane, hold, slow and fast                 +0.134,      +0.134,      +0.131,      +0.128,      +0.128,
                                          +0.038       +0.038       +0.038       +0.010       +0.040
top, worst internal setup                 +0.169       +0.056       +0.677       +0.091       +0.269
top, setup at the output pins             +0.126       +0.128       +0.134       +0.098       +0.128
top, setup at the link inputs             +0.253       +0.228       +0.588       +0.221       +0.909
top, hold                                 +0.134       +0.151       +0.147       \-           +0.143
top, typical, setup and hold              +0.341,      +0.343,      +0.344,      \-           +0.343,
                                          +0.140       +0.156       +0.102                    +0.122
top, fast, setup and hold                 +0.433,      +0.433,      +0.434,      \-,          +0.434,
                                          +0.063       +0.065       +0.034       +0.056       +0.032
top, shift, setup and hold                +1.717,      +1.918,      +1.213,      \-           +1.589,
                                          +0.263       +0.277       +0.143                    +0.134
top, fast, shift hold                     +0.062       +0.063       +0.034       +0.056       +0.032
flat, hold at slow and fast               +0.097,      +0.097,      +0.140,      +0.103,      +0.142,
                                          +0.044       +0.044       +0.034       +0.041       +0.031
========================================  ===========  ===========  ===========  ===========  ===========

No level, mode or corner has a failing endpoint, and flat timing across the
levels meets setup in every mode. The top's hold at fast is smaller than
part 1's, because the ECO now repairs only the ends that miss its margin
(see Hold buffers at the tops). The worst internal setup of Melanite-CP is
now the window's multiple-hit flag (``u_coinc_window.upper_bound[1]`` to
``u_coinc_window.st_multiple``), and of HR the window's pick gate.

Figures
-------

=============================  ===================  ===================  ===================  ===================
Figure                         CP part 1            CP 2.0               HR part 1            HR 2.0
=============================  ===================  ===================  ===================  ===================
core power, lanes at the       31.10 mW             31.11 mW             34.70 mW             33.99 mW
workload (target)              (29.5 mW)                                 (32.8 mW)
core power, lanes at their     27.43 mW             27.45 mW             33.10 mW             32.40 mW
own runs (former method)
chip power, pads included      79.52 mW             79.53 mW             86.10 mW             85.41 mW
hold buffers at the top        585                  283                  1,032                343
their power at the workload    0.362 mW             0.283 mW             0.383 mW             0.268 mW
static IR drop, top and lane   0.458%, 0.024%       0.462%, 0.024%       0.637%, 0.045%       0.626%, 0.045%
top cells at synthesis         18,652               18,689               18,691               18,638
utilization, chip and lane     53.1%, 73.2%         53.1%, 74.0%         53.2%, 71.8%         53.1%, 72.3%
die                            7,251,072 um2        7,251,072 um2        9,054,077 um2        9,054,077 um2
                                                                         (no goal)            (goal 9,060,000)
lane die                       617,957 um2          617,957 um2          900,855 um2          900,855 um2
                                                                         (no goal)            (goal 905,000)
BIST cycles, bench and final   10,265, 10,266       10,265, 10,266       10,266, 10,266       10,266, 10,266
scan chains                    1,382 to 1,383       1,382 to 1,383       1,410 to 1,411       1,410 to 1,411
chip mutants                   29/30, 18/20         29/30, 18/20         29/30, 18/20         29/30, 18/20
lane mutants                   27/30, 20/20         27/30, 20/20         27/30, 20/20         27/30, 20/20
chip lines, branches           100%, 99.70%         100%, 99.70%         100%, 99.70%         100%, 99.70%
DRC, LVS                       clean, no waiver     clean, no waiver     clean, no waiver     clean, no waiver
=============================  ===================  ===================  ===================  ===================

The part 1 power figures at the workload are those of runs
``power-workload-cp`` and ``power-workload-hr`` (``runs/power-at-workload.rst``)
on part 1's layouts, and HR's part 1 mutant figure is that of run
``mutants-2.0-hr`` (``runs/closure-mutants-2.0.rst``). Both outline goals
that the lock now holds for HR are met, so ``goals`` passes at both HR
levels.

Closure
-------

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` now repeats the chip's workload run on the final
chip and lane netlists, traces the window of sign-off's power run, and times
each lane instance with its own share of that activity. In run
``release-2.0`` each lane read its map 550 or 551 times in Melanite-CP's
44.03 us window (5,503 clock edges) and 550 times in HR's 44.04 us window
(5,504 edges), 12.5 M reads a second, which is the workload that the targets
name. The former method, each lane at its own
sign-off run, is printed beside it::

    power_breakdown: melanite: core power 31.11 mW with the lanes at the chip's workload (old method, each lane at its own sign-off power: 27.45 mW)
    power_breakdown: melanite_hr: core power 33.99 mW with the lanes at the chip's workload (old method, each lane at its own sign-off power: 32.40 mW)

The lane's own run reads the map less often than the workload, not more, so
both parts now miss their targets: Melanite-CP by 1.61 mW against 29.5 mW
and HR by 1.19 mW against 32.8 mW. The extra power lies in the lanes'
singles buffers, registers and clock trees, which the lane's own run, mostly
memory loading, leaves quiet. The closure's layout changes took 0.71 mW off
HR (34.70 to 33.99 mW), most of it in hold cells and the link clock delay.

Run ``closure-clock-trial`` built the top's tree from buffers of at most 8x
with an 8x root, and the lane's from buffers of at most 8x. The top's clock
network fell from 5.58 to 4.92 mW at sign-off's activity in Melanite-CP, and
the lane's rose from 0.598 to 0.603 mW. The top's deeper tree needed the
link clock delay back at 0.8 ns for +0.327 ns at the link inputs, and HR's
top took 467 hold buffers (against 343) and kept +0.008 ns of hold at fast.
A 0.66 mW gain closes neither target, so the trial was not taken. Clock
gating inferred at synthesis is the remaining lever that the breakdown
shows, and was not tried. Both rows stay in ``tb/pending`` (``core-power``,
``hr-core-power``).

Hold buffers at the tops
~~~~~~~~~~~~~~~~~~~~~~~~

Before: 585 hold buffers at Melanite-CP's top (205, 185, 157 and 38 in the
ECO's functional, shift, fast functional and fast shift sessions) and 1,032
at HR's. The paths showed three causes.

* The hold repair, run with a margin of exactly 0, pads ends that meet hold
  narrowly. The fast functional session found no failing end and still put
  157 cells on 421 ends that met hold.
* The repair aims past the margin at the ends that miss it. After the
  functional session, ``link1_data[2]`` into ``u_rx1.data_in[2]`` kept
  +0.944 ns of hold at slow, where it had missed by 1.343 ns.
* The layout's extraction took the vias at the kit's wire values, a few
  milliohms, where the technology LEF gives 20 ohms a cut. Sign-off's clock
  nets carried up to 250 ohms more, so the layout saw clock arrivals up to
  0.12 ns early at fast, and hold misses at the top that sign-off saw
  (``u_rx2.error_toggle`` into its synchronizer, +0.060 ns in the layout
  against -0.027 ns in sign-off). The layout also timed every corner at the
  extraction's own capacitance, where sign-off scales it by 1.12 at slow and
  0.88 at fast.

The flow now gives every cut layer the technology LEF's resistance before
extracting, writes each corner's SPEF with that corner's capacitance scale
(the ECO sessions, the lane's ECO and the views), and has each ECO session
repair only the ends that miss its mode's margin of 0.03 ns. With the same
flow, the routing step's slew and wire buffers leave (see Internal setup).
After (run ``closure-1``): 283 hold buffers at Melanite-CP's top (74, 167,
32 and 10 by session), against the target of fewer than release 1.2's 525,
and 343 at HR's (71, 155, 110 and 7), drawing 0.283 and 0.268 mW.

HR's target is Melanite-CP's count plus what its larger die explains. The 60
more are all in the fast functional session, on merge FIFO entries fed by
the lanes' ``sg_data`` pins. Before that session 291 entries met hold by less
than 0.03 ns in HR against 202 in Melanite-CP. In HR these were the entries
of lanes 1 and 3 (149 and 142), in Melanite-CP those of lane 3 (192). Both
parts have the same clock structure there: the lanes' clock pins at 0.41 to
0.44 ns at fast, and the entries behind their clock gate with three levels
after it, at 1.28 to 1.37 ns. The difference is thus not shown to follow
from the die, and it stays in ``tb/pending`` (``hr-hold-buffers``).

Link input setup
~~~~~~~~~~~~~~~~

Before: +0.228 ns at Melanite-CP's link inputs and +0.221 ns at HR's. The
timing of the ECO's functional session showed ``test_mode`` held at 0, as
the functional constraints give it, so the hold cells on the link pins came
from two other sources. The link clock delay itself (four delay cells,
1.13 ns) put the receivers' capture clock at 2.887 ns against data at
1.351 ns, a functional miss of 1.343 ns. The repair then aimed 0.94 ns past
it, and the shift session, whose ``clk`` reaches the receivers through their
test multiplexers, added more on top. The chain on ``link2_data[1]`` held nine
cells, 4.39 ns at slow.

With the repair at the missed ends alone, the link pins carry the cells that
scan shift needs, about 2.4 ns at slow, and the link clock delay is back to
two cells (``link_clock_delay`` 0.5 ns for Melanite-CP and 0.4 ns for HR,
0.57 ns built). After (run ``closure-1``): +0.588 ns at Melanite-CP's link
inputs (``link3_data[5]``) and +0.909 ns at HR's (``link2_data[1]``), over
release 1.4's +0.253 ns, with hold met at fast in every mode.

Lane hold at fast
~~~~~~~~~~~~~~~~~

Before: ``lane_hr`` kept +0.010 ns at fast, into the calibration memory from
its BIST address register. The lane's ECO timed that path at +0.047 ns,
because the clock buffer before the memory's clock pin took 0.099 ns in the
layout's extraction without via resistance and 0.149 ns in sign-off's. The
lane's ECO now extracts as sign-off does (see above) and keeps a hold margin
of its own of 0.04 ns at the ends that it repairs. After (run
``closure-1``): +0.038 ns for ``lane`` and +0.040 ns for ``lane_hr`` at fast
in every mode, with 24 and 32 hold buffers.

Internal setup
~~~~~~~~~~~~~~

Before: +0.056 ns in Melanite-CP, on the merge FIFO's read pointers (lane 2
to lane 0), against release 1.4's +0.169 ns. Release 1.4's worst path was a
different one, the window's pick gate, and its merge paths had +0.352 ns or
more. Read on both layouts, the merge pair lost 0.659 ns in its cells (40
against 35, 22 of them rebuilt by the placement step's setup repair with weak
drivers) and 0.112 ns in the tree, whose two flops part four levels up. The
placement lay in the same region, with a shorter path than release 1.4's.

The placement step's repair, aimed at 17 output ports that can only close
once the output branch exists, kept its result in release 2.0 because it
tied with the start, where release 1.4's run took it back. The routing step
then added buffers and shrank drivers for the router's crosstalk aim. It
took out only its ``load_slew`` buffers, so its ``wire`` buffers stayed:
ten ``sg13g2_buf_1`` between the stages of the merge's compare chain in an
intermediate HR build, 0.17 ns each, which missed by 0.12 ns. The drivers
that it had shrunk behind its buffers then drove their whole nets again.

The routing step now takes out the wire buffers too and gives the shrunk
drivers their size back (641 drivers in Melanite-CP, 384 in HR), with no
slew limit broken. After (run ``closure-1``): the merge pair has +1.023 ns
in Melanite-CP (lane 2 to lane 0) and +0.282 ns in HR (lane 1 to lane 3),
and the worst internal setup is +0.677 ns and +0.269 ns. The placement
repair's tie was not taken out of the flow, so a netlist change can still
flip it.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The three targets stay missed in both parts (``make clock-tree-report``,
derated, at slow, run ``closure-1``):

===============================  ========  ===========  ==========  ==========  ==========  ==========
Target                           Goal      Release 1.4  CP part 1   CP 2.0      HR part 1   HR 2.0
===============================  ========  ===========  ==========  ==========  ==========  ==========
skew among the top's registers   0.35 ns   0.701 ns     0.591 ns    0.711 ns    0.780 ns    0.750 ns
skew among all registers, flat   0.50 ns   0.871 ns     0.887 ns    1.041 ns    1.009 ns    1.076 ns
latest clock arrival, flat       2.6 ns    2.973 ns     3.169 ns    3.202 ns    3.382 ns    3.194 ns
===============================  ========  ===========  ==========  ==========  ==========  ==========

Of Melanite-CP's 0.711 ns, the derates add 0.283 ns (0.428 ns nominal). The
lanes' registers arrive 1.21 to 1.47 ns after the lane's pin, every top
register at 2.49 ns or later, and the gated branches of the merge FIFOs, the
pair FIFO and the window add three to four levels after their gates.
Melanite-CP's figures rose since part 1 with the closure's changes; which
paths moved was not read. The six rows stay in ``tb/pending``.

Surviving mutants
~~~~~~~~~~~~~~~~~

Both chips keep 29 of 30 and 18 of 20 (runs ``mutants-2.0-cp`` and
``mutants-2.0-hr``, and the sign-off runs above). HR's part 1 report of
survivor 19 predated the bench's reset during BIST, which catches it. No new
test could show the three survivors within the interface's rules, and
``make mutant-proof`` proves the merge and window with ``fwd_epoch`` loaded
in every cycle equal to the design from reset with ``test_mode`` at 0. The
record ``runs/closure-mutants-2.0.rst`` gives each one's reason, and the
three rows stay in ``tb/pending``.

What was not checked
--------------------

* The hand-off SDF was not used in a gate-level simulation.
* The IR drop is analyzed at sign-off's power, with each lane at its own
  run, not at the traced workload figures.
* The clock trial measured clock power at sign-off's activity only, and its
  layouts had no whole sign-off run.
* Which paths raised Melanite-CP's clock tree figures since part 1 was not
  read.
* The placement step's repair can still keep or take back its result on a
  tie, which moved the internal setup by up to 0.8 ns between releases with
  no flow file changed.
