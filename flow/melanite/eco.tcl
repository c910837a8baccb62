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

# Time the routed wires as extracted, at the capacitance of the session's
# corner. Extraction refuses the ports' nets, whose pins lie on the pads' bond
# pins, so it keeps them as they are.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set_cut_resistances
extract_parasitics -ext_model_file $::env(FLOW_RCX) -allow_connection_faults
write_spef [stage_file ${to_stage}_start spef]
scale_spef [stage_file ${to_stage}_start spef] $corner [stage_file ${to_stage}_start_$corner spef]
read_spef [stage_file ${to_stage}_start_$corner spef]

# Count what the routed layout still misses
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the slew and load misses with the test controls free, because the
# timer leaves the nets that case analysis holds constant without slews,
# where sign-off still judges them
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -violators > [stage_file ${to_stage}_limits rpt]
read_constraints
set_propagated_clock [all_clocks]

# Apply the change script of the ECO, if one is given
if {[info exists ::env(FLOW_ECO)] && $::env(FLOW_ECO) ne ""} {
  puts "eco: applying $::env(FLOW_ECO)"
  source $::env(FLOW_ECO)
}

# Repair setup and hold on the extracted wires. Slew and load were
# repaired before routing, and repair_design would here buffer thousands of
# nets that meet their limits, so a net that the routed wire takes over a
# limit gets one buffer behind its driver instead.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set limit_nets {}
set channel [open [stage_file ${to_stage}_limits rpt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] && ![string match u_pad_ring.* $name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { lappend limit_nets [get_full_name [get_nets -of_objects $pin]] }
  }
}
close $channel
foreach name [lsort -unique $limit_nets] {
  set driver [driver_of [$block findNet $name]]
  if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list [microns $x] [microns $y]] \
    -buffer_name limit_buffer -net_name limit_net
  puts "eco: buffered $name behind [$driver getName] for its slew or load limit"
}

# Setup is repaired to a margin of 0.1 ns. The sessions with the fast
# views repair hold alone. Every session repairs only the ends that miss its
# own mode's hold margin, because padding the ends that meet it narrowly put
# hold cells on paths that no mode needed.
set hold_margin $eco_hold_margin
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
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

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
