# Lane clock tree

source flow/lane/setup.tcl
load_stage place
set_routing_layers -signal $signal_layers
release_case_analysis $mode_controls

# Build the tree. The kit's fan-out limit of 8 binds the tree too, so leaves
# take at most 8 sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
release_case_analysis $mode_controls

# Advance the crystal map's clock pins against their capture flops by the
# part's map_clock_advance. Where that reads sized, the advance is the growth
# of the lead that brings the read's slack to map_read_slack_aim, as the
# timer reads the macro's tables at the built tree's slew and load, and none
# where the read has that slack already.
estimate_parasitics -placement
set map [macro_of_master $map_master]
if {$map_clock_advance eq "sized"} {
  set read_path [find_timing_paths -from [get_pins [$map getName]/A_CLK] -path_delay max]
  set read_slack [get_property $read_path slack]
  set map_clock_advance [expr {max(0.0, $map_read_slack_aim - $read_slack)}]
  puts [format "cts: map read slack %.3f ns before the advance, which is sized to %.3f ns" \
      $read_slack $map_clock_advance]
}

# Move the pins up the tree to the first net whose driver switches within
# 0.02 ns of that aim, because the next level is about 0.3 ns further.
# A_BIST_CLK is on the same net and moves with A_CLK.
set map_clock_pins [list [$map findITerm A_CLK] [$map findITerm A_BIST_CLK]]
set map_clock_at [get_property [get_pins [$map getName]/A_CLK] arrival_max_rise]
if {$map_clock_advance > 0} {
  set map_clock_target [expr {$map_clock_at - $map_clock_advance}]
  set net [[lindex $map_clock_pins 0] getNet]
  set passed {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $clock_buffers} {
      error "cts: [$driver getName] on the map's clock is no tree buffer"
    }
    lappend passed $driver
    set net [[$driver findITerm A] getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL"} {
      error "cts: the map's clock reaches the root before it is $map_clock_advance ns earlier"
    }
    set upstream_at [get_property [get_pins [[$upstream getInst] getName]/X] arrival_max_rise]
    if {$upstream_at <= $map_clock_target + 0.02} { break }
  }
  foreach pin $map_clock_pins {
    $pin disconnect
    $pin connect $net
  }

  # Remove the tree buffers that fed only the map
  foreach buffer $passed {
    set out [[$buffer findITerm X] getNet]
    if {[llength [$out getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
  }
}
estimate_parasitics -placement
set map_clock_now [get_property [get_pins [$map getName]/A_CLK] arrival_max_rise]
puts [format "cts: map clock pins at %.3f ns, %.3f ns earlier, on %s" $map_clock_now \
    [expr {$map_clock_at - $map_clock_now}] [[[lindex $map_clock_pins 0] getNet] getName]]

# Repair setup against the built tree. Hold is repaired on the routes.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_stage cts
save_stage cts
