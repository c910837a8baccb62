# Melanite-CP and Melanite-CP HR

Melanite-CP is the coincidence processor of a dual-head breast PET camera, in
IHP SG13G2. Four lanes turn the digitized Anger sums of four detector modules
into calibrated singles, each with its crystal map, calibration memory and
singles buffer in SRAM. A time-ordered merge feeds a coincidence window, and
pairs from opposing heads leave on a 16-bit output link. SPI loads the
memories and settings, runs the March C- memory BIST and reads status. The
chip has eight scan chains and an 88-pad ring, and runs its core and links at
125 MHz.

Melanite-CP HR is its derivative for detector modules that need a 64 x 64
flood grid. It decodes X and Y to 6 bits, and its crystal map holds 4,096
entries in one 1024 x 64 SRAM a lane, four entries a word. Everything else is
Melanite-CP's. Both parts are built from one RTL, in which the chip-top
parameter `GRID_BITS` (5 or 6) sets every width that follows from the grid.

| Part | Levels (top modules and GDS cells) | `ID` | Grid | Map SRAM |
|---|---|---|---|---|
| Melanite-CP, release 2.0 | `lane` (placed four times), `melanite` | 0x4D430004 | 32 x 32 | `RM_IHPSG13_1P_1024x16_c2_bm_bist` |
| Melanite-CP HR, release 2.0 | `lane_hr` (placed four times), `melanite_hr` | 0x4D480001 | 64 x 64 | `RM_IHPSG13_1P_1024x64_c2_bm_bist` |

![Routed chip of Melanite-CP HR](runs/melanite_hr/melanite_hr_routed.png)

The picture shows HR's routed chip of release 2.0 (run `release-2.0`, drawn
by `make PART=hr runs-pictures`): the four lanes in two columns, lanes 2 and
3 mirrored, the merge, window and output link in the center column under
the north pads, the south band below them, and the empty keep-out at the
southwest core corner. Melanite-CP's chip has the same arrangement on a
smaller die (`runs/melanite/melanite_routed.png`).

## Status

Release 2.0 of both parts is built from commit d5a51fd. `make signoff` in a
clean clone of that commit placed beside the project builds all four levels
to GDS with seal ring and fill and runs their sign-off and every project
check (`scripts/signoff_checks.txt`). In run `release-2.0` it passed all 22
checks with SIGNOFF PASS for all four levels, the lock compared (LOCK PASS)
and HR's outline goals among the checks, and `signoff run --release` then
passed at each level. Later commits change only records and documents. The
release and its closure are recorded in `runs/release-2.0.rst`.

| Part | Level | Sign-off | Open (`tb/pending`) |
|---|---|---|---|
| Melanite-CP | `lane` | SIGNOFF PASS, release | none |
| Melanite-CP | `melanite` | SIGNOFF PASS, release | core power at the workload, the three clock tree targets, three surviving chip mutants |
| HR | `lane_hr` | SIGNOFF PASS, release | none |
| HR | `melanite_hr` | SIGNOFF PASS, release | core power at the workload, hold buffers against Melanite-CP's, the three clock tree targets, three surviving chip mutants |

Both parts are signed off against their locked limits. Melanite-CP's
function is release 1.4's but for `ID`, as the proof against release 1.4's
RTL shows (`make release-1.4-equiv`, `runs/release-1.4-equivalence.rst`).
The closure after the RTL freeze changed the layout flow and the project's
checks, not the RTL. In the flow, the layout's extraction now times the vias
and each corner's wires as sign-off does, the ECO repairs only the hold ends
that miss its margin, the routing step takes out the buffers of the router's
crosstalk aim, and the link clock delay is back to two cells.

