# Melanite-CP

Melanite-CP is the coincidence processor of a dual-head breast PET camera, in
IHP SG13G2. Four lanes turn the digitized Anger sums of four detector modules
into calibrated singles, each with its crystal map, calibration memory and
singles buffer in SRAM. A time-ordered merge feeds a coincidence window, and
pairs from opposing heads leave on a 16-bit output link. SPI loads the
memories and settings, runs the March C- memory BIST and reads status. The
chip has eight scan chains and an 88-pad ring, and runs its core at 100 MHz.

![Routed chip](runs/melanite/melanite_routed.png)

The picture shows the routed chip of run `closure-signoff-1` (drawn by
`make runs-pictures`): the four lanes in two columns, lanes 2 and 3
mirrored, the merge, window and output link in the center column under the
north pads, the control logic in the south band, and the empty keep-out at
the southwest core corner.

## Status

Melanite-CP is **signed off** at both levels. `make signoff`, run in a clean
checkout at commit b493b8a (run `closure-signoff-1`), built both levels to
GDS and passed the project's own checks: flat timing, the clock tree report,
the scan shift through all eight chains and the BIST run on the final
netlists, the four-state reset check, the floorplan and supply-pad checks
with their bad-input test, the TopMetal2 spacing check and the read-back of
every hand-off view. The lane's sign-off ended SIGNOFF PASS, and the chip's
passed 31 checks and failed only its record check, because the closure had
moved the wire length and two figures were new. The figures were recorded
from that build (`closure-record-1`), and the release runs
`signoff run --release` on the same build then ended SIGNOFF PASS at the
lane and at the chip (run `release-1.0`). A second `make signoff` in a new
clean checkout at commit b090f8f ended SIGNOFF PASS at both levels with
every project check passing and the same figures (run `closure-signoff-2`).
`signoff/pending` is empty.

The RTL is frozen at commit 8f3b237. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures are those of run `closure-signoff-1` (commit b493b8a) unless the
table names another run. Slacks are at 5% OCV with 300 ps setup and 50 ps
hold uncertainty.

| Target | Limit | Result | Run |
|---|---|---|---|
| Chip setup, slow 1.08 V 125 C, func and bist | 10 ns, no negative slack | +0.390 ns internal, +0.146 ns at the output pins | `closure-signoff-1` |
| Chip setup, shift (25 MHz), slow | no negative slack | +3.59 ns | same |
| Chip hold, fast 1.32 V -40 C, every mode | no negative slack | +0.078 ns (+0.290 ns at the slow corner) | same |
| Lane setup, slow, and hold, fast | no negative slack | +0.990 ns, +0.052 ns | `closure-signoff-1`, lane |
| Flat timing across the levels, 3 modes, 2 corners | no negative slack | +0.041 ns setup (slow), +0.054 ns hold (fast) | `make melanite-flat-timing` |
| Event to single | 17 cycles or fewer | 13 cycles | lane bench `+test=latency` |
| Pair rate | one pair per 6 cycles | 6.00 cycles per pair | chip bench `+test=coinc` |
| Throughput, four links at full rate | 0.4 singles a cycle | 0.400 forwarded (40.0 M singles/s), no drop | chip bench `+test=workload` |
| March C- on all 12 SRAMs | 12,000 cycles or fewer | 10,266 to done, 11,456 to the fail bits read; the same on the final netlists | chip bench `+test=bist`, `make bist-final` |
| Output data against `out_clk` into 10 pF | within 1.0 ns | setup +0.146 / +0.452 ns, hold +0.213 / +0.360 ns (slow / fast) | `closure-signoff-1` |
| Core utilization | 52% | 51.7% placed, 54.7% routed (floorplan check, 52% +- 3) | `closure-signoff-1` |
| Outline | chip 7,260,000 um2, lane 620,000 um2 | 2,944 x 2,463 um (7,251,072 um2), lane 617,957 um2 | same |
| Keep-out, 300 x 300 um | empty below TopMetal2 | 0 cells, 0 rows, 0 shapes below TopMetal2 | floorplan check |
| Static IR drop | 3%, shared 1% lane, 2% top | top VDD 0.469%, VSS 0.425%; lane 0.027% | same |
| Scan chains | 8, within 5% | 1,382 to 1,383 flops, 0.07% spread, shifted at 25 MHz on the final netlists | `make scan-shift-check` |
| Size | about 32,000 cells | 36,761 cells at both levels (17,753 top logic, 4 x 4,752 lane) | same |
| DRC and LVS, no waiver | clean | both levels clean; chip DRC over 863 rules, density included, on the GDS with seal ring and fill | same |
| Power at the sustained workload | reported | 70.58 mW (typical corner, lanes at 3.11 mW each) | same |
| Mutants | 85% all, 70% control | chip 28 of 30 and 16 of 20; lane passes | same |

