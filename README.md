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

The picture shows HR's routed chip (run `hr-first-pass`, drawn by
`make PART=hr runs-pictures`): the four lanes in two columns, lanes 2 and 3
mirrored, the merge, window and output link in the center column under the
north pads, the south band below them, and the empty keep-out at the
southwest core corner. Melanite-CP's chip has the same arrangement on a
smaller die (`runs/melanite/melanite_routed.png`).

## Status

Both parts come from one commit. `make signoff` in a clean checkout builds
all four levels to GDS with seal ring and fill and runs their sign-off and
every project check (`scripts/signoff_checks.txt`). Its first run at commit
e05d50e (run `release-2.0-signoff-1`) passed every sign-off check of every
level but the chips' `record`, whose rows of `runs/signoff.csv` were still
release 1.4's. The chips were then signed off again on that build with
`--record` (run `release-2.0-record`), and their figures were committed.
`make signoff` in a clean checkout at commit b2662c8 (run
`release-2.0-signoff`, 62 minutes) then passed all 21 checks, with SIGNOFF
PASS for all four levels, `record` among their 31 checks each.
The Melanite-CP levels of these runs are recorded as run `melanite-rebuild`
(`runs/melanite-rebuild.rst`) and the HR levels as run `hr-first-pass`
(`runs/hr-first-pass.rst`).

| Part | Level | Sign-off | Open (`tb/pending`) |
|---|---|---|---|
| Melanite-CP | `lane` | SIGNOFF PASS | none |
| Melanite-CP | `melanite` | SIGNOFF PASS | the three clock tree targets, core power 1.60 mW over its target, link input setup against release 1.4, hold buffers against release 1.2 |
| HR | `lane_hr` | SIGNOFF PASS | the outline goal that its locked limits lack |
| HR | `melanite_hr` | SIGNOFF PASS | the three clock tree targets, core power 1.90 mW over its target, the outline goal that its locked limits lack |

Melanite-CP release 2.0 is signed off against its unchanged limits. Its
function is release 1.4's but for `ID`, as the proof against release 1.4's
RTL shows (`make release-1.4-equiv`, `runs/release-1.4-equivalence.rst`),
and its masks are new on every layer. HR has had its first full pass;
closure and its release follow. HR's locked limits hold no outline goal,
although the outline joins the limits at RTL freeze, so it stands open in
`tb/pending` (`hr-outline-goal`) with the outlines to add.

**RTL freeze** is declared at commit b2662c8, whose `rtl/` is that of commit
96eaa20, the RTL of both sign-off runs above. A later change of `rtl/` needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are those of runs `release-2.0-signoff-1` (the lanes) and
`release-2.0-record` (the chips and the project checks) unless a row names
another run. Slacks are sign-off's, at 8 ns with the PDK's cell
Liberty, 5% OCV, 300 ps setup and 50 ps hold uncertainty and extracted
parasitics. Release 1.4's figures are from its runs `release-1.4-record` and
`release-1.4-signoff`.

| Target | Limit | Melanite-CP 2.0 | Release 1.4 | HR |
|---|---|---|---|---|
| Sign-off, modes func, bist, shift | SIGNOFF PASS at every level | PASS, both levels | PASS | PASS, both levels |
| Function of Melanite-CP | release 1.4's, `ID` revision 4 | equal to release 1.4 at revision 3, both levels | | |
| Setup, chip, slow | no failing endpoint | internal +0.056 ns, output pins +0.128 ns, link inputs +0.228 ns (open) | +0.169, +0.126, +0.253 ns | +0.091 ns |
| Hold, chip, fast | no failing endpoint | +0.063 ns | +0.062 ns | +0.056 ns |
| Setup and hold, lane | no failing endpoint | +0.430 and +0.038 ns | +0.430 and +0.038 ns | +0.380 and +0.010 ns |
| Flat timing across the levels | no failing endpoint | pass in every mode, hold +0.044 ns | pass | pass, hold +0.041 ns |
| Event to single | 17 cycles | 13 | 13 | 13 |
| Pair rate | 6 cycles a pair | 6.00 | 6.00 | 6.00 |
| BIST | 12,000 cycles | 10,265 | 10,266 | 10,266 |
| Static IR drop | lane 1%, top 2% | 0.024%, 0.458% | 0.024%, 0.453% | 0.045%, 0.637% |
| Core power, 8 ns workload, lanes traced in the chip's workload (runs `power-workload-cp`, `power-workload-hr`) | 29.5 mW (HR: 32.8 mW) | 31.10 mW (open) | | 34.70 mW (open) |
| Core power, each lane at its own sign-off run (the former method) | | 27.43 mW | 27.37 mW | 33.10 mW |
| Scan | 8 chains within 5% | 1,382 to 1,383 flops | 1,382 to 1,383 | 1,410 to 1,411 |
| Utilization, outline | core at 52% | 53.1% chip, 73.2% lane; 2,944 x 2,463 um | the same | 53.2% chip, 71.8% lane; 3,007 x 3,011 um |
| Cells at synthesis | limits' ceilings | 18,652 top, 4,950 a lane | 18,623, 4,950 | 18,691 top, 5,244 a lane |
| Chip mutants | release 1.2's 29 of 30 and 18 of 20 | 29 and 18 | 28 and 17 | 29 and 18 |
| Lane mutants | 26 of 30 and 14 of 20 | 27 and 20 | 27 and 20 | 27 and 20 |
| Coverage, chip and lane | 90% of lines and branches | chip 100% and 99.70%, lane 100% and 100% | chip 100% and 99.70% | the same as Melanite-CP |
| DRC and LVS, no waiver | clean | clean | clean | clean |
| Hold buffers at the top | fewer than release 1.2's 525 | 585 (open) | 456 | 1,032 |
| Top clock skew, slow | 0.35 ns | 0.591 ns (open) | 0.701 ns | 0.780 ns (open) |
| All registers' skew flat, slow | 0.50 ns | 0.887 ns (open) | 0.871 ns | 1.009 ns (open) |
| Latest clock arrival flat, slow | 2.6 ns | 3.169 ns (open) | 2.973 ns | 3.382 ns (open) |

