# Melanite-CP

Melanite-CP is the coincidence processor of a dual-head breast PET camera, in
IHP SG13G2. Four lanes turn the digitized Anger sums of four detector modules
into calibrated singles, each with its crystal map, calibration memory and
singles buffer in SRAM. A time-ordered merge feeds a coincidence window, and
pairs from opposing heads leave on a 16-bit output link. SPI loads the
memories and settings, runs the March C- memory BIST and reads status. The
chip has eight scan chains and an 88-pad ring, and runs its core at 100 MHz.

![Routed chip](runs/melanite/melanite_routed.png)

The picture shows the routed chip of release 1.2 (run `release-1.2-record`,
drawn by `make runs-pictures`): the four lanes in two columns, lanes 2 and 3
mirrored, the merge, window and output link in the center column under the
north pads, the south band below them, and the empty keep-out at the
southwest core corner. `runs/melanite/melanite_clock.png` shows the top's
routed clock nets alone on the same layout.

## Status

Release 1.2 is the current design. It keeps release 1.1's function,
registers, reset values and `ID` (0x4D430002), pins, outline and pad ring,
and is a new layout on all layers that recovers power: clock gates in the
RTL where release 1.1's power breakdown showed registers clocked while they
held their value, a top clock tree with 40% fewer buffers, and hold repaired
with the sign-off's on-chip variation in the layout timer instead of a
wider margin. The core draws 21.5 mW at the workload, 24% less than release
1.1, and the top's clock network 4.13 mW, 29% less.

Release 1.2 is **signed off** at both levels. `make signoff` in a clean
checkout at commit c34f565 (run `release-1.2-signoff`) built both levels to
GDS and ended SIGNOFF PASS at the lane (32 checks) and at the chip (32
checks, `lock` among them), in 41.5 minutes, and all 12 of its checks
passed (`runs/melanite/release-1.2-checks.txt`): the two sign-off runs, the
views' read-back and pad table, the final floorplan, keep-out, supply and
TopMetal2 checks, flat timing, the clock tree report, the power breakdown
and its bad-input test, the scan shift with no first stage on a chain, BIST
on the final netlists, the four-state reset check and the floorplan check's
bad-input test. `signoff run --release` on that build then ended SIGNOFF
PASS at both levels with nothing open to the sign-off command (run
`release-1.2`). With the testbenches of the speed grade work, `make signoff`
in a clean checkout at commit 7466fad (run `release-1.2-bench-signoff`,
44.3 minutes) rebuilt the same layouts, ended SIGNOFF PASS at both levels
with the same figures, and passed all 14 of its checks, the chip testbench
at its three clock sets on both final netlists among them
(`runs/melanite/release-1.2-bench-signoff.txt`). `signoff run --release` on
that build ended SIGNOFF PASS at both levels (run
`release-1.2-bench-release`).

The release misses targets of its own that the sign-off limits do not hold.
They stay open, each as a row of `tb/pending` with its figure and cause,
and `runs/release-1.2.rst` gives what limits each:

| Open item (`tb/pending`) | Figure | Target |
|---|---|---|
| `clock-tree-top-skew` | 0.733 ns among the top's registers, slow, func and bist | 0.35 ns |
| `clock-tree-flat-skew` | 0.951 ns among all registers flat, slow | 0.50 ns |
| `clock-tree-flat-latency` | 3.059 ns latest clock arrival flat, slow | 2.6 ns |
| `melanite-internal-setup` | +0.529 ns internal setup, slow, func | release 1.1's +0.558 ns |

The RTL is frozen at commit bea959d, the clock gates of release 1.2. From
there on an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures are those of run `release-1.2-record`, the working build of the
design at commit c34f565, which `release-1.2-signoff` rebuilt, unless the
table names another run. Slacks are at 5% OCV with 300 ps setup and 50 ps
hold uncertainty.

