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

The picture shows HR's routed chip of the main branch (run `sync-repair-2`,
drawn by `make PART=hr runs-pictures`): the four lanes in two columns, lanes 2 and
3 mirrored, the merge, window and output link in the center column under
the north pads, the south band below them, and the empty keep-out at the
southwest core corner. Melanite-CP's chip has the same arrangement on a
smaller die (`runs/melanite/melanite_routed.png`).

## Status

The main branch holds release 2.0 with one repair of function: two rising
edges of `sync` close together no longer let old singles through (commit
0a0d475, `runs/sync-repair.rst`). The merge now judges a single old by its
arrival stamp against the end of the latest guard time, and forgets the last
single forwarded at each edge. The lanes did not change, and both tops were
laid out again. `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
commit 6cd9cdc placed beside the project built all four levels to GDS with
seal ring and fill and ran their sign-off and every project check (run
`sync-repair-2`): all 22 checks passed in 106 minutes, with SIGNOFF PASS for
all four levels and the lock compared (LOCK PASS). Its figures went into
`runs/signoff.csv`, and later commits change only records, documents and the
path grouping of `make speed-grade-timing`, which no longer counts the
lanes' unconnected epoch tag pins as unannotated. No release has been made
of this state: release 2.0 (commit d5a51fd, `runs/release-2.0.rst`) is the
last one, and the main branch reads release 2.0's `ID`.

| Part | Level | Sign-off | Open (`tb/pending`) |
|---|---|---|---|
| Melanite-CP | `lane` | SIGNOFF PASS | none |
| Melanite-CP | `melanite` | SIGNOFF PASS | core power at the workload, the three clock tree targets, four surviving chip mutants (28 of 30 in class all) |
| HR | `lane_hr` | SIGNOFF PASS | none |
| HR | `melanite_hr` | SIGNOFF PASS | core power at the workload, hold buffers against Melanite-CP's, the three clock tree targets, five surviving chip mutants |

Both parts are signed off against their locked limits. Melanite-CP's
function is release 1.4's but for `ID` and the repair of close `sync` edges,
as the proof against release 1.4's RTL with the repair's patch applied
shows (`make release-1.4-equiv`). With edges further apart than the guard
time and the time that singles wait in the core, every output is release
1.4's.

**RTL freeze** is declared at commit b2662c8, whose `rtl/` is that of commit
96eaa20. `rtl/` has changed since only at commit 0a0d475, for the failing
cases of close `sync` edges (*Melanite-CP design review*, section Sync
spacing review). A change of `rtl/` needs a reason from a report, a review
or a failing test, named in its commit.

## Targets and results

Figures are those of run `sync-repair-2` unless a row names another run, and
`runs/signoff.csv` records them. Slacks are sign-off's, at 8 ns with the
PDK's cell Liberty, 5% OCV, 300 ps setup and 50 ps hold uncertainty and
extracted parasitics. Release 2.0's figures are those of run `release-2.0`
(`runs/release-2.0.rst`), and release 1.4's those of its runs
`release-1.4-record` and `release-1.4-signoff`.

| Target | Limit | Melanite-CP | HR | Release 2.0, CP and HR | Release 1.4 |
|---|---|---|---|---|---|
| Sign-off, modes func, bist, shift | SIGNOFF PASS at every level | PASS, both levels | PASS, both levels | PASS, and release | PASS |
| Function of Melanite-CP | release 1.4's with the repair of close `sync` edges, `ID` revision 4 | equal to release 1.4 with the repair, at revision 3 | | release 1.4's | |
| Setup, chip, slow | no failing endpoint | internal +0.485 ns, output pins +0.106 ns, link inputs +0.613 ns | +0.757, +0.119, +0.886 ns | +0.677, +0.134, +0.588; +0.269, +0.128, +0.909 ns | +0.169, +0.126, +0.253 ns |
| Link input setup | release 1.4's +0.253 ns | +0.613 ns | +0.886 ns | +0.588 and +0.909 ns | +0.253 ns |
| Hold, chip, fast | no failing endpoint | +0.055 ns | +0.037 ns | +0.034 and +0.032 ns | +0.062 ns |
| Setup and hold, lane | no failing endpoint, hold 0.030 ns at fast | +0.430 and +0.038 ns | +0.380 and +0.040 ns | the same | +0.430 and +0.038 ns |
| Flat timing across the levels | no failing endpoint | pass in every mode, hold +0.043 ns | pass, hold +0.044 ns | pass, hold +0.034 and +0.031 ns | pass |
| Event to single | 17 cycles | 13 | 13 | 13 | 13 |
| Pair rate | 6 cycles a pair | 6.00 | 6.00 | 6.00 | 6.00 |
| BIST | 12,000 cycles | 10,265 | 10,266 | 10,265 and 10,266 | 10,266 |
| Static IR drop | lane 1%, top 2% | 0.024%, 0.504% | 0.045%, 0.637% | 0.462% and 0.626% at the top | 0.024%, 0.453% |
| Core power, lanes at the 8 ns workload | 29.5 mW (HR: 32.8 mW) | 31.23 mW (open) | 34.20 mW (open) | 31.11 and 33.99 mW | \- |
| Core power, lanes at their own runs | | 27.57 mW | 32.61 mW | 27.45 and 32.40 mW | 27.37 mW |
| Scan | 8 chains within 5% | 1,381 to 1,382 flops | 1,409 to 1,410 | 1,382 to 1,383 and 1,410 to 1,411 | 1,382 to 1,383 |
| Utilization, outline | core at 52%; HR lane 905,000 um2, HR die 9,060,000 um2 | 53.1% chip, 74.0% lane; 2,944 x 2,463 um | 53.1% chip, 72.3% lane; 920 x 979 um lane (900,855 um2), 3,007 x 3,011 um die (9,054,077 um2) | the same | 53.1%, 73.2% |
| Cells at synthesis | limits' ceilings | 18,892 top, 4,950 a lane | 18,924 top, 5,244 a lane | 18,689 and 18,638 top | 18,623, 4,950 |
| Chip mutants | release 1.2's 29 of 30 and 18 of 20 | 28 and 18 (open) | 27 and 18 (open) | 29 and 18 | 28 and 17 |
| Lane mutants | 26 of 30 and 14 of 20 | 27 and 20 | 27 and 20 | 27 and 20 | 27 and 20 |
| Coverage, chip and lane | 90% of lines and branches | chip 100% and 99.71%, lane 100% and 100% | the same | the same | chip 100% and 99.70% |
| DRC and LVS, no waiver | clean | clean | clean | clean | clean |
| Hold buffers at the top | fewer than release 1.2's 525 (HR: Melanite-CP's and what the die explains) | 270 | 365 (open) | 283 and 343 | 456 |
| Top clock skew, slow | 0.35 ns | 0.755 ns (open) | 0.752 ns (open) | 0.711 and 0.750 ns | 0.701 ns |
| All registers' skew flat, slow | 0.50 ns | 0.880 ns (open) | 1.143 ns (open) | 1.041 and 1.076 ns | 0.871 ns |
| Latest clock arrival flat, slow | 2.6 ns | 3.068 ns (open) | 3.210 ns (open) | 3.202 and 3.194 ns | 2.973 ns |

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
  and the derates alone add about 0.28 ns of the top's skew. The figures
  move by up to 0.16 ns from one top layout to the next (run
  `sync-repair-2` against `release-2.0`), and which paths moved was not
  read.
* Both parts miss their core power targets once the lanes are counted at
  the chip's workload: Melanite-CP by 1.73 mW and HR by 1.40 mW (run
  `sync-repair-2`; 1.61 and 1.19 mW in run `release-2.0`). The lane's own sign-off run, by which the lanes were
  counted before, spends most of its cycles loading the memories, so it
  leaves the singles buffer, the registers and the lane's clock tree quiet.
  A trial of smaller clock buffers (run `closure-clock-trial`) saved 0.66 mW
  at Melanite-CP's top, cost HR 124 hold buffers and left it +0.008 ns of
  hold, and was not taken. Clock gating inferred at synthesis was not tried.
* HR's top has 365 hold buffers against Melanite-CP's 270 (run
  `sync-repair-2`). In release 2.0's layouts (343 against 283) the 60 more
  sat on the merge FIFO entries of lanes 1 and 3, whose clock structure is
  the same as in Melanite-CP, so the larger die does not explain them.
  Where the difference lies in the new layouts was not read.
* The tops keep +0.037 ns (HR) and +0.055 ns (Melanite-CP) of hold at fast,
  since the ECO repairs hold to a margin of 0.03 ns at the ends that miss
  it and pads no other.
* The placement step's setup repair, aimed at output ports that close only
  once the clock tree's output branch exists, keeps its result when it ties
  with the start and takes it back otherwise. That choice moved the
  internal setup by up to 0.8 ns between releases with no flow file
  changed, and the flow does not yet fix it.
* Four chip mutants survive in both parts, and a fifth in HR (run
  `sync-repair-2`, `tb/pending`). Four change no output that the interface
  lets a test see. The test clock input of link receiver 3's clock
  multiplexer stuck at 0 acts only in test mode, where `LINK_CTRL` keeps its
  reset value and no receiver takes a frame. The SPI write address hold
  loaded at every edge but the write's differs only from the next rising
  edge of `spi_sclk`, at least 100 ns after the 56th, when the core has
  taken the address. Neither has a proof. `fwd_epoch` loaded in every cycle
  and bit 3 of `fwd_single` inverted on its hold path are proved to change
  no output of the merge and window with `test_mode` at 0 (`make
  mutant-proof`), and test mode rests on the argument. The fifth, in HR,
  leaves lane 2's singles buffer BIST pin enable without a reset: the reset
  run catches it in Melanite-CP's draw, but in HR only one of six random
  start states tried disturbs the buffer, and no test shows it from every
  start. The chip draws thus stay under release 1.2's 29 of 30.
* The merge judges a single old by its 16-bit arrival stamp against a mark
  kept for 32,767 cycles after the latest guard time. That holds while a
  single leaves the merge within about 17,700 cycles of entering, which the
  modules' bound gives. Modules that break their bound by far could keep a
  single longer, and it would then be judged by a wrapped stamp.
* The main branch reads release 2.0's `ID` (revision 4 in Melanite-CP, 1 in
  HR), so software cannot tell a part with the repair of close `sync` edges
  from release 2.0.
* The close-edge cases of the chip testbench build no backlog at 8/10 ns,
  where the links cannot fill the singles buffers, so there they check only
  the singles in flight. Their bounds of at most 4 singles cleared at an
  edge and pairs up to 10 cycles after it are the bench's own, not figures
  of the specification.
* In test mode the SPI shift logic runs on `clk`, so no register can be
  written over SPI, and the chip testbench's test-mode step only checks
  that every output stays idle and known.
* The chip testbench's twelve runs took 143 s in sign-off (run
  `sync-repair-2`), against the sign-off command's guidance of 40 s for all
  runs together. Loading the maps over SPI takes 8.9 ms of the 24 ms
  simulated before the close-edge cases were added.
* The equivalence proof against release 1.4 compares synthesized netlists
  one way (every start of the new netlist behaves as some start of release
  1.4's), with six clocks at the chip, so glitches and crossings are not
  checked there, and release 1.4's netlists are rebuilt with today's
  synthesis script.
* The output window keeps about 0.03 ns of setup at slow once the output
  pad's settling at 125 MHz is counted (run `pad-settling-125` on release
  1.3's layout). The pad's rising edge came 0.100 ns early there, so
  Melanite-CP's +0.106 ns at the output pins in run `sync-repair-2` would
  keep about 0.006 ns, and HR's +0.119 ns about 0.019 ns; the settling was
  not simulated on these layouts. That simulation covers only the pad's
  output stage at the slow corner, without its first stages, diodes,
  package and board.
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

Releases 1.0 to 2.0 let old singles through when two rising edges of `sync`
come close together. The main branch repairs that and has not been released
(see Status).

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
| `make release-1.4-equiv` | Melanite-CP's lane proved equal to release 1.4's RTL from commit 766ed78 with its patch, and the chip top at revision 3 equal to the same with the repair of close `sync` edges (`flow/equiv_release_1_4/sync-repair.patch`) |
| `make power-breakdown` | the power of both levels by group from their sign-off runs, and the core power with each lane traced in the chip's workload on the final netlists beside the former figure |
| `make views`, `make views PART=hr` | the hand-off views of both levels of one part (GDS, DEF, LEF, Liberty, netlist, SPEF, SDF and SDC), each read back once, and the read-back's bad-input test; `make signoff` builds both parts' |
| `make bist-final`, `make scan-shift-check` | BIST and scan shift on the final netlists |
| `make melanite-flat-timing`, `make clock-tree-report` | flat timing and clock trees across the levels |
| `make bench-clocks`, `make bench-clocks-final` | every chip testbench run at 10/10, 8/8 and 8/10 ns (core/link), on the RTL and on the final chip netlist |
| `make merge-check`, `make merge-check-kill` | the merge's unit testbench, and the same on a copy whose entries are cleared at their pop, which must fail |
| `make mutant-tests`, `make mutant-tests-kill` | the BIST start sweep and the link receiver resets alone, and each on its mutant, which must fail |
| `make mutant-proof`, `make mutant-proof-kill` | the merge and window with `fwd_epoch` loaded in every cycle, and with bit 3 of `fwd_single` inverted on its hold path, each proved equal to the design from reset with `test_mode` at 0, and the same proof on an inverted epoch tag, which must fail |
| `make idle-expiry` | the coincidence window's idle expiry swept cycle by cycle at 8 and 10 ns |
| `make speed-grade-timing` | both levels' final layouts timed at `SPEED_PERIOD`, every mode and corner, paths grouped by cause |
| `make pad-settling` | a transistor-level simulation of the output pad's last stage into 10 pF, outside CI |

`.ci/run` installs what the checks use and calls `make ci`, which ends with a
line giving the number of passed and failed checks (22 checks in 30
minutes in a clean clone at commit 6cd9cdc with an empty `HOME`, run
`ci-sync-repair`, beside a sign-off run and other jobs on the same machine;
16.5 minutes in run `ci-2.0-closure` before the close-edge cases).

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