**RTL freeze** is declared at commit b2662c8, whose `rtl/` is that of commit
96eaa20. `rtl/` has not changed since. A change of `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are those of run `release-2.0` unless a row names another run, and
equal those of run `closure-1`, whose figures `runs/signoff.csv` records.
Slacks are sign-off's, at 8 ns with the PDK's cell Liberty, 5% OCV, 300 ps
setup and 50 ps hold uncertainty and extracted parasitics. Release 1.4's
figures are from its runs `release-1.4-record` and `release-1.4-signoff`.

| Target | Limit | Melanite-CP 2.0 | Release 1.4 | HR 2.0 |
|---|---|---|---|---|
| Sign-off, modes func, bist, shift | SIGNOFF PASS at every level | PASS, both levels, and release | PASS | PASS, both levels, and release |
| Function of Melanite-CP | release 1.4's, `ID` revision 4 | equal to release 1.4 at revision 3, both levels | | |
| Setup, chip, slow | no failing endpoint | internal +0.677 ns, output pins +0.134 ns, link inputs +0.588 ns | +0.169, +0.126, +0.253 ns | +0.269, +0.128, +0.909 ns |
| Link input setup | release 1.4's +0.253 ns | +0.588 ns | +0.253 ns | +0.909 ns |
| Hold, chip, fast | no failing endpoint | +0.034 ns | +0.062 ns | +0.032 ns |
| Setup and hold, lane | no failing endpoint, hold 0.030 ns at fast | +0.430 and +0.038 ns | +0.430 and +0.038 ns | +0.380 and +0.040 ns |
| Flat timing across the levels | no failing endpoint | pass in every mode, hold +0.034 ns | pass | pass, hold +0.031 ns |
| Event to single | 17 cycles | 13 | 13 | 13 |
| Pair rate | 6 cycles a pair | 6.00 | 6.00 | 6.00 |
| BIST | 12,000 cycles | 10,265 | 10,266 | 10,266 |
| Static IR drop | lane 1%, top 2% | 0.024%, 0.462% | 0.024%, 0.453% | 0.045%, 0.626% |
| Core power, lanes at the 8 ns workload | 29.5 mW (HR: 32.8 mW) | 31.11 mW (open) | \- | 33.99 mW (open) |
| Core power, lanes at their own runs | | 27.45 mW | 27.37 mW | 32.40 mW |
| Scan | 8 chains within 5% | 1,382 to 1,383 flops | 1,382 to 1,383 | 1,410 to 1,411 |
| Utilization, outline | core at 52%; HR lane 905,000 um2, HR die 9,060,000 um2 | 53.1% chip, 74.0% lane; 2,944 x 2,463 um | 53.1%, 73.2%; the same | 53.1% chip, 72.3% lane; 920 x 979 um lane (900,855 um2), 3,007 x 3,011 um die (9,054,077 um2) |
| Cells at synthesis | limits' ceilings | 18,689 top, 4,950 a lane | 18,623, 4,950 | 18,638 top, 5,244 a lane |
| Chip mutants | release 1.2's 29 of 30 and 18 of 20 | 29 and 18 | 28 and 17 | 29 and 18 |
| Lane mutants | 26 of 30 and 14 of 20 | 27 and 20 | 27 and 20 | 27 and 20 |
| Coverage, chip and lane | 90% of lines and branches | chip 100% and 99.70%, lane 100% and 100% | chip 100% and 99.70% | the same as Melanite-CP |
| DRC and LVS, no waiver | clean | clean | clean | clean |
| Hold buffers at the top | fewer than release 1.2's 525 (HR: Melanite-CP's and what the die explains) | 283 | 456 | 343 (open) |
| Top clock skew, slow | 0.35 ns | 0.711 ns (open) | 0.701 ns | 0.750 ns (open) |
| All registers' skew flat, slow | 0.50 ns | 1.041 ns (open) | 0.871 ns | 1.076 ns (open) |
| Latest clock arrival flat, slow | 2.6 ns | 3.202 ns (open) | 2.973 ns | 3.194 ns (open) |

Core power is the chip's power less its pads. With the lanes traced in the
chip's workload (`make power-breakdown`, each lane reading its map 12.5 M
times a second) both parts miss their targets, which the former count at
each lane's own run had hidden (`runs/power-at-workload.rst`). Every figure
above was read from a run of this repository; none rests on a typical-only
SRAM model.

## Known weaknesses

* The three clock tree targets are missed in both parts, judged on the
  derated figures. The lanes' registers arrive 1.21 to 1.47 ns after the
  lane's pin, so no top register is balanced to them before about 2.5 ns,
  and the derates alone add about 0.28 ns of the top's skew. Melanite-CP's
  figures rose with the closure's layout changes (0.591 to 0.711 ns at the
  top), and which paths moved was not read.
* Both parts miss their core power targets once the lanes are counted at
  the chip's workload: Melanite-CP by 1.61 mW and HR by 1.19 mW (run
  `release-2.0`). The lane's own sign-off run, by which the lanes were
  counted before, spends most of its cycles loading the memories, so it
  leaves the singles buffer, the registers and the lane's clock tree quiet.
  A trial of smaller clock buffers (run `closure-clock-trial`) saved 0.66 mW
  at Melanite-CP's top, cost HR 124 hold buffers and left it +0.008 ns of
  hold, and was not taken. Clock gating inferred at synthesis was not tried.
* HR's top has 343 hold buffers against Melanite-CP's 283. The 60 more sit
  on the merge FIFO entries of lanes 1 and 3, whose clock structure is the
  same as in Melanite-CP, so the larger die does not explain them.
* The tops keep +0.032 ns (HR) and +0.034 ns (Melanite-CP) of hold at fast,
  since the ECO repairs hold to a margin of 0.03 ns at the ends that miss
  it and pads no other.
* The placement step's setup repair, aimed at output ports that close only
  once the clock tree's output branch exists, keeps its result when it ties
  with the start and takes it back otherwise. That choice moved the
  internal setup by up to 0.8 ns between releases with no flow file
  changed, and the flow does not yet fix it.
* Three chip mutants survive in both parts (runs `mutants-2.0-cp` and
  `mutants-2.0-hr`, `runs/closure-mutants-2.0.rst`), and no test within the
  interface can catch them at the RTL. The test clock input of link
  receiver 3's clock multiplexer stuck at 0 acts only in test mode, where
  `LINK_CTRL` keeps its reset value and no receiver takes a frame. The SPI
  write address hold loaded at every edge but the write's differs only
  from the next rising edge of `spi_sclk`, at least 100 ns after the 56th,
  when the core has taken the address. Neither has a proof. `fwd_epoch`
  loaded in every cycle is proved to change no output of the merge and
  window with `test_mode` at 0 (`make mutant-proof`), and test mode rests
  on the argument.
* In test mode the SPI shift logic runs on `clk`, so no register can be
  written over SPI, and the chip testbench's test-mode step only checks
  that every output stays idle and known.
* The chip testbench's twelve runs take about 90 s in sign-off, against the
  sign-off command's guidance of 40 s for all runs together. Loading the
  maps over SPI takes 8.9 ms of the 24 ms simulated.
* The equivalence proof against release 1.4 compares synthesized netlists
  one way (every start of the new netlist behaves as some start of release
  1.4's), with six clocks at the chip, so glitches and crossings are not
  checked there, and release 1.4's netlists are rebuilt with today's
  synthesis script.
* The output window keeps about 0.03 ns of setup at slow once the output
  pad's settling at 125 MHz is counted (run `pad-settling-125` on release
  1.3's layout). That simulation covers only the pad's output stage at the
  slow corner, without its first stages, diodes, package and board.
* Size: 37,038 cells in all levels of Melanite-CP against about 32,000, at
  `WINDOW_DEPTH` 12; the specification's Size section gives the unit
  estimates.
* The spare cells take about 2% of the top's standard-cell area, more than
  the 1% planned, because the top's logic lies in thin strips and 150 um of
  reach takes many clusters.
* The routing step takes out the buffers that the router adds for its own
  crosstalk aim over the lanes; crosstalk and glitches are not analysed by
  sign-off or by the project.
* The chip testbench simulates the SRAMs with the project's own
  fault-injecting model; the kit's models run only in `make bist-final` and
  the scan shift.
* The chip testbench's clock sets leave gaps: at 8/10 ns the links cannot
  saturate the output link, so the pair rate and the pause are checked
  against the offered rate with a 0.97 pace factor (`runs/bench-clocks.rst`).
* At a design of over 10,000 cells the sign-off command leaves out the
  kit's extra DRC rules.
* The hand-off SDF has not been used in a gate-level simulation. The SPEF
  of the three corners differ only by the capacitance scale of each corner,
  because the flow's extraction rules hold one process corner. The router's own SDF differs
  from OpenSTA's in many timing checks (`tools/README.rst`), and which of
  the two is nearer the sign-off's was not measured.
* `make release-1.4-equiv` takes release 1.4's RTL from the repository's
  history, so it runs in `make signoff` and stops with a message in a
  checkout without that history.

## Releases

| Release | Part | What it is | Builds from |
|---|---|---|---|
| 2.0 | Melanite-CP and HR | both parts from one RTL; Melanite-CP rebuilt with release 1.4's function and `ID` revision 4, HR's first release | commit d5a51fd |
| 1.4 | Melanite-CP | `SYNC_GUARD` reset 240 and `ID` revision 3, in metal only on release 1.3 | commit a36c2d7 |
| 1.3 | Melanite-CP | the 125 MHz speed grade, a new layout on all layers | commit fce9a0d |
| 1.2 | Melanite-CP | a new layout on all layers with release 1.1's function, for power, at 100 MHz | commit c34f565 |
| 1.1 | Melanite-CP | a metal change on release 1.0's layout with spare cells | commit 5e55945 |
| 1.0 | Melanite-CP | the first layout, at 100 MHz | commit b493b8a |

Release 1.3's database, and the metal change of release 1.4 on it, can't be
rebuilt from release 2.0's RTL, so each earlier release builds from its own
commit with `make signoff` in a clean checkout (release 1.1 also with
`make base-signoff` for its base layout). Their sign-off's `lock` check
compares the project's files with the locked ones beside the checkout,
which now hold release 2.0's limits, those of `lane_hr` and `melanite_hr`
among them, so it fails on that alone, and every other check runs as it
did.

## Building and testing

You need the PDK in `$PDK_ROOT` (IHP SG13G2), OpenROAD-flow-scripts'
platform in `$FLOW_HOME`, Verilator, Python 3, KLayout and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

Every level target takes `PART=cp` (the default, Melanite-CP) or `PART=hr`,
and builds in `build/LEVEL` from the level's own settings in `flow/lane/` or
`flow/melanite/`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model and cases of both parts, the function checks of all four levels (lock, design, bench, coverage and mutants), every level's flow through placement with its equivalence checks, floorplan check and early sign-off, the floorplan check's bad-input test, the four-state reset check, the merge check, the chip testbench at its three clock sets, the idle expiry sweep, the mutant tests and the mutant proof |
| `make signoff` | every level of both parts from a clean checkout to GDS, their sign-off runs and every project check (`scripts/signoff_checks.txt`) |
| `make PART=hr lane-signoff`, `make PART=hr melanite-signoff` | a level's whole sign-off run (`SIGNOFF_FLAGS=--record` renews its row of `runs/signoff.csv`) |
| `make PART=hr melanite-gds` | the chip to GDS with its lanes, seal ring and fill |
| `make release-1.4-equiv` | Melanite-CP's lane and chip top, at revision 3, proved equal to release 1.4's RTL from commit 766ed78 with its patch |
| `make power-breakdown` | the power of both levels by group from their sign-off runs, and the core power with each lane traced in the chip's workload on the final netlists beside the former figure |
| `make views`, `make views PART=hr` | the hand-off views of both levels of one part (GDS, DEF, LEF, Liberty, netlist, SPEF, SDF and SDC), each read back once, and the read-back's bad-input test; `make signoff` builds both parts' |
| `make bist-final`, `make scan-shift-check` | BIST and scan shift on the final netlists |
| `make melanite-flat-timing`, `make clock-tree-report` | flat timing and clock trees across the levels |
| `make bench-clocks`, `make bench-clocks-final` | every chip testbench run at 10/10, 8/8 and 8/10 ns (core/link), on the RTL and on the final chip netlist |
| `make merge-check`, `make merge-check-kill` | the merge's unit testbench, and the same on a copy whose entries are cleared at their pop, which must fail |
| `make mutant-tests`, `make mutant-tests-kill` | the BIST start sweep and the link receiver resets alone, and each on its mutant, which must fail |
| `make mutant-proof`, `make mutant-proof-kill` | the merge and window with `fwd_epoch` loaded in every cycle proved equal to the design from reset with `test_mode` at 0, and the same proof on an inverted epoch tag, which must fail |
| `make idle-expiry` | the coincidence window's idle expiry swept cycle by cycle at 8 and 10 ns |
| `make speed-grade-timing` | both levels' final layouts timed at `SPEED_PERIOD`, every mode and corner, paths grouped by cause |
| `make pad-settling` | a transistor-level simulation of the output pad's last stage into 10 pF, outside CI |

`.ci/run` installs what the checks use and calls `make ci`, which ends with a
line giving the number of passed and failed checks (22 checks in 16.5
minutes in a clean clone at commit d5a51fd with an empty `HOME`, run
`ci-2.0-closure`, beside a sign-off run on the same machine).

## Documents

* `doc/specification.rst`: the function of both parts, formats, clocks,
  resets, size, floorplans, power grid, BIST and scan.
* `doc/interface.rst`: pins, pad order, SPI protocol, registers, the BIST
  sequence, lane ports and the outcome wherever requests meet.
* `doc/design_review.rst`: the review findings and the test or run that
  covers each.
* `doc/integration.rst`: hand-off views, supplies, pin timing, reset and
  sync, the keep-out, and scan and BIST on a tester.
* `runs/`: the run table (`runs.csv`), a record of each run that decided
  something, and short report excerpts.