| Target | Limit | Result | Run |
|---|---|---|---|
| Chip setup, slow 1.08 V 125 C, func and bist | 10 ns, no negative slack | +0.529 ns internal, +0.138 ns at the output pins | `release-1.2-record` |
| Chip setup, shift (25 MHz), slow | no negative slack | +5.27 ns | same |
| Chip hold, fast 1.32 V -40 C, every mode | no negative slack | +0.065 ns (+0.146 ns at the slow corner in func) | same |
| Lane setup, slow, and hold, fast | no negative slack | +1.367 ns, +0.038 ns | same, lane |
| Flat timing across the levels, 3 modes, 2 corners | no negative slack | +0.129 ns setup (slow), +0.041 ns hold (fast) | `make melanite-flat-timing` |
| Event to single | 17 cycles or fewer | 13 cycles | lane bench `+test=latency` |
| Pair rate | one pair per 6 cycles | 6.00 cycles per pair | chip bench `+test=coinc` |
| Throughput, four links at full rate | 0.4 singles a cycle | 0.400 forwarded (40.0 M singles/s), no drop | chip bench `+test=workload` |
| March C- on all 12 SRAMs | 12,000 cycles or fewer | 10,266 to done, 11,456 to the fail bits read; the same on the final netlists | chip bench `+test=bist`, `make bist-final` |
| Output data against `out_clk` into 10 pF | within 1.0 ns | setup +0.138 / +0.438 ns, hold +0.198 / +0.356 ns (slow / fast) | same |
| Energy window out of reset | 435 to 650 | 434 rejected, 435 accepted, at RTL and on both netlists | chip bench `+test=spi`, sign-off `gatesim` |
| Core utilization | 52% | 52.0% placed, 53.0% routed (floorplan check, 52% +- 3) | same |
| Outline | chip 7,260,000 um2, lane 620,000 um2 | 2,944 x 2,463 um (7,251,072 um2), lane 617,957 um2, as in release 1.0 | same |
| Keep-out, 300 x 300 um | empty below TopMetal2 | 0 cells, 0 rows, 0 shapes below TopMetal2 | floorplan check |
| Static IR drop | 3%, shared 1% lane, 2% top | top VDD 0.352%, VSS 0.329%; lane 0.019% | same |
| Scan chains | 8, within 5%, no synchronizer first stage | 1,379 to 1,380 flops, 0.07% spread, 0 first stages, shifted at 25 MHz on the final netlists | `make scan-shift-check` |
| Spare cells | about 1% of the cells, within about 150 um of the logic | top 87 clusters, 11,523 um2 (1.99%); lane 14 clusters, 1,854 um2 (1.32%); 13 top and 15 lane cells beyond 150 um, at most 160 and 163 um | `scripts/spare_report.py` |
| Size | about 32,000 cells | 36,364 cells at both levels (17,488 top logic, 4 x 4,719 lane) | same |
| DRC and LVS, no waiver | clean | both levels clean; chip DRC over 863 rules, density included, on the GDS with seal ring and fill | same |
| Power at the sustained workload | reported | 63.16 mW (typical corner, lanes at 2.23 mW each), core 21.48 mW | same |
| Mutants | 85% all, 70% control | chip 29 of 30 and 18 of 20; lane 27 of 30 and 20 of 20 | chip `release-1.2-record`, lane `lane-read-hold` |
| Top clock skew, slow, func and bist | 0.35 ns | 0.733 ns (open), 0.465 ns without derates | `make clock-tree-report`, nominal `release-1.2-clock-nominal` |
| All registers' skew flat, slow | 0.50 ns | 0.951 ns (open), 0.694 ns without derates | same |
| Latest clock arrival flat, slow | 2.6 ns | 3.059 ns (open), 2.913 ns without derates | same |
| Top clock network power | 25% below release 1.1 | 4.132 mW against 5.830 mW, -29.1% | `make power-breakdown` |
| Core power | 10% below release 1.1 | 21.48 mW against 28.40 mW, -24.4% | same |
| Hold buffers | fewer than release 1.1 at each level | top 525 against 850, lane 28 against 99 | same |

Every figure above was read from a run of this repository; none rests on a
typical-only SRAM model.

## Known weaknesses

* The three clock tree targets above are missed. They are judged on the
  derated figures. The lanes' pins arrive at 1.0 to 1.2 ns and their
  registers 1.1 to 1.4 ns later, so no top register is balanced to them
  before about 2.3 ns, and the 5% derates alone add 0.268 ns of the top's
  skew and 0.257 ns of the flat skew (run `release-1.2-clock-nominal`).
  Without derates the three figures still miss, by 0.115, 0.194 and
  0.313 ns. The pair FIFO's and the window's gated
  groups, spread over about 500 um, add three to four levels after their
  gates. Five further attempts are in `runs/release-1.2.rst`.
