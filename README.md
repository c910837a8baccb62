# Melanite-CP

Melanite-CP is the coincidence processor of a dual-head breast PET camera, in
IHP SG13G2. Four lanes turn the digitized Anger sums of four detector modules
into calibrated singles, each with its crystal map, calibration memory and
singles buffer in SRAM. A time-ordered merge feeds a coincidence window, and
pairs from opposing heads leave on a 16-bit output link. SPI loads the
memories and settings, runs the March C- memory BIST and reads status. The
chip has eight scan chains and an 88-pad ring, and runs its core at 100 MHz.

![Routed chip](runs/melanite/melanite_routed.png)

The picture shows the routed chip of release 1.1, from the working build at
commit 99b56aa (run `release-1.1-eco`, drawn by `make runs-pictures`): the
four lanes in two columns, lanes 2 and 3 mirrored, the merge, window and
output link in the center column under the north pads, the south band below
them, and the empty keep-out at the southwest core corner.

## Status

Release 1.1 is the current design: release 1.0's function changed in metal
alone on a base layout that carries spare cells. `ID` reads 0x4D430002, and
`ENERGY_WIN` resets to `e_low` 435 and `e_high` 650, and no synchronizer
first stage lies on a scan chain. The base is release 1.0's function with
spare clusters at both levels, and `make base-signoff` builds and signs it
off. The metal change is a scripted stage on the routed base
(`make melanite-metal-eco`), judged by sign-off's `frozen` check against the
base: no cell added, removed or moved, the base layers, pins and outline
unchanged, 90 nets rerouted.

Release 1.1 is **signed off** at both levels. `make signoff` in a clean
checkout at commit 5e55945 (run `release-1.1-signoff`, 31 minutes) built
the lane, the base and the metal change to GDS and ended SIGNOFF PASS at the
lane (32 checks) and at the chip (33 checks, `frozen` against the base
among them), and all 12 of the project's checks passed: flat timing, the
clock tree report, the mask comparison with the base, the scan shift with
no first stage on a chain and its test, BIST on the final netlists, the
four-state reset check, the floorplan and supply-pad checks with their
bad-input test, the TopMetal2 spacing check and the read-back of every
hand-off view. `make base-signoff` at the same commit ended SIGNOFF PASS at
both levels (run `release-1.1-base-signoff`). The release runs
`signoff run --release` on the same build then ended SIGNOFF PASS at the lane (32 checks) and at the chip (33 checks,
all 10 planted faults caught), with nothing open (run `release-1.1`).
`signoff/pending` is empty.

The RTL is frozen at commit 4a74d13, the change of release 1.1. From there
on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are those of run `release-1.1-signoff` (release 1.1) unless the table names
another run. Slacks are at 5% OCV with 300 ps setup and 50 ps hold
uncertainty.

| Target | Limit | Result | Run |
|---|---|---|---|
| Chip setup, slow 1.08 V 125 C, func and bist | 10 ns, no negative slack | +0.558 ns internal, +0.096 ns at the output pins | `release-1.1-signoff` |
| Chip setup, shift (25 MHz), slow | no negative slack | +5.86 ns | same |
| Chip hold, fast 1.32 V -40 C, every mode | no negative slack | +0.076 ns (+0.234 ns at the slow corner) | same |
| Lane setup, slow, and hold, fast | no negative slack | +1.189 ns, +0.058 ns | same, lane |
| Flat timing across the levels, 3 modes, 2 corners | no negative slack | +0.081 ns setup (slow), +0.047 ns hold (fast) | `make melanite-flat-timing` |
| Event to single | 17 cycles or fewer | 13 cycles | lane bench `+test=latency` |
| Pair rate | one pair per 6 cycles | 6.00 cycles per pair | chip bench `+test=coinc` |
| Throughput, four links at full rate | 0.4 singles a cycle | 0.400 forwarded (40.0 M singles/s), no drop | chip bench `+test=workload` |
| March C- on all 12 SRAMs | 12,000 cycles or fewer | 10,266 to done, 11,456 to the fail bits read; the same on the final netlists | chip bench `+test=bist`, `make bist-final` |
| Output data against `out_clk` into 10 pF | within 1.0 ns | setup +0.096 / +0.435 ns, hold +0.248 / +0.374 ns (slow / fast) | same |
| Energy window out of reset | 435 to 650 | 434 rejected, 435 accepted, at RTL and on both netlists | chip bench `+test=spi`, sign-off `gatesim` |
| Core utilization | 52% | 52.0% placed, 53.4% routed (floorplan check, 52% +- 3) | same |
| Outline | chip 7,260,000 um2, lane 620,000 um2 | 2,944 x 2,463 um (7,251,072 um2), lane 617,957 um2, as in release 1.0 | same |
| Keep-out, 300 x 300 um | empty below TopMetal2 | 0 cells, 0 rows, 0 shapes below TopMetal2 | floorplan check |
| Static IR drop | 3%, shared 1% lane, 2% top | top VDD 0.491%, VSS 0.419%; lane 0.020% | same |
| Scan chains | 8, within 5%, no synchronizer first stage | 1,375 to 1,382 flops, 0.51% spread, 0 first stages, shifted at 25 MHz on the final netlists | `make scan-shift-check` |
| Spare cells | about 1% of the cells, within about 150 um of the logic | top 73 clusters, 9,669 um2 (1.61%); lane 13 clusters, 1,722 um2 (1.24%); 99% of logic cells within 134 um (top) and 140 um (lane) | `scripts/spare_report.py` |
| Metal change | metal only | 0 cells added, removed or moved; 88 nets rerouted; Metal1 to Metal5 and Via1 to Via4 differ, TopMetal1, TopMetal2, their vias and every base layer do not | sign-off `frozen`, `make melanite-masks` |
| Size | about 32,000 cells | 36,896 cells at both levels (17,888 top logic, 4 x 4,752 lane) | same |
| DRC and LVS, no waiver | clean | both levels clean; chip DRC over 863 rules, density included, on the GDS with seal ring and fill | same |
| Power at the sustained workload | reported | 70.07 mW (typical corner, lanes at 3.06 mW each) | same |
| Mutants | 85% all, 70% control | chip 28 of 30 and 16 of 20; lane 27 of 30 and 19 of 20 | same |

