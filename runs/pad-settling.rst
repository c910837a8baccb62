Output pad settling at 125 MHz
==============================

Every output of the chip (``out_clk``, ``out_data`` and ``out_frame``) leaves
through ``sg13g2_IOPadOut30mA`` into the board's 10 pF. The pad's Liberty
tables assume that each edge starts from a settled pin. At 125 MHz
``out_clk`` changes every 4.0 ns, about one and a half of its 10 to 90%
transitions, so it does not quite reach the rail before the next edge. The
specification, section Output link window, estimated from a single RC time
constant that its 50% crossing moves about 0.03 ns earlier. This record
measures the shift at transistor level in the pad's output stage (runs
``pad-settling-125`` and ``pad-settling-100``).

The output stage
----------------

In the kit's netlist the pad's two level shifters each end in a 3.0 V
inverter (HV NMOS 1.9/0.45 um, HV PMOS 3.9/0.45 um). One drives the gates of
the NMOS clamp (15 fingers of 4.4/0.6 um) and the other those of the PMOS
clamp (30 fingers of 6.66/0.6 um). The deck holds exactly these two
inverters and the two clamps of each output. Each clamp is one device with
``m`` set to its finger count. The pad drives a 10 pF capacitor, and the
supplies are ideal.

``scripts/pad_settling/make_deck.py`` reads the sizes from the kit's SPICE
netlist when it writes the deck, and the deck includes the kit's ngspice
models from ``$PDK_ROOT`` (HV MOS section ``mos_ss``, 3.0 V, 125 C). No kit
file is copied into the repository. The inverters' input is an ideal ramp
from 0 to 3.0 V of 0.5 ns. The stage runs on the I/O supply alone, so the
core's 1.08 V does not enter.

Each deck drives two outputs side by side:

======  =============================================================================
Output  Input
======  =============================================================================
clock   low, a rise, high, a fall, low, each for 6 periods (48 ns at 125 MHz), then
        8 cycles toggling every half period (4.0 ns at 125 MHz, 5.0 ns at 100 MHz)
data    the same start, then 8 words toggling every word (8 ns or 10 ns)
======  =============================================================================

The first rise and fall, and the first rise of the toggling part, follow a
quiet time of 6 periods and serve as the settled edges. ngspice runs the
transient with the trapezoidal method and a step ceiling of 2 ps. It
shortens a step only at the corners of the input ramps (down to 0.02 ps),
so every transition is resolved at 2 ps.

