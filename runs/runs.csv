run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
trial-1,lane,place,0.360,0.000,-0.679,,,101883,"trial synthesis 4,752 logic cells; placed at the slow corner with ideal clock; hold shown before the tree, into the buffer A_DIN pins"
trial-1,melanite,place,-4.117,-69.880,0.476,,,1661391,"trial synthesis 17,662 logic cells at WINDOW_DEPTH 12 (18,520 at 16); internal paths +1.606 ns; out_* ports fail only with ideal clocks before the tree"
lane-first-pass-1,lane,route,0.990,0.000,0.030,1,0,135790,"sign-off FAIL on record alone (runs/signoff.csv had no row); hold 0.030 ns at fast into the map's A_ADDR[6]"
lane-first-pass-2,lane,eco,0.990,0.000,0.077,,0,136514,"SIGNOFF PASS; hold repair at fast with a 0.05 ns margin: 101 buffers, 5 resizes; figures recorded, then compared (31 passed)"
lane-first-pass-3,lane,eco,0.990,0.000,0.052,,0,137325,"sign-off FAIL on frozen:clock_tree; 205 input diodes legalized with all cells free moved 6 clock buffers"
lane-first-pass-4,lane,eco,0.990,0.000,0.052,,0,137325,"SIGNOFF PASS; input diodes and hold buffers legalized with the other cells locked, figures recorded"
lane-first-pass-5,lane,eco,0.990,0.000,0.052,,0,137325,"SIGNOFF PASS, 31 passed, with the record compared against run 4; no pending row"
melanite-first-pass-1,melanite,route,,,,37,5419,,"window region at a density of 0.55; all router markers inside it; not extracted"
melanite-first-pass-2,melanite,route,,,,630,,,"window region at 0.35 across the centre column; global route stopped, up to 437% at lane 2's pin edge"
melanite-first-pass-3,melanite,eco,-0.025,-0.036,0.039,0,0,658273,"sign-off layout,timing,logic: 2 window to pair FIFO ends miss setup at slow; shift hold met after a shift-mode ECO"
melanite-first-pass-4,melanite,eco,-0.033,-0.052,0.038,0,7,658570,"sign-off with decks: LVS 21 of 21, DRC only density rules (7); flat timing WNS -0.231 ns at slow"
melanite-second-round-1,melanite,eco,0.026,0.000,0.023,,0,658486,"output pad flops out of the scan swap, IOVDD and IOVSS pins on their pads, power workload at SPI 100 ns; sign-off layout,timing,logic,project: setup and grid met, power 58.25 mW with the lanes by Liberty, IR 0.20%; scan shift 25 passed; flat timing WNS -0.182 ns at slow"
melanite-second-round-2,melanite,eco,-0.182,-11.078,,,,,"trial on a copy: setup repair on the layout's own extraction with a 0.3 ns margin changed no cell; removing 332 buffers on those paths left -4.88 ns; not taken into the flow"
melanite-round-3,melanite,eco,0.018,0.000,0.057,0,,,"pair assembled one cycle after the window compare (RTL); sign-off slack in func, bist and shift at three corners passes, worst setup on the output window (out_data[14]); flat timing passes every mode and corner (worst setup 0.006 ns); decks not run"
fill-1,lane,gds,0.990,0.000,0.052,,0,137325,"SIGNOFF PASS on the filled GDS (30 passed): Metal1 to Metal5 fill outside the SRAMs, Activ and GatPoly outside cells; figures recorded again for power_mw (3.109 against 2.681 mW, random event stream workload)"
fill-2,melanite,gds,,,,,0,,"own fill in the lanes and the top in place of the kit's filler; DRC alone passes all 863 rules (before: AFil.g, GFil.g, M2.j and M2Fil.h to M5Fil.h with 35 markers); Activ 38.22%, GatPoly 16.06%, Metal2 42.53%"
melanite-final-1,melanite,eco,0.018,0.000,0.057,0,0,652970,"whole chip sign-off with --record on the filled GDS: 27 passed (DRC 863 rules, LVS, slack in all modes and corners, gatesim, coverage, levels), open mutants 76.7%, equiv and rtl on the rewired lane scan inputs; record failed only on its now removed pending row; IR 0.32%, power 70.3 mW"
closure-chains-1,melanite,eco,,,,,,,"chains in the RTL's order (pad, lane half chain, top segment, output multiplexer); equiv and rtl pass at all 824 macro inputs and 5,461 registers; decks and slack not run"
closure-timing-1,melanite,eco,0.083,0.000,-0.064,0,,665260,"after the chain order and the supply-pad straps: hold misses at the fast corner on pair FIFO scan paths between gated branches (17 endpoints); DRC read Slt.c.TM1 and Slt.c.TM2 on the pad straps"
closure-timing-2,melanite,eco,0.083,0.000,-0.007,0,,,"fast-corner hold sessions at a 0.06 ns margin: 410 + 44 hold buffers, 2 endpoints still miss"
closure-timing-3,melanite,eco,0.083,0.000,-0.007,0,,,"margin 0.09 ns: 424 + 38 hold buffers, the same path misses; the flow's timer reads it at +0.108 ns without the 5% on-chip variation"
closure-timing-4,melanite,eco,0.080,0.000,0.020,0,,684970,"margin 0.15 ns: slack passes with 1,932 + 190 hold buffers, routed utilization 55.6% over the floorplan check's 52% +- 3"
closure-timing-5,melanite,eco,-0.053,-0.198,0.076,0,,,"slot-split straps and margin 0.12 ns: the output branch's two sides sized buf_4 and buf_8, output setup misses on out_data[8]"
closure-timing-6,melanite,eco,0.147,0.000,0.081,0,,667410,"segments grouped by clock net, output branch all buf_8, core widened by 34 sites: slack, electrical and routing pass, utilization 54.8%; flat timing then read -0.027 ns on the window compare chain"
closure-timing-7,melanite,eco,0.146,0.000,0.078,0,0,665800,"edge buffers removed from paths under 0.4 ns: flat timing passes in every mode and corner (+0.041 ns setup, +0.054 ns hold)"
closure-grid-1,melanite,eco,,,,,,,"Metal5 straps removed from the same layout: IR 0.470% VDD, 0.436% VSS at 70.35 mW"
closure-grid-2,melanite,eco,,,,,,,"with the Metal5 straps: IR 0.469% VDD, 0.425% VSS at 70.58 mW; 30 supply joints as sources"
closure-signoff-1,lane,gds,0.990,0.000,0.052,,0,137325,"make signoff in a clean checkout at b493b8a: SIGNOFF PASS (32 checks)"
closure-signoff-1,melanite,gds,0.146,0.000,0.078,0,0,665800,"make signoff in a clean checkout at b493b8a: 31 checks pass, SIGNOFF FAIL on the record check alone (wire length +6%, excepted endpoints, two new figures); the project's 9 checks pass"
closure-record-1,melanite,gds,,,,,,,"--record --only bench,routing,exceptions and then size,placement,macros,parasitics,slack,power,ir,constrained,clocks on the same build"
release-1.0,lane,gds,0.990,0.000,0.052,,0,137325,"signoff run --release: SIGNOFF PASS (32 checks)"
release-1.0,melanite,gds,0.146,0.000,0.078,0,0,665800,"signoff run --release on the build of closure-signoff-1 with the recorded figures: SIGNOFF PASS (32 checks; DRC without the kit's extra rules at a release of over 10,000 cells)"
closure-signoff-2,lane,gds,0.990,0.000,0.052,,0,137325,"make signoff in a new clean checkout at b090f8f: SIGNOFF PASS (32 checks)"
closure-signoff-2,melanite,gds,0.146,0.000,0.078,0,0,665800,"make signoff in a new clean checkout at b090f8f with the recorded figures: SIGNOFF PASS (32 checks), the project's 8 checks pass, every figure equal to closure-signoff-1"
release-1.1-base,melanite,gds,0.096,0.000,0.076,,0,599390,"base of release 1.1 (release 1.0's function with 73 spare clusters), working build at 99b56aa: 31 checks pass, the record check failed on figures of the layout before; routing step keeps repair_design's resizing and drops its 9,174 buffers; flat timing +0.081/+0.047 ns"
release-1.1-eco,melanite,gds,0.096,0.000,0.076,,0,599390,"metal change on the base, working build at 99b56aa: SIGNOFF PASS (32 checks) with --record; frozen: placement and base layers unchanged, cells_moved 0, nets_rerouted 90; masks Metal1-Metal5 and Via1-Via4 differ"
release-1.1-signoff,lane,gds,1.189,0.000,0.058,,0,138996,"make signoff in a clean checkout at 5e55945: SIGNOFF PASS (32 checks), 13 spare clusters"
release-1.1-signoff,melanite,gds,0.096,0.000,0.076,,0,599390,"make signoff in a clean checkout at 5e55945 (31 min): SIGNOFF PASS (33 checks, frozen against the base), all 12 project checks pass"
release-1.1-base-signoff,lane,gds,1.189,0.000,0.058,,0,138996,"make base-signoff at 5e55945: SIGNOFF PASS (32 checks)"
release-1.1-base-signoff,melanite,gds,0.096,0.000,0.076,,0,599390,"make base-signoff at 5e55945: SIGNOFF PASS (32 checks), scan shift on the base netlist passes"
release-1.1,lane,gds,1.189,0.000,0.058,,0,138996,"signoff run --release on the build of release-1.1-signoff: SIGNOFF PASS (32 checks)"
release-1.1,melanite,gds,0.096,0.000,0.076,,0,599390,"signoff run --release on the build of release-1.1-signoff: SIGNOFF PASS (33 checks, frozen, 10 planted faults caught; DRC without the kit's extra rules at a release of over 10,000 cells)"
release-1.2-record,lane,gds,1.367,0.000,0.038,,0,140821,"working build of the design at c34f565, signoff run --record: SIGNOFF PASS (31 checks); 24 clock gates, 28 hold buffers; power 2.234 mW (3.058 in release 1.1); mutants 26 of 30 and 20 of 20"
release-1.2-record,melanite,gds,0.138,0.000,0.065,,0,579955,"working build of the design at c34f565, signoff run --record: SIGNOFF PASS (31 checks), project checks 10 passed; power 63.16 mW, core 21.48 mW, top clock network 4.13 mW; 1,218 clock buffers, 525 hold buffers; internal setup +0.529 ns; top clock skew 0.733 ns, flat 0.951 ns"
release-1.2-signoff,lane,gds,1.367,0.000,0.038,,0,140821,"make signoff in a clean checkout at c34f565: SIGNOFF PASS (32 checks, record among them); figures as release-1.2-record"
release-1.2-signoff,melanite,gds,0.138,0.000,0.065,,0,579955,"make signoff in a clean checkout at c34f565 (41.5 min): SIGNOFF PASS (32 checks), 12 of 12 checks passed; power breakdown and clock tree report equal to release-1.2-record"
release-1.2,lane,gds,1.367,0.000,0.038,,0,140821,"signoff run --release on the build of release-1.2-signoff: SIGNOFF PASS (32 checks)"
release-1.2,melanite,gds,0.138,0.000,0.065,,0,579955,"signoff run --release on the build of release-1.2-signoff: SIGNOFF PASS (32 checks, 9 planted faults caught; DRC without the kit's extra rules at a release of over 10,000 cells)"
release-1.2-clock-nominal,melanite,gds,,,,,,,"make clock-tree-report on the build of release-1.2-signoff with the skew without derates beside the derated figure: top registers' skew 0.733 derated and 0.465 nominal, all registers flat 0.951 and 0.694, latest arrival flat 3.059 and 2.913 ns at slow; derated figures equal to release-1.2-record"
lane-read-hold,lane,rtl,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on the lane testbench with mem_rdata checked in every cycle: mutants 27 of 30 and 20 of 20 (release 1.2: 26 and 20), lines 295 of 295, branches 58 of 58, all ten runs also passing at 8 ns"
speed-grade-8ns,lane,gds,-0.640,-49.945,0.048,,,140821,"release 1.2's final lane timed at 8 ns (make speed-grade-timing), no layout change: setup fails only at slow, 144 endpoints (dividers 90, map reads 15, boundary 36, gain multiply 3); hold met"
speed-grade-8ns,melanite,gds,-1.471,-106.454,0.065,,,579955,"release 1.2's final chip timed at 8 ns with the lanes' 10 ns timing views: setup fails only at slow, 145 endpoints (merge 100 at -1.471, link inputs 34, pair FIFO to CRC 8 at -1.385); flat -1.471 ns, TNS -293.607 ns, 585 endpoints; hold met; the lanes' views carry a 9.050 ns minimum period"
bench-clocks,melanite,rtl,,,,,,,"make bench-clocks: the 12 runs of design.json at 10/10, 8/8 and 8/10 ns (core/link), 36 of 36 passed; the same 36 on release 1.2's final chip netlist passed; chip mutants 29 of 30 and 18 of 20, coverage unchanged"
bench-sync-bound,melanite,rtl,,,,,,,"chip testbench at 636143a: the sync run drops events at the modules' bound across a sync edge at 10/10, 8/8 and 8/10 ns with SYNC_GUARD 192, 240 and 240 (needs 164, 202, 204 cycles); fails with 192 kept at 8 ns; make bench-clocks 36 of 36; mutants 29 of 30 and 18 of 20"
bench-clocks-final-netlists,melanite,gds,,,,,,,"make bench-clocks-final at 636143a on release 1.2's final chip netlist: 36 of 36 passed with the lanes as RTL and 36 of 36 with the lanes' hand-off netlist"
speed-grade-8ns-pdk,melanite,gds,-1.859,-140.626,0.062,,,579955,"make speed-grade-timing at 8 ns with the PDK's cell Liberty in place of the platform's copy: lane -1.049 ns at 159 endpoints, top -1.859 ns at 148, flat 616; the lanes' 9.050 ns minimum period is 8 ns less the lane's worst slack with these cells; hold met"
speed-grade-10ns-pdk,melanite,gds,0.130,0.000,0.041,,,579955,"make speed-grade-timing at 10 ns with the PDK's cell Liberty: release 1.2 meets setup and hold at every level, mode and corner (lane +0.951 ns, top and flat +0.130 ns, hold +0.041 ns)"
release-1.2-bench-signoff,lane,gds,1.367,0.000,0.038,,0,140821,"make signoff in a clean checkout at 7466fad, release 1.2 with the new testbenches: SIGNOFF PASS (32 checks), figures as release-1.2-record; mutants 27 of 30 and 20 of 20"
release-1.2-bench-signoff,melanite,gds,0.138,0.000,0.065,,0,579955,"make signoff in a clean checkout at 7466fad (44.3 min): SIGNOFF PASS (32 checks), 14 of 14 checks passed with the testbench's clock sets on both final netlists; power 63.16 mW; mutants 29 of 30 and 18 of 20"
release-1.2-bench-release,lane,gds,1.367,0.000,0.038,,0,140821,"signoff run --release on the build of release-1.2-bench-signoff with tb/pending's project rows: SIGNOFF PASS (32 checks)"
release-1.2-bench-release,melanite,gds,0.138,0.000,0.065,,0,579955,"signoff run --release on the build of release-1.2-bench-signoff: SIGNOFF PASS (32 checks, 9 planted faults caught), nothing open to the sign-off command"
release-1.3-lane-first,lane,place,-0.526,-7.306,,,,103101,"synthesis at 8 ns with release 1.2's layout scripts: only the crystal map's read misses (ideal clocks); dividers +0.18 ns and multiply +0.24 ns, so no fallback"
release-1.3-lane-first,lane,gds,0.440,0.000,0.051,,0,141454,"map capture flops fixed at the A_DOUT pins (read -0.119 ns at placement) and the map's clock pins 0.239 ns earlier: sign-off passes every check but record; slow view minimum period 7.571 ns"
release-1.3-top-first,melanite,gds,0.050,0.000,0.073,,0,584500,"release 1.2's top RTL at 8 ns with 0.85 ns of link clock delay: sign-off fails parasitics on one spare tie net; flat -0.870 ns on the link pads into the lanes' scan inputs, -0.041 ns at the pick gate enable"
release-1.3-top-rtl,melanite,gds,0.028,0.000,0.065,,,,"the top's RTL of the plan (merge select stage, CRC ahead, multiple flag beside the pick, scan input gates): flat passes; output pins +0.028 ns from the output branch's buf_2 leaves"
release-1.3-record,lane,gds,0.440,0.000,0.051,,0,141454,"working build of release 1.3: sign-off passes every check but record; power 2.808 mW; mutants 27 of 30 and 20 of 20"
release-1.3-record,melanite,gds,0.136,0.000,0.080,,0,581706,"working build of release 1.3 with the output branch resized: sign-off fails only record, levels and the crossing entry that the scan gates removed; power 79.24 mW (core 27.15 mW); mutants 28 of 30 and 17 of 20"
release-1.3-timing,melanite,gds,0.136,0.000,0.055,,,581706,"make speed-grade-timing at 8 ns on the final layouts: no failing endpoint at any level (lane, top, flat), mode or corner; lane +0.439 ns"
idle-expiry-rtl,melanite,rtl,,,,,,,"make idle-expiry: the window's idle expiry swept over 15 cycles at 8 and 10 ns, 15 of 15 points pass; a broken copy fails at WIN_IDLE + 1 to + 4"
pad-settling-125,melanite,spice,,,,,,,"output stage of the 30 mA pad into 10 pF at slow and 125 MHz: out_clk crosses 0.100 ns (rise) and 0.137 ns (fall) earlier than from a settled pin; data within 1 ps"
release-1.3-signoff,lane,gds,0.440,0.000,0.051,,0,141454,"make signoff in a clean checkout at fce9a0d (49.4 min): SIGNOFF PASS (32 checks), figures as release-1.3-record"
release-1.3-signoff,melanite,gds,0.136,0.000,0.080,,0,581706,"make signoff in a clean checkout at fce9a0d: SIGNOFF PASS (32 checks), 15 of 15 checks passed; power 79.24 mW (core 27.15 mW); mutants 28 of 30 and 17 of 20"
release-1.3,lane,gds,0.440,0.000,0.051,,0,141454,"signoff run --release on the build of release-1.3-signoff: SIGNOFF PASS (32 checks)"
release-1.3,melanite,gds,0.136,0.000,0.080,,0,581706,"signoff run --release on the build of release-1.3-signoff: SIGNOFF PASS (32 checks, 10 planted faults caught), nothing open to the sign-off command"
release-1.4-liberty,lane,gds,0.430,0.000,0.038,,0,141454,"release 1.3's lane signed off with the PDK's cell Liberty at every corner: SIGNOFF PASS (32 checks); power 2.825 mW"
release-1.4-liberty,melanite,gds,0.126,0.000,0.062,,0,581706,"release 1.3's chip with the PDK's cell Liberty, signoff --only logic,timing,layout and others: every timing, logic and layout check passed; link inputs +0.253 ns"
release-1.4-record,lane,gds,0.430,0.000,0.038,,0,141454,"working build at commit 68b376f, lane sign-off with --record: SIGNOFF PASS (31 checks)"
release-1.4-record,melanite-1.4,gds,0.126,0.000,0.062,,0,581706,"working build at commit 68b376f, the metal change: SIGNOFF PASS (31 checks, frozen 15 of 15, cells added, removed, resized and moved 0, 8 nets rerouted); internal +0.169, link inputs +0.253 ns; power 79.46 mW (core 27.37 mW); mutants 28 of 30 and 17 of 20"
release-1.4-faults,melanite-1.4,gds,,,,,,,"signoff --only faults with every fault of the configuration, release ones included: 16 of 16 planted faults caught"
release-1.4-signoff,lane,gds,0.430,0.000,0.038,,0,141454,"make signoff in a clean checkout at 704cffd: SIGNOFF PASS (32 checks)"
release-1.4-signoff,melanite-1.4,gds,0.126,0.000,0.062,,0,581706,"make signoff in a clean checkout at 704cffd, 52.3 min: SIGNOFF PASS (33 checks, frozen and lock among them, 11 planted faults caught), 27 of 27 project checks passed; release 1.3's chip and lane GDS equal to their committed records"
ci-1.4,melanite-1.4,rtl,,,,,,,".ci/run in a clean clone at 704cffd with an empty HOME: 15 of 15 checks passed in 13.5 min"
release-1.4,lane,gds,0.430,0.000,0.038,,0,141454,"signoff run --release on the build of release-1.4-signoff: SIGNOFF PASS (32 checks)"
release-1.4,melanite-1.4,gds,0.126,0.000,0.062,,0,581706,"signoff run --release on the build of release-1.4-signoff: SIGNOFF PASS (33 checks, frozen, lock and goals among them, 16 planted faults caught), nothing open to the sign-off command"
hr-trial,lane_hr,place,-0.286,-18.228,-0.646,,,108514,"first synthesis 5,247 cells (5,164 logic, plan about 5,200) at 8 ns; placed by timing on 920.16 x 979.02 um at 71.8% (by wire length the multiply missed by 0.339 ns); only the 64 map capture flops miss with ideal clocks, +0.366 ns after the tree with no advance; dividers +0.257, multiply +0.392, calibration address +4.206 ns; no RTL change"
hr-trial,melanite_hr,place,-4.135,-69.546,0.363,,,1663560,"first synthesis 18,711 cells, chip 39,699 against about 39,500; core 2,406.24 x 2,407.86 um set from the trial placement, 52.4% placed, pads at 113 um; only out_* miss before the tree (+0.11 ns after it); clk +2.00, links +2.02 ns; link clock delay 1.4 ns, since 0.8 ns left the link inputs at -0.332 ns in sign-off slack (+0.221 ns with 1.4, worst +0.091 ns); no RTL change"
release-2.0-signoff-1,lane,gds,0.430,0.000,0.038,,0,141454,"make signoff SIGNOFF_FLAGS=--record in a clean checkout at e05d50e (58 min, 17 of 21 project checks): SIGNOFF PASS (30 checks), figures recorded and equal to release 1.4's lane; mutants 27 of 30 and 20 of 20"
release-2.0-signoff-1,lane_hr,gds,0.380,0.000,0.010,,0,148901,"make signoff SIGNOFF_FLAGS=--record in a clean checkout at e05d50e: SIGNOFF PASS (30 checks), figures recorded; map read +0.423 ns at slow (review H7), entry select +1.327 ns, hold at fast +0.010 ns into the calibration memory; power 4.10 mW"
release-2.0-record,melanite,gds,0.056,0.000,0.063,,0,583313,"melanite-rebuild: make PART=cp melanite-signoff SIGNOFF_FLAGS=--record at f09032f on the build of release-2.0-signoff-1 (whose chip sign-off failed record alone): SIGNOFF PASS (30 checks, 40 min); merge take +0.056, link inputs +0.228, output pins +0.128 ns; core 27.43 mW (chip 79.52 mW); 585 hold buffers; clock tree targets missed (0.591, 0.887, 3.169 ns)"
release-2.0-record,melanite_hr,gds,0.091,0.000,0.056,,0,583988,"hr-first-pass: make PART=hr melanite-signoff SIGNOFF_FLAGS=--record at f09032f on the build of release-2.0-signoff-1 (whose chip sign-off failed record alone): SIGNOFF PASS (30 checks, 45 min); link inputs +0.221, output pins +0.098 ns; core 33.10 mW against 32.8 mW; 1,032 hold buffers; clock tree targets missed (0.780, 1.009, 3.382 ns)"
ci-2.0,melanite,rtl,,,,,,,".ci/run in a clean clone at e05d50e with an empty HOME, beside a sign-off run on the same machine: 21 of 21 checks passed in 17.5 min"
release-2.0-signoff,lane,gds,0.430,0.000,0.038,,0,141454,"make signoff in a clean checkout at b2662c8 (62 min, 21 of 21 checks passed): SIGNOFF PASS (31 checks)"
release-2.0-signoff,lane_hr,gds,0.380,0.000,0.010,,0,148901,"make signoff in a clean checkout at b2662c8: SIGNOFF PASS (31 checks)"
release-2.0-signoff,melanite,gds,0.056,0.000,0.063,,0,583313,"make signoff in a clean checkout at b2662c8: SIGNOFF PASS (31 checks, record among them); figures as release-2.0-record"
release-2.0-signoff,melanite_hr,gds,0.091,0.000,0.056,,0,583988,"make signoff in a clean checkout at b2662c8: SIGNOFF PASS (31 checks, record among them); figures as release-2.0-record"
views-2.0-trial,melanite,gds,,,,,,,"make views at 85d05da on the layouts of the flow at 40495ba: GDS, DEF, LEF, Liberty, netlist, SPEF, SDF and SDC of lane and melanite, 34 of 34 read-backs passed, the 5 bad inputs refused; 60 s"
views-2.0-trial,melanite_hr,gds,,,,,,,"make views PART=hr at 85d05da on the layouts of the flow at 40495ba: the same views of lane_hr and melanite_hr, 34 of 34 read-backs passed, the 5 bad inputs refused; 60 s"
power-workload-cp,melanite,gds,,,,,,,"make PART=cp power-breakdown at cd56b6d: lanes traced in the chip's workload window on the final netlists, 12.49 to 12.52 M map reads/s a lane; lanes 14.965 mW against 4 x 2.825 mW, core 31.10 mW (old method 27.43 mW) against 29.5 mW; trace at the top within +0.041% of sign-off power"
power-workload-hr,melanite_hr,gds,,,,,,,"make PART=hr power-breakdown at cd56b6d: lanes traced in the chip's workload window on the final netlists, 12.49 M map reads/s a lane; lanes 17.991 mW against 4 x 4.100 mW, core 34.70 mW (old method 33.10 mW) against 32.8 mW; trace at the top within +0.014% of sign-off power"
mutants-2.0-cp,melanite,rtl,,,,,,,"signoff run signoff/melanite.toml --only lock,design,bench,coverage,mutants -j 2 at 2e6cf32: SIGNOFF PARTIAL, 4 passed, lock n/a; mutants 29 of 30 and 18 of 20, survivors 28, 99, 107; bench runs 80 s; mutant check 1,280 s"
mutants-2.0-hr,melanite_hr,rtl,,,,,,,"signoff run signoff/melanite_hr.toml --only lock,design,bench,coverage,mutants -j 2 at 2e6cf32: SIGNOFF PARTIAL, 4 passed, lock n/a; mutants 29 of 30 and 18 of 20, survivors 27, 99, 107 (19 caught by the bist run); bench runs 88 s; mutant check 1,305 s"
mutant-proof-1,melanite,rtl,,,,,,,"make mutant-proof && make mutant-proof-kill, PART=cp and PART=hr: fwd_epoch loaded in every cycle proved equal on merge_window from reset with test_mode at 0 (7 to 9 s); the chip top with the lanes as black boxes gave no answer after 501 s and 1,141 s; the inverted epoch tag found at pair_data[1] (exit 1)"
mutant-tests-2.0,melanite,rtl,,,,,,,"make mutant-tests && make mutant-tests-kill, PART=cp and PART=hr, on the RTL and testbench of 2e6cf32: both tests pass in 2 s each and fail on their mutants"
closure-1,lane,gds,0.430,0.000,0.038,,0,141447,"make signoff SIGNOFF_FLAGS=--record in the working checkout at 6c7b3cd (55 min, 21 of 21 checks): SIGNOFF PASS, figures recorded; hold at fast +0.038 ns with the lane ECO's 0.04 ns margin, 24 hold buffers"
closure-1,lane_hr,gds,0.380,0.000,0.040,,0,149040,"make signoff SIGNOFF_FLAGS=--record at 6c7b3cd: SIGNOFF PASS, figures recorded; hold at fast +0.040 ns (part 1: +0.010 ns), 32 hold buffers; outline goal 900,855 of at most 905,000 um2 met"
closure-1,melanite,gds,0.134,0.000,0.034,,0,584652,"make signoff SIGNOFF_FLAGS=--record at 6c7b3cd: SIGNOFF PASS; internal setup +0.677 ns, link inputs +0.588 ns, output pins +0.134 ns; 283 hold buffers; core power 31.11 mW with the lanes at the workload (27.45 mW former method); clock tree 0.711, 1.041, 3.202 ns"
closure-1,melanite_hr,gds,0.128,0.000,0.032,,0,576458,"make signoff SIGNOFF_FLAGS=--record at 6c7b3cd: SIGNOFF PASS; internal setup +0.269 ns, link inputs +0.909 ns, output pins +0.128 ns; 343 hold buffers; core power 33.99 mW at the workload (32.40 mW former method); die 9,054,077 of at most 9,060,000 um2; clock tree 0.750, 1.076, 3.194 ns"
closure-clock-trial,melanite,eco,0.118,0.000,0.045,,,,"trial, not taken: top tree of buffers of at most 8x with an 8x root, lane tree of at most 8x, link clock delay 0.8 ns; signoff run --only slack,electrical,power: link inputs +0.327 ns, top clock network 4.92 mW against 5.58 mW, lane clock 0.603 mW against 0.598 mW"
closure-clock-trial,melanite_hr,eco,0.027,0.000,0.008,,,,"trial, not taken: the same trees with link clock delay 0.4 ns; signoff run --only slack,electrical: link inputs +0.028 ns, hold at fast +0.008 ns, 467 hold buffers against 343"
ci-2.0-closure,melanite,rtl,,,,,,,".ci/run in a clean clone at d5a51fd with an empty HOME, beside the release-2.0 sign-off run: 22 of 22 checks passed in 16.5 min"
release-2.0,lane,gds,0.430,0.000,0.038,,0,141447,"make signoff in a clean clone of d5a51fd beside the project (56 min, 22 of 22 checks): SIGNOFF PASS (32 checks, LOCK PASS, record), figures equal to closure-1; signoff run --release: SIGNOFF PASS"
release-2.0,lane_hr,gds,0.380,0.000,0.040,,0,149040,"make signoff in a clean clone of d5a51fd beside the project: SIGNOFF PASS (32 checks, LOCK PASS, goals with the outline, record); signoff run --release: SIGNOFF PASS"
release-2.0,melanite,gds,0.134,0.000,0.034,,0,584652,"make signoff in a clean clone of d5a51fd beside the project: SIGNOFF PASS (32 checks, LOCK PASS, record), figures equal to closure-1; signoff run --release -j 4: SIGNOFF PASS (32 checks, 33 min)"
release-2.0,melanite_hr,gds,0.128,0.000,0.032,,0,576458,"make signoff in a clean clone of d5a51fd beside the project: SIGNOFF PASS (32 checks, LOCK PASS, goals with the outline, record); signoff run --release -j 4: SIGNOFF PASS (32 checks, 33 min)"
sync-repair-functions-cp,melanite,rtl,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on the repaired RTL before the new testbench cases: PASS, survivors 14 (fwd_single hold path, later proved), 28, 99 (sync_edge in the load of guard_end, later caught by the SYNC_GUARD 0 cases), 100, 108"
sync-repair-1,melanite,gds,0.106,0.000,0.055,,0,584367,"make signoff in a clean clone of 2f4972d, trial: design FAIL (13 bench runs, at most 12) and record FAIL (excepted_endpoints 6,788 against 6,766); stopped after the sign-off runs"
sync-repair-1,melanite_hr,gds,0.119,0.000,0.037,,0,577172,"make signoff in a clean clone of 2f4972d, trial: design FAIL (13 bench runs) and record FAIL (excepted_endpoints 6,752 against 6,710); mutants stopped from outside"
sync-repair-2,lane,gds,0.430,0.000,0.038,,0,141447,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 6cd9cdc beside the project (106 min, 22 of 22 checks): SIGNOFF PASS, figures equal to release 2.0"
sync-repair-2,lane_hr,gds,0.380,0.000,0.040,,0,149040,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 6cd9cdc beside the project: SIGNOFF PASS, figures equal to release 2.0"
sync-repair-2,melanite,gds,0.106,0.000,0.055,,0,584367,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 6cd9cdc beside the project: SIGNOFF PASS (31 checks, LOCK PASS), internal setup +0.485 ns, link inputs +0.613 ns, 270 hold buffers, chip mutants 28/30 and 18/20"
sync-repair-2,melanite_hr,gds,0.119,0.000,0.037,,0,577172,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 6cd9cdc beside the project: SIGNOFF PASS (31 checks, LOCK PASS, goals), internal setup +0.757 ns, link inputs +0.886 ns, 365 hold buffers, chip mutants 27/30 and 18/20"
ci-sync-repair,melanite,rtl,,,,,,,".ci/run in a clean clone at 6cd9cdc with an empty HOME, beside the sync-repair-2 sign-off run: 22 of 22 checks passed in 30 min"