Every figure above was read from a run of this repository; none rests on a
typical-only SRAM model.

## Known weaknesses

* Size: 36,761 cells against about 32,000, at WINDOW_DEPTH 12; the
  specification's Size section gives the unit estimates.
* The top's drop is worst near the window under the north pads, which hold
  only I/O supply pads; the Metal5 straps lower it only a little
  (`runs/closure-grid.rst`).
* The fast-corner hold repair uses a 0.12 ns margin in place of the
  sign-off's on-chip variation, which the layout timer did not apply.
* The chip bench simulates the SRAMs with the project's own fault-injecting
  model; the kit's models run only in `make bist-final` and the scan shift.
  The bench's test-mode step raises `test_mode` after setting registers,
  although the interface calls it static (`runs/closure-mutants.rst`).
* A pause of the merge one entry early is not observable at the pins, and
  five mutants survive for reasons given in `runs/closure-mutants.rst`.
* In scan chain 3, the reset synchronizer's first stage feeds a flop other
  than its second stage, through a buffer that the stitch did not follow;
  no chain ends on a first stage.

## Release 1.0

Release 1.0 is commit b493b8a with its records. It contains the RTL, the
testbenches and reference model, constraints for the func, bist and shift
modes, the flows of the lane and the chip top to GDS with seal ring and
fill, the sign-off configurations, and the documents: the specification,
the interface (pins, pad order by QFN lead, SPI protocol, register map and
BIST sequence), the design review and the integration notes. `make views`
builds the hand-off views (GDS, LEF, Liberty, netlists, SPEF at three
corners for both levels, SDC per mode) from a clean checkout and reads each
one back. The known limits are those listed above. Later work changes the
design only through commits of its own, and the release's figures rebuild
from its commit with `make signoff`.

## Building and testing

You need the PDK in `$PDK_ROOT` (IHP SG13G2), OpenROAD-flow-scripts'
platform in `$FLOW_HOME`, Verilator, Python 3, KLayout and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model and cases, the function checks of both levels (bench, coverage and mutants), both flows through placement with the floorplan checks and their bad-input test, the early sign-off of both levels and the four-state reset check |
| `make lane-signoff` | the lane to GDS and its whole sign-off run |
| `make melanite-signoff` | the chip to GDS and its whole sign-off run |
| `make signoff` | every level from a clean checkout to GDS, with the sign-off runs and the project's own checks |
| `make views` | the hand-off views of both levels, each read back once |
| `make bist-final`, `make scan-shift-check` | BIST and scan shift on the final netlists |
| `make melanite-flat-timing`, `make clock-tree-report` | flat timing and clock trees across the levels |

`.ci/run` installs what the checks use and calls `make ci`, which ends with a
line giving the number of passed and failed checks (11 to 15 minutes in a
clean checkout here).

## Documents

* `doc/specification.rst`: the function, formats, clocks, resets, size,
  floorplan, power grid, BIST and scan.
* `doc/interface.rst`: pins, pad order, SPI protocol, registers, the BIST
  sequence, lane ports and the outcome wherever requests meet.
* `doc/design_review.rst`: the review findings and the test or run that
  covers each.
* `doc/integration.rst`: hand-off views, supplies, pin timing, reset and
  sync, the keep-out, and scan and BIST on a tester.
* `runs/`: the run table (`runs.csv`), a record of each run that decided
  something, and short report excerpts.