``scripts/pad_settling/measure.py`` reads the waveforms and finds every
1.5 V crossing (50% of 3.0 V) by linear interpolation. It pairs the n-th
input edge with the n-th pad crossing and fails when the counts differ,
when a crossing goes the wrong way or falls outside its window (after its
input edge and before the input's next edge in the same direction), when
the waveform stops short of the run or when the step grew beyond the
deck's. The delay is taken from the input's 50% crossing to the pad's. The
shift is the last toggling edge's delay less the settled edge's, so a
negative shift is an earlier crossing.

You can repeat the runs outside CI with ``make pad-settling``, which writes
to ``build/pad_settling`` unless ``PAD_SETTLING_OUT`` says otherwise. The
six runs take about a minute on 4 threads.

Results
-------

Runs ``pad-settling-125`` and ``pad-settling-100`` at commit fa7be2a give
these delays of the output stage in ns. The last columns give how far the
pad and the PMOS clamp's gate are from the rail that they leave as the input
starts a toggling edge (worst edge).

=======  ======  =====  =======  ========  ======  ======  =======  =========
Grade    Output  Edge   Settled  Toggling  Shift   Worst   Pad (V)  pgate (V)
=======  ======  =====  =======  ========  ======  ======  =======  =========
125 MHz  clock   rise   2.4739   2.3740    -0.100  -0.100  0.142    0.279
125 MHz  clock   fall   2.3329   2.1959    -0.137  -0.152  0.296    0.192
125 MHz  data    rise   2.4739   2.4738    -0.000  -0.000  0.000    0.001
125 MHz  data    fall   2.3329   2.3320    -0.001  -0.001  0.001    0.002
100 MHz  clock   rise   2.4739   2.4509    -0.023  -0.023  0.023    0.072
100 MHz  clock   fall   2.3329   2.2849    -0.048  -0.049  0.059    0.093
100 MHz  data    rise   2.4739   2.4739    +0.000  +0.000  0.000    0.000
100 MHz  data    fall   2.3329   2.3329    +0.000  +0.000  0.000    0.000
=======  ======  =====  =======  ========  ======  ======  =======  =========

The worst fall of the clock is the first toggling one, which follows a high
time of 4.0 ns after a long low. From the clock's fourth toggling edge on,
every edge repeats within 0.1 ps.

The settled edges have 10 to 90% transitions of 2.309 ns (rise) and
2.456 ns (fall), against the Liberty's 2.439 and 2.544 ns for the whole pad
at an input slew of 0.1 ns. The stage's settled delay (2.474 and 2.333 ns)
is about 1.6 ns short of the Liberty's 4.110 and 3.907 ns. The rest lies in
the core inverter and the level shifter's latch ahead of the stage.

The clock's crossing moves 0.100 ns earlier on its rise and 0.137 ns on its
fall at 125 MHz, three to four times the RC estimate. The estimate takes the
pad as one time constant, while the simulation shows the gates of the PMOS
clamp still 0.19 to 0.28 V away from their rail when the next edge starts.
Their pre-driver, a 3.9 um PMOS and a 1.9 um NMOS, drives the gates of all
30 fingers (200 um), so the pad keeps moving slowly at the end of its
transition. Data that changes at most
once a word moves by 1 ps or less at either grade.

Sign-off times data against the rising edge of ``out_clk``. Read as the
specification's section Output link window reads its estimate, the clock's
earlier rise at 125 MHz would take 0.100 ns of the setup side's +0.138 ns
instead of 0.03 ns, and about 0.023 ns at 100 MHz. These are the output
stage's figures. The stages ahead of it were not simulated.

How far the figures move
------------------------

Each run changes one setting of run ``pad-settling-125``:

===============================  ===================  ==========  ==========
Run                              Change               Clock rise  Clock fall
===============================  ===================  ==========  ==========
``pad-settling-125``             none                 -0.100      -0.137
``pad-settling-125-ramp-0.2``    input ramp 0.2 ns    -0.093      -0.130
``pad-settling-125-ramp-1.0``    input ramp 1.0 ns    -0.118      -0.149
``pad-settling-125-step-1``      step ceiling 1 ps    -0.100      -0.137
``pad-settling-125-load-10.15``  load 10.15 pF        -0.101      -0.141
===============================  ===================  ==========  ==========

The data shifts stay at 1.1 ps or less in every run. Halving the step
changes no figure by more than 0.2 ps.

Why the earlier decks did not converge
--------------------------------------

The two earlier decks simulated the whole pad from the kit's subcircuits.
Two of their runs stopped at once, because ``.tran`` was left with an
unevaluated expression. The two that ran, the second with Gear integration
and relaxed tolerances, slowed to a crawl soon after the first input edge
at 80 ns and got no further than 83.2 ns of 256 ns and 83.0 ns of 176 ns
before they were stopped.

A first deck of the output stage (run ``pad-settling-trial``, not kept) used
the kit's clamp subcircuits with their gate antenna diodes, and the pad
diodes. It stopped at 22.17 ns with ``Timestep too small ... trouble with
node "d.xnclamp.xdgate.d1#internal"``, the internal node of the antenna
diode's area junction. The kit's diode card gives that junction a series
resistance of 219 kOhm for 1 um2 and a transit time of 0.7 us. Run
``pad-settling-125-diodes`` (``make pad-settling-diodes``) adds only the
kit's two pad diodes to run ``pad-settling-125``. It slowed to a crawl on
the first rise and had reached 51.7 ns of 252.2 ns when the time-out of 900
s (``PAD_SETTLING_TIMEOUT``) stopped it, while the stage without diodes runs
in about 7 s. The diode cards are therefore the likely cause of both earlier
failures, although the whole pad without its diodes was not run.

What the method leaves out
--------------------------

* The core inverter and the level shifter's latch are not simulated. The
  pre-driver's input is the same ideal ramp for every edge, so whatever
  history the latch carries from one edge to the next is missing. Their
  nodes carry small loads, but that they settle within 4.0 ns is not shown.
* The pad diodes and the clamps' gate antenna diodes are left out. From the
  kit's cards the pad diodes add 0.09 to 0.10 pF of junction capacitance
  between the rails, about 1% of the load, and run
  ``pad-settling-125-load-10.15`` shows that 0.15 pF more moves the clock's
  shift by 1 to 4 ps. The antenna diodes have 0.3 um2 each.
* The clamp fingers are lumped into one device each, with no layout
  parasitics, gate resistance or shared diffusions.
* The package, bond wire and board trace are left out. The load is a lumped
  10 pF, and the supplies are ideal, so simultaneous switching of the 18
  outputs is not seen.
* Only the slow corner ran. Typical, fast and the skewed corners, and other
  temperatures, were not run.
* The 0.5 ns input ramp is assumed. Runs ``pad-settling-125-ramp-0.2`` and
  ``pad-settling-125-ramp-1.0`` bound its effect at about 0.02 ns.

The measuring script was seen to fail on two damaged copies of run
``pad-settling-125``'s waveform (``make pad-settling-bad-input``, run
``pad-settling-bad-input``)::

    pad-settling-bad-input: missing waveform fails as it must: measure: FAIL clk: 16 pad crossings for 18 input edges
    pad-settling-bad-input: short waveform fails as it must: measure: FAIL waveform stops at 149.999 ns, the run at 252.250 ns
