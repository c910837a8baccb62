# Speed grade timing session

# One level, mode and corner a session, as in the flat timing
set level $::env(SPEED_LEVEL)
set mode $::env(SPEED_MODE)
set corner $::env(SPEED_CORNER)
set out $::env(SPEED_OUT)
file mkdir $out
puts "speed-grade: $level $mode $corner"

# Read the libraries of the corner
foreach lib $::env(SPEED_LIBS) {
  if {![file exists $lib]} { error "speed-grade: no library $lib" }
  read_liberty $lib
}

# Read the netlists and link the level
foreach netlist $::env(SPEED_NETLISTS) {
  if {![file exists $netlist]} { error "speed-grade: no netlist $netlist" }
  puts "speed-grade: reading $netlist"
  read_verilog $netlist
}
set lane_module [expr {[info exists ::env(SPEED_LANE_MODULE)] ? $::env(SPEED_LANE_MODULE) : "lane"}]
set chip_module [expr {[info exists ::env(SPEED_TOP_MODULE)] ? $::env(SPEED_TOP_MODULE) : "melanite"}]
set design [expr {$level eq "lane" ? $lane_module : $chip_module}]
link_design $design
set lanes {}
if {$level ne "lane"} {
  foreach cell [get_cells -filter "ref_name == $lane_module" *] { lappend lanes [get_full_name $cell] }
  set lanes [lsort $lanes]
  if {[llength $lanes] != 4} { error "speed-grade: expected 4 lanes, found [llength $lanes]" }
}

# Read the level's parasitics before the constraints, for the port budgets'
# mean clock arrival, and again after them, because a load set once an
# arrival has been asked for is timed only after the next read
foreach spef [concat $::env(SPEED_SPEF) $::env(SPEED_LANE_SPEF)] {
  if {![file exists $spef]} { error "speed-grade: no parasitics $spef" }
}
puts "speed-grade: reading $::env(SPEED_SPEF)"
read_spef $::env(SPEED_SPEF)

# Read the mode's constraints from the period copy, with the trees built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [lindex [split $corner _] 0]
set here [pwd]
cd $::env(SPEED_SDC_ROOT)
foreach sdc $::env(SPEED_SDC) {
  if {![file exists $sdc]} { error "speed-grade: no constraints $sdc" }
  puts "speed-grade: reading $::env(SPEED_SDC_ROOT)/$sdc"
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEED_SPEF)

# Read each lane's parasitics once, at its instance. A second read_spef -path
# adds to the first, which doubled the lanes' wire loads in a trial.
foreach lane $lanes {
  if {$level ne "flat"} break
  puts "speed-grade: reading $::env(SPEED_LANE_SPEF) at $lane"
  read_spef -path $lane $::env(SPEED_LANE_SPEF)
}

# Check the annotation
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Write the clocks and the worst slacks
report_clock_properties > $out/clocks.rpt
set summary [open $out/summary.txt w]
foreach side {max min} {
  puts $summary [format "worst %s %.4f" $side [worst_slack -$side]]
  puts $summary [format "tns %s %.4f" $side [total_negative_slack -$side]]
}
close $summary

# Write every endpoint that fails or meets by less than the margin, with its
# worst path's start and clocks
set margin [expr {[info exists ::env(SPEED_MARGIN)] ? $::env(SPEED_MARGIN) : 1.0}]
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
set endpoints [open $out/endpoints.tsv w]
puts $endpoints [join {side role slack endpoint startpoint launch_clock capture_clock start_arrival capture_latency skew arrival required} \t]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $margin] {
    set start [[$end path] start_path]
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    puts $endpoints [join [list $side [$end check_role] [ns [$end slack]] [get_full_name [$end pin]] \
      [get_full_name [$start pin]] [expr {$launch eq "NULL" ? "" : [get_name $launch]}] \
      [expr {$capture eq "NULL" ? "" : [get_name $capture]}] [ns [$start arrival]] [ns [$end target_clk_delay]] \
      [ns [$end clk_skew]] [ns [$end data_arrival_time]] [ns [$end data_required_time]]] \t]
  }
}
close $endpoints

# Write the worst five paths of each group, and the period checks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/hold.rpt
report_check_types -min_period -min_pulse_width -violators -digits 4 > $out/period.rpt

# Write the worst read path of each SRAM, with its clock paths
set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }]]
if {[llength $macros]} {
  file delete $out/sram_reads.json
  foreach macro $macros {
    report_checks -path_delay max -from [get_cells $macro] -format json -digits 4 >> $out/sram_reads.json
  }

  # Write the worst setup and hold into each SRAM and the worst hold of its
  # read data. An earlier macro clock spends the first and the last.
  set inputs [open $out/sram_inputs.tsv w]
  puts $inputs [join {macro direction side slack endpoint startpoint} \t]
  foreach macro $macros {
    set pins [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    foreach {direction side} {input max input min read min} {
      set where [expr {$direction eq "input" ? [list -to $pins] : [list -from [get_cells $macro]]}]
      set found [sta::find_timing_paths -path_delay $side {*}$where -group_path_count 1 -endpoint_path_count 1]
      if {![llength $found]} { error "speed-grade: no $direction path of $macro" }
      set end [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $found] 0]
      puts $inputs [join [list $macro $direction $side [ns [$end slack]] [get_full_name [$end pin]] \
        [get_full_name [[[$end path] start_path] pin]]] \t]
    }
  }
  close $inputs
}

# Write the worst path of each cause that the grouping lists
proc find_point {name} {
  foreach port [get_ports -quiet [string map {[ \\[ ] \\]} $name]] {
    if {[get_full_name $port] eq $name} { return $port }
  }
  foreach port [get_ports -quiet $name] {
    if {[get_full_name $port] eq $name} { return $port }
  }
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}}} { error "speed-grade: no pin or port $name" }
  return $pin
}
if {[info exists ::env(SPEED_PATHS)] && [file exists $::env(SPEED_PATHS)]} {
  file delete $out/causes.rpt
  set listed [open $::env(SPEED_PATHS)]
  while {[gets $listed line] >= 0} {
    lassign [split $line \t] cause side start end
    sta::redirect_string_begin
    report_checks -path_delay $side -through [find_point $start] -to [find_point $end] -format full_clock_expanded -fields {slew cap fanout} -digits 4
    set text [sta::redirect_string_end]
    if {![string match *slack* $text]} { error "speed-grade: no path from $start to $end" }
    set report [open $out/causes.rpt a]
    puts $report "Cause: $cause\n$text"
    close $report
  }
  close $listed
}
puts "speed-grade: done $level $mode $corner"
