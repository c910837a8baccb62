# Clock tree figures of one level, mode and corner

# Drivers without parasitics whose net has a load. Open outputs of spare and
# tie cells, and the unread tie of a revision bit, have nothing to annotate.
proc loaded_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} { return -1 }
  set names {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { lappend names $name; continue }
    set net [$pin net]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    lappend names $name
  }
  return $names
}

# One mode at one corner a session, as in flat timing, because a session
# with several corners mixes their latencies on generated clocks
set level $::env(CLOCK_LEVEL)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
puts "clock_tree: level $level, mode $mode, corner $corner"

# Read the corner's libraries and the level's netlists
foreach lib $::env(CLOCK_LIBS) {
  if {![file exists $lib]} { error "clock_tree: no library $lib" }
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  if {![file exists $netlist]} { error "clock_tree: no netlist $netlist" }
  puts "clock_tree: netlist $netlist"
  read_verilog $netlist
}
set lane_module [expr {[info exists ::env(CLOCK_LANE_MODULE)] ? $::env(CLOCK_LANE_MODULE) : "lane"}]
set chip_module [expr {[info exists ::env(CLOCK_TOP_MODULE)] ? $::env(CLOCK_TOP_MODULE) : "melanite"}]
set top [expr {$level eq "lane" ? $lane_module : $chip_module}]
link_design $top

# Read the mode's constraints with the trees built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(CLOCK_SDC) {
  if {![file exists $sdc]} { error "clock_tree: no constraints $sdc" }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the parasitics, each lane's at its instance in the flat run
set lanes [lsort [lmap cell [get_cells -filter "ref_name == $lane_module" *] { get_full_name $cell }]]
foreach spef $::env(CLOCK_SPEF) {
  if {![file exists $spef]} { error "clock_tree: no parasitics $spef" }
}
if {$level eq "flat"} {
  lassign $::env(CLOCK_SPEF) top_spef lane_spef
  puts "clock_tree: parasitics $top_spef"
  read_spef $top_spef
  if {[llength $lanes] != 4} { error "clock_tree: expected 4 lanes, found [llength $lanes]" }
  foreach lane $lanes {
    puts "clock_tree: parasitics $lane_spef at $lane"
    read_spef -path $lane $lane_spef
  }
} else {
  set spef [lindex $::env(CLOCK_SPEF) 0]
  puts "clock_tree: parasitics $spef"
  read_spef $spef
}
report_parasitic_annotation
set unannotated [loaded_unannotated]
if {$unannotated == -1} {
  puts "clock_tree: no annotation summary"
} else {
  puts "clock_tree: [llength $unannotated] unannotated drivers with loads"
  foreach name [lrange $unannotated 0 9] { puts "clock_tree:   $name" }
}

# Print one group of clock sinks: its count, the earliest early arrival, the
# latest late arrival and the spread between them, with the pins that set
# them. The kind is row with the constraints' derates, nominal without them.
proc report_group {kind clock group pins} {
  set count 0
  set early_pin ""
  set late_pin ""
  foreach pin $pins {
    if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "clock_tree: no arrival at [get_full_name $pin]"
      continue
    }
    if {$count == 0 || $early < $earliest} { set earliest $early; set early_pin [get_full_name $pin] }
    if {$count == 0 || $late > $latest} { set latest $late; set late_pin [get_full_name $pin] }
    incr count
  }
  if {$count == 0} return
  puts [format "clock_tree: %s %s %s %d %.3f %.3f %.3f" $kind $clock $group $count $earliest $latest [expr {$latest - $earliest}]]
  puts "clock_tree:   earliest at $early_pin, latest at $late_pin"
}

# Sinks of each clock: registers of each level, SRAM clock pins, and the
# lanes' clock pins where the lanes are instances
set groups {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set top_flops {}
  set lane_flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend macros $pin
    } elseif {[get_property $cell ref_name] eq $lane_module} {
      continue
    } elseif {$level eq "flat" && [string match u_lane?/* $name]} {
      lappend lane_flops $pin
    } else {
      lappend top_flops $pin
    }
  }
  set lane_pins {}
  if {$level eq "top"} {
    foreach lane $lanes { lappend lane_pins [get_pins $lane/clk] }
  } elseif {$level eq "flat"} {
    foreach lane $lanes {
      foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} { lappend lane_pins $pin }
      }
    }
  }
  set group [expr {$level eq "lane" ? "lane_registers" : "top_registers"}]
  lappend groups [list $clock $group $top_flops]
  if {$level eq "flat"} {
    lappend groups [list $clock lane_registers $lane_flops]
    lappend groups [list $clock all_registers [concat $top_flops $lane_flops]]
  }
  if {$level ne "top"} { lappend groups [list $clock sram_clock_pins $macros] }
  if {$level ne "lane"} { lappend groups [list $clock lane_clock_pins $lane_pins] }
}

# Report every group with the constraints' derates
foreach entry $groups { report_group row {*}$entry }

# Output branch: each output link flop's clock pin against the input of
# the out_clk pad, where out_clk leaves the chip
if {$level ne "lane" && [llength [get_clocks -quiet out_clk]]} {
  set pad_pin {}
  foreach pin [get_pins -of_objects [get_nets out_clk]] {
    set pad_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/c2p]
  }
  if {$pad_pin eq {}} { error "clock_tree: no pad on out_clk" }
  set pad_early [get_property $pad_pin arrival_min_rise]
  set pad_late [get_property $pad_pin arrival_max_rise]
  puts [format "clock_tree: out_clk pad input %s at %.3f early, %.3f late" [get_full_name $pad_pin] $pad_early $pad_late]
  set count 0
  foreach port [lsort [lmap port [get_ports {out_data[*] out_frame}] { get_full_name $port }]] {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max]
    if {[llength $ends] == 0} { error "clock_tree: no path to $port" }
    set start [get_property [lindex $ends 0] startpoint]
    set flop_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0]
    if {$flop_pin eq {}} { error "clock_tree: $port starts at [get_full_name $start], not at a flop" }
    set early [expr {[get_property $flop_pin arrival_min_rise] - $pad_early}]
    set late [expr {[get_property $flop_pin arrival_max_rise] - $pad_late}]
    puts [format "clock_tree: branch %s %s %.3f %.3f" $port [get_full_name $flop_pin] $early $late]
    foreach value [list $early $late] {
      if {$count == 0 || $value < $lowest} { set lowest $value }
      if {$count == 0 || $value > $highest} { set highest $value }
    }
    incr count
  }
  puts [format "clock_tree: row clk output_branch %d %.3f %.3f %.3f" $count $lowest $highest [expr {$highest - $lowest}]]
}

# Report every group again at nominal delay. The derates stay removed for the
# rest of the session, so this must come after every derated figure.
unset_timing_derate
puts "clock_tree: derates removed"
foreach entry $groups { report_group nominal {*}$entry }
puts "clock_tree: done"
