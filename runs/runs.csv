run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
lane-first-pass-1,lane,route,0.990,0.000,0.030,1,0,135790,"sign-off FAIL on record alone (runs/signoff.csv had no row); hold 0.030 ns at fast into the map's A_ADDR[6]"
lane-first-pass-2,lane,eco,0.990,0.000,0.077,,0,136514,"SIGNOFF PASS; hold repair at fast with a 0.05 ns margin: 101 buffers, 5 resizes; figures recorded, then compared (31 passed)"
lane-first-pass-3,lane,eco,0.990,0.000,0.052,,0,137325,"sign-off FAIL on frozen:clock_tree; 205 input diodes legalized with all cells free moved 6 clock buffers"
lane-first-pass-4,lane,eco,0.990,0.000,0.052,,0,137325,"SIGNOFF PASS; input diodes and hold buffers legalized with the other cells locked, figures recorded"
lane-first-pass-5,lane,eco,0.990,0.000,0.052,,0,137325,"SIGNOFF PASS, 31 passed, with the record compared against run 4; no pending row"
