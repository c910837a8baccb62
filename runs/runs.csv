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