Every figure above was read from a run of this repository; none rests on a
typical-only SRAM model.

## Known weaknesses

* The three clock tree targets are missed in both parts, judged on the
  derated figures. The lanes' pins arrive about 1 ns after the root and
  their registers 1.15 to 1.40 ns later, so no top register is balanced to
  them before about 2.3 ns, and the derates alone add about 0.26 ns of the
  top's skew. HR's larger die adds about 0.2 ns.
* Both parts miss their core power targets once the lanes are counted at
  the chip's workload (runs `power-workload-cp` and `power-workload-hr`): Melanite-CP by
  1.60 mW and HR by 1.90 mW. The lane's own sign-off run, by which the
  lanes were counted before, spends most of its cycles loading the
  memories, so it leaves the singles buffer, the registers and the lane's
  clock tree quiet and over-counts HR's map by its writes. HR's maps add
  3.33 mW at the workload, the plan's 3.3 mW. Smaller clock buffers in both
  levels would save about 2.1 mW in HR and 1.65 mW in Melanite-CP, by
  resizing in a timer session without a new tree or timing.
* Melanite-CP's link inputs keep +0.228 ns against release 1.4's +0.253 ns.
  The ECO's functional session repairs hold on the link pins with
  `test_mode` free, so it adds hold cells that only the shift mode's
  clock path needs, and the link clock delay of 1.0 ns (0.8 ns in release
  1.4) pays for them.
* `lane_hr` keeps only +0.010 ns of hold at the fast corner, because the
  lane's ECO repairs hold with no margin of its own.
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
* Size: 37,012 cells in all levels of Melanite-CP against about 32,000, at
  `WINDOW_DEPTH` 12; the specification's Size section gives the unit
  estimates.
* The spare cells take about 2% of the top's standard-cell area, more than
  the 1% planned, because the top's logic lies in thin strips and 150 um of
  reach takes many clusters.
* The routing step does not buffer nets over the lanes for the router's
  crosstalk aim; crosstalk and glitches are not analysed by sign-off or by
  the project.
* The chip testbench simulates the SRAMs with the project's own
  fault-injecting model; the kit's models run only in `make bist-final` and
  the scan shift.
* The chip testbench's clock sets leave gaps: at 8/10 ns the links cannot
  saturate the output link, so the pair rate and the pause are checked
  against the offered rate with a 0.97 pace factor (`runs/bench-clocks.rst`).
* At a design of over 10,000 cells the sign-off command leaves out the
  kit's extra DRC rules.
* The clean checkouts of runs `release-2.0-signoff-1` and `release-2.0-record`
  stood in a folder with no locked files beside them, so their `lock` check
  was not applicable. `signoff lock` in the working checkout passes on the
  same files.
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
| 2.0 | Melanite-CP and HR | both parts from one RTL; Melanite-CP rebuilt with release 1.4's function and `ID` revision 4 | this branch |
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
line giving the number of passed and failed checks (21 checks in 17.5
minutes in a clean clone at commit e05d50e with an empty `HOME`, run
`ci-2.0`, beside a sign-off run on the same machine).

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
