# Flat timing across the hierarchy

# One mode at one corner a session, because a session with several corners
# mixes their latencies on generated clocks
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat: mode $mode, corner $corner"

# Read the libraries of the corner: cells, pads and SRAMs
foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} { error "flat: no library $lib" }
  read_liberty $lib
}

# Read both levels' final netlists and link the chip
foreach netlist [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file exists $netlist]} { error "flat: no netlist $netlist" }
  puts "flat: reading $netlist"
  read_verilog $netlist
}
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "melanite"}]
set lane_master [expr {[info exists ::env(FLAT_LANE)] ? $::env(FLAT_LANE) : "lane"}]
link_design $top
set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_master" *] { lappend lanes [get_full_name $cell] }
set lanes [lsort $lanes]
if {[llength $lanes] != 4} { error "flat: expected 4 lanes, found [llength $lanes]" }

# Read the mode's constraints with the trees built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(FLAT_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Read the top's parasitics, then each lane's at its instance
puts "flat: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  puts "flat: reading $::env(FLAT_LANE_SPEF) at $lane"
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Report the worst paths and the slack figures
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "flat: %s %s setup WNS %.3f ns, TNS %.3f ns, hold %.3f ns" $mode $corner \
  [expr {min($setup, 0.0)}] $tns $hold]
puts [format "flat: %s %s worst setup slack %.3f ns" $mode $corner $setup]
if {$setup < 0 || $hold < 0} {
  puts "flat: FAIL $mode $corner"
  exit 1
}
puts "flat: pass $mode $corner"