Every figure above was read from a run of this repository; none rests on a
typical-only SRAM model.

## Known weaknesses

* Size: 36,896 cells against about 32,000, at WINDOW_DEPTH 12; the
  specification's Size section gives the unit estimates.
* The spare cells take 1.61% of the top's standard-cell area, more than the
  1% planned, because the top's logic lies in thin strips and 150 um of reach
  takes 73 clusters; 34 of the top's 27,027 logic cells (buffers placed after
  the clusters and six merge cells) lie up to 289 um from a cluster.
* The metal change is not on the fewest masks that it could be: the changed
  nets are routed anew on Metal1 to Metal3, so 12 nets lose their old routes
  on Metal4 and Metal5, and those masks and Via3 and Via4 change too. A mend
  that kept the old wires left shorts (`runs/release-1.1-eco.rst`).
* The spare inverters of `e_low` bits 6 and 7 stand 204 to 235 um from their
  flops, and the spare tie cells of the first stages up to 135 um.
* The routing step no longer buffers nets over the lanes for the router's
  crosstalk aim; crosstalk and glitches are not analysed by sign-off or by
  the project.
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
  five mutants survive for reasons given in `runs/closure-mutants.rst`. No
  drawn mutant lands in the revision or energy window reset logic, which the
  bench's reset reads and window-edge step cover.
* The RTL holds both releases, selected by a define, so the change is not a
  patch in `eco/` on a copy of the frozen RTL.
* At a release of over 10,000 cells the sign-off command leaves out the
  kit's extra DRC rules; the non-release run `release-1.1-signoff` ran them
  (863 rules with density) and passed.
* One net whose pins did not change (`_10096_`) was routed again because it
  covered a revision tie cell's pin, so 90 nets were rerouted against 89
  that the change touched.

## Release 1.1

Release 1.1 is the design at commit 5e55945 with its records; the commits
after it change only records and documents. Against release 1.0 it
changes the revision field of `ID` to 2, the reset of `ENERGY_WIN` to
`e_low` 435, and takes the 22 synchronizer first stages off the scan chains.
The change is made in metal on the base layout: 12 spare inverting cells
flip the storage of the six changed `e_low` bits (one ahead of D, one behind
Q, the chain keeping the flop's own value), the readers of two revision bits
move to the tie cell of the other value beside them, and each first stage's
chain successor moves to the net that fed it, with its scan input on a spare
tie-high cell. Every other wire is held while the changed nets are routed.
The masks that differ from the base are Metal1 to Metal5 and Via1 to Via4
(`make melanite-masks`). `runs/release-1.1-base.rst` and
`runs/release-1.1-eco.rst` record the two layouts.

Release 1.0 stays reproducible from its commit: `git checkout b493b8a` and
`make signoff` in a clean checkout rebuild it with its records
(`runs/release-1.0.rst`). Its function without the spare cells is not built
from later commits; `make base-signoff` builds release 1.0's function with
them.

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
| `make melanite-signoff` | release 1.1 to GDS, through the base and the metal change, and its whole sign-off run |
| `make signoff` | every level from a clean checkout to GDS, the base and the metal change included, with the sign-off runs and the project's own checks |
| `make base-signoff` | the base layout, release 1.0's function with spare cells, at both levels with its sign-off runs |
| `make melanite-metal-eco`, `make melanite-masks` | the metal change on the routed base, and the masks that differ from the base |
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
