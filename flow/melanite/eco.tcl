# Melanite ECO

source flow/melanite/setup.tcl

# Start from the routed stage or from an earlier ECO session. Each session
# repairs the mode of its constraints, so shift hold gets a session of its own.
set from_stage [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "route"}]
set to_stage [expr {[info exists ::env(FLOW_ECO_TO)] ? $::env(FLOW_ECO_TO) : "eco"}]
puts "eco: $from_stage to $to_stage with $::env(FLOW_SDC)"
load_stage $from_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
estimate_parasitics -global_routing

# Count what the routed layout still misses at the slow corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Apply the change script of the ECO, if one is given
if {[info exists ::env(FLOW_ECO)] && $::env(FLOW_ECO) ne ""} {
  puts "eco: applying $::env(FLOW_ECO)"
  source $::env(FLOW_ECO)
}

# Repair setup and hold on the routed nets' estimates. Slew and load were
# repaired before routing: here repair_design would buffer thousands of
# nets that meet their limits.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
# The estimates read about 0.05 ns better than the sign-off's extraction on
# the window's paths, so setup is repaired to a margin of 0.1 ns. A session
# with the fast views repairs hold alone, to a wider margin that stands in
# for the sign-off's 5% on-chip variation: set_timing_derate left this
# timer's clock latencies unchanged, and on the scan paths between the pair
# FIFO's gated clock branches, about 1.2 ns from the clock pad, the
# variation takes 0.12 ns of hold.
set hold_margin [expr {[info exists ::env(FLOW_HOLD_ONLY)] ? $::env(FLOW_HOLD_MARGIN) : 0.03}]
if {![info exists ::env(FLOW_HOLD_ONLY)]} {
  # Take out the edge buffers that the routing step's repair strung along
  # paths with under 0.4 ns of slack. They meet no limit of their own, and
  # on the window's compare chain, one after each of its 17 stages, they
  # cost about 0.17 ns each, which flat timing across the levels missed by.
  set edge_buffers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.4] {
    foreach point [$path points] {
      set inst [[$point pin] instance]
      if {$inst ne "NULL" && [string match load_slew* [get_full_name $inst]]} {
        lappend edge_buffers [get_full_name $inst]
      }
    }
  }
  set edge_buffers [lsort -unique $edge_buffers]
  if {[llength $edge_buffers]} {
    remove_buffers {*}$edge_buffers
    puts "eco: removed [llength $edge_buffers] edge buffers from paths under 0.4 ns of slack"
  }
  repair_timing -setup -skip_pin_swap -setup_margin 0.1
}
repair_timing -hold -hold_margin $hold_margin

# Legalize with the unchanged cells locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Route what the repairs touched, then cure antennas again
detailed_route -output_drc [stage_file ${to_stage}_drc rpt]
check_antennas -report_file [stage_file ${to_stage}_antenna rpt]

# Fill the rows again with filler cells alone
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Report on the global routes. Extraction refuses the ports' nets, whose
# pins overlap the pads' bond pins without a wire of the router, so the
# sign-off's extraction is the one that times the routed layout.
estimate_parasitics -global_routing
report_stage $to_stage
report_clock_skew -digits 3 >> [stage_file $to_stage rpt]
report_clock_latency -digits 3 >> [stage_file $to_stage rpt]
save_stage $to_stage