* The top's internal setup slack is 0.029 ns below release 1.1's, on the
  merge's read pointer to `fwd_single` path, after cells were downsized for
  the slack that setup left.
* Size: 36,364 cells against about 32,000, at WINDOW_DEPTH 12; the
  specification's Size section gives the unit estimates.
* The spare cells take 1.99% of the top's standard-cell area and 1.32% of
  the lane's, more than the 1% planned, because the top's logic lies in thin
  strips and 150 um of reach takes 87 clusters. 13 top cells (late buffers
  and hold cells) lie up to 160 um from a cluster, and 15 lane cells (output
  buffers at its edge and two flops) up to 163 um; `scripts/spare_report.py`
  lists them by name.
* The routing step no longer buffers nets over the lanes for the router's
  crosstalk aim; crosstalk and glitches are not analysed by sign-off or by
  the project.
* The top's drop is worst near the window under the north pads, which hold
  only I/O supply pads (`runs/closure-grid.rst`).
* The chip testbench simulates the SRAMs with the project's own
  fault-injecting model; the kit's models run only in `make bist-final` and
  the scan shift. The testbench's test-mode step raises `test_mode` after
  setting registers, although the interface calls it static
  (`runs/closure-mutants.rst`).
* A pause of the merge one entry early is not observable at the pins, and
  mutants survive for reasons given in `runs/closure-mutants.rst`.
* The RTL still holds release 1.0's revision and energy window behind a
  define, which no build of release 1.2 sets.
* Synthesis, the layout, flat timing and the clock tree report read the
  PDK's cell Liberty, while sign-off reads the flow platform's copy, an
  older revision. On the same lane layout and parasitics the PDK's gave the
  lane 0.41 ns less setup slack than the sign-off's (run `speed-grade-8ns`),
  so the layout closes against the more pessimistic views. Release 1.2 meets
  at 10 ns with either (run `speed-grade-10ns-pdk`).
* The lane's `mem_rdata` hold is checked in every cycle, but not with
  `test_mode` high, and its reset value only after a falling edge of
  `rst_n`, since the lane testbench never raises `test_mode` and the
  simulation's reset acts on edges (run `lane-read-hold`).
* The chip testbench's clock sets leave gaps. At 8/10 ns (core/link) the
  links cannot saturate the output link, so the pair rate and the pair FIFO
  pause are checked against the offered rate with a 0.97 pace factor. A case
  file's timestamps are absolute time only at 10 ns links, and plays as a
  copy scaled in time at other link periods. `make bench-clocks-final` runs
  each netlist from one start state, where sign-off's gate simulation uses
  four (`runs/bench-clocks.rst`).
* The sync run's case at the modules' bound catches a `SYNC_GUARD` about
  four or more cycles short at 8/8 ns (198 passes where this RTL needs about
  199), and its kept event enters 2 to 3 cycles after the guard, which
  assumes a synchronizer and edge detection of 3 cycles that the
  specification does not state (run `bench-sync-bound`).
* The chip testbench's 12 runs take about 71 s in sign-off, against the
  sign-off command's guidance of 40 s for all runs together (68 s in
  release 1.2).
* At a release of over 10,000 cells the sign-off command leaves out the
  kit's extra DRC rules; the non-release run `release-1.2-signoff` ran them
  (863 rules with density) and passed.

## Release 1.2

Release 1.2 is the design at commit c34f565 with its records. Against
release 1.1 it adds 12 clock gates at the top and 7 in each lane, builds the
top's clock tree with a skew limit, no useful skew, 150 um clusters and
clock routing on Metal4 to TopMetal1, repairs hold on the extracted routed
layout with the constraints' variation and no margin, keeps every
synchronizer first stage off the chains from the stitch on, and adds spare
clusters after the tree and repairs. It gained 24% of core power, 29% of the
top's clock network power, 325 hold buffers at the top and 71 in each lane,
and 0.04 ns at the output pins. `runs/release-1.2.rst` records the causes,
the changes, the attempts left out and the before and after tables.

## Speed grade 125 MHz (planned)

The next release is planned as a 125 MHz speed grade: `clk` and the link
clocks at 8 ns, SPI at 10 MHz and scan shift at 25 MHz, with release 1.2's
function, registers, pins, outline and cycle figures. Nothing of it is
built. The specification's section *Speed grade 125 MHz (planned)* gives the
plan, and its section *Testbench clocks* how the chip testbench runs at any
core and link period.

