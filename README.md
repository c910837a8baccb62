# Melanite-CP

Melanite-CP is the coincidence processor of a dual-head breast PET camera, in
IHP SG13G2. Four lanes turn the digitized Anger sums of four detector modules
into calibrated singles, each with its crystal map, calibration memory and
singles buffer in SRAM. A time-ordered merge feeds a coincidence window, and
pairs from opposing heads leave on a 16-bit output link. SPI loads the
memories and settings, runs the March C- memory BIST and reads status. The
chip has eight scan chains and an 88-pad ring, and runs its core at 100 MHz.

![Routed chip](runs/melanite/melanite_routed.png)

The picture shows the routed chip (run `melanite-round-3`, drawn by
`make runs-pictures`): the four lanes in two columns, lanes 2 and 3
mirrored, the merge, window and output link in the center column under the
north pads, and the empty keep-out at the southwest core corner.

## Status

Melanite-CP is **not signed off**. The lane signs off on its own: its whole
sign-off run ends SIGNOFF PASS (run `lane-first-pass-5`). The chip top is
routed, streamed with the four lanes, seal ring and fill, and passes LVS,
routing, antennas, the clock and electrical checks, and setup and hold in
every mode at both corners, with flat timing across the levels passing too
(run `melanite-round-3`). Its whole sign-off run on the filled GDS passes
27 checks, DRC over 863 rules and LVS among them, and ends open on the rows
below (run `melanite-final-1`). What is still open stands in
`signoff/pending`, each row with its figure:

* the chip's mutant check, 23 of 30 caught against a bar of 26: the
  survivors and why most of them cannot show at the pins are listed there;
* the chip's equivalence and RTL checks on the eight lane `scan_in` pins that
  the scan stitch rewires. These rows start with `tool:`, because the
  sign-off command's `[[inserted]]` list takes only top ports. The project's
  own checks stand in: the floorplan check traces every chain segment into
  its lane pin, and the scan shift simulation (`make scan-shift-check`)
  shifts a pattern through all eight chains of the netlist;

The RTL is frozen at commit 8f3b237. From there on an RTL change needs a
reason from a report, a review or a failing test.

Two known departures from the specification are kept on purpose. Most chip
testbench runs clock SPI at 50 to 100 MHz instead of the specified 10 MHz,
only to fit the simulation time; the SPI run and every first transfer after
a reset run at 10 MHz. The top's own power grid has no Metal5 straps, because
they blocked the stacked vias from the rails to TopMetal1; Metal5 carries the
grid inside the lanes.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, 300 ps | 10 ns | lane +0.990 ns, chip +0.018 ns setup slack | `lane-first-pass-5`, `melanite-final-1` |
| Hold at the fast corner | 0 ns or more | lane +0.052 ns, chip +0.057 ns | same |
| Flat timing across the levels | no negative slack | +0.006 ns setup, +0.045 ns hold | `melanite-round-3` |
| Event to single | 17 cycles or fewer | 13 cycles | lane bench `+test=latency` |
| Output link | one pair per 6 cycles | 6.00 cycles per pair | chip bench `+test=coinc` |
| Forwarded singles, four links at full rate | 0.4 a cycle | 0.40, no buffer drop | chip bench `+test=workload` |
| March C- on all 12 SRAMs | 12,000 cycles or fewer | 10,266 cycles | chip bench `+test=bist` |
| Output data against `out_clk` into 10 pF | within 1.0 ns | met at both corners (+0.018 ns worst) | `melanite-round-3` |
| Core utilization | 52% | 52.5% placed, 55.0% routed | `trial-1`, `melanite-first-pass-4` |
| Keep-out, 300 x 300 um | empty below TopMetal2 | 0 cells and 0 shapes | floorplan check |
| Static IR drop | 1% lane, 2% top | lane 0.026%, top 0.32% | `lane-first-pass-5`, `melanite-final-1` |
| Scan chains | 8, within 5% | 1,374 to 1,375 flops, 0.07% spread | `make scan-shift-check` |
| Size | about 32,000 cells | 36,670 logic cells | `trial-1` |
| DRC and LVS, no waiver | clean | both levels clean, the chip over 863 rules, density included | `fill-1`, `melanite-final-1` |

## Building and testing

You need the PDK in `$PDK_ROOT` (IHP SG13G2), OpenROAD-flow-scripts'
platform in `$FLOW_HOME`, Verilator, Python 3, KLayout and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model and cases, the function checks of both levels (bench, and coverage and mutants of the lane), both flows through placement with the floorplan checks and their bad-input test, and the early sign-off of both levels |
| `make lane` | lane synthesis, equivalence, floorplan and placement |
| `make lane-signoff` | the lane to GDS and its whole sign-off run |
| `make melanite-place` | the chip top through placement |
| `make signoff` | every level from a clean checkout to GDS, with the sign-off runs and the project's own checks |

`.ci/run` installs what the checks use and calls `make ci`, which ends with a
line giving the number of passed and failed checks.

## Documents

* `doc/specification.rst`: the function, formats, clocks, resets, size, BIST
  and scan.
* `doc/interface.rst`: pins, pad order, SPI protocol, registers, lane ports
  and the outcome wherever requests meet.
* `doc/design_review.rst`: the review findings and the test or run that
  covers each.
* `doc/integration.rst`: hand-off views and what to keep when placing the
  chip or the lane.
* `runs/`: the run table (`runs.csv`), a record of each run that decided
  something, and short report excerpts.