Run `speed-grade-8ns` timed release 1.2's final layouts at 8 ns with the
committed constraints and only the period changed (`runs/speed-grade-8ns.rst`).
Only setup at the slow corner fails, and hold meets everywhere.

| Level | Setup WNS | TNS | Failing endpoints | Worst cause |
|---|---|---|---|---|
| lane | -0.640 ns | -49.95 ns | 144 | dividers (90 endpoints) |
| top, lanes as timing views | -1.471 ns | -106.45 ns | 145 | merge pick (100 endpoints) |
| flat | -1.471 ns | -293.61 ns | 585 | merge pick |

With the PDK's cell Liberty, which synthesis, the layout and the lanes'
timing views read, the same layouts miss by 1.049 ns (lane) and 1.859 ns
(top) at 8 ns (run `speed-grade-8ns-pdk`) and meet at 10 ns (run
`speed-grade-10ns-pdk`), so the plan closes the speed grade against that
library.

The plan was reviewed by a reviewer who had no part in it, given only the
requirements and the specification, and its nine findings (G1 to G9) are
rows of `doc/design_review.rst`. Two results need a decision before the
speed grade is built:

* At 8 ns the reset value of `SYNC_GUARD` (192 cycles) no longer covers an
  event at the modules' bound across a `sync` edge, which needs 202 cycles
  (204 with 10 ns links). The plan makes a write of 240 after every reset a
  required programming step, because counting the guard in time would
  change the function. Software written for release 1.2 does not make that
  write, so the speed grade departs from release 1.2's programming.
* The output pads' settling into 10 pF at 125 MHz is estimated from the
  Liberty tables only (about 0.03 ns of early edges). A transistor-level
  simulation of the pad did not converge in two attempts and stays planned.

All 12 runs of the chip testbench pass at RTL at 10/10, 8/8 and 8/10 ns
(core/link), among them a `sync` case at the modules' bound that writes the
guard that each core period needs (runs `bench-clocks` and
`bench-sync-bound`), and on release 1.2's final chip netlist with the lanes
as RTL and as their hand-off netlist (run `bench-clocks-final-netlists`).

## Earlier releases

Release 1.1 stays reproducible from its commit: `git checkout 5e55945` and
`make signoff` in a clean checkout rebuild it, its base layout and its metal
change, and `make base-signoff` the base (records up to commit dd58129,
`runs/release-1.1-base.rst` and `runs/release-1.1-eco.rst`). Release 1.0
stays reproducible the same way from commit b493b8a (`runs/release-1.0.rst`).

## Building and testing

You need the PDK in `$PDK_ROOT` (IHP SG13G2), OpenROAD-flow-scripts'
platform in `$FLOW_HOME`, Verilator, Python 3, KLayout and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model and cases, the function checks of both levels (bench, coverage and mutants), both flows through placement with the floorplan checks and their bad-input test, the early sign-off of both levels, the four-state reset check and the chip testbench at its three clock sets |
| `make lane-signoff` | the lane to GDS and its whole sign-off run |
| `make melanite-signoff` | the chip to GDS and its whole sign-off run |
| `make signoff` | every level from a clean checkout to GDS, with the sign-off runs and the project's own checks |
| `make power-breakdown` | the power of both levels by group, from their sign-off runs, with clock, clock gate and hold cell counts |
| `make views` | the hand-off views of both levels, each read back once |
| `make bist-final`, `make scan-shift-check` | BIST and scan shift on the final netlists |
| `make melanite-flat-timing`, `make clock-tree-report` | flat timing and clock trees across the levels, the trees with and without derates |
| `make bench-clocks`, `make bench-clocks-final` | every chip testbench run at 10/10, 8/8 and 8/10 ns (core/link), on the RTL and on the final chip netlist |
| `make speed-grade-timing` | both levels' final layouts timed at `SPEED_PERIOD` (8 ns for the speed grade), every mode and corner, failing paths grouped by cause |

`.ci/run` installs what the checks use and calls `make ci`, which ends with a
line giving the number of passed and failed checks (11 to 15 minutes in a
clean checkout here, 12.1 minutes with the clock sets in a clean clone
at commit 7466fad).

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
