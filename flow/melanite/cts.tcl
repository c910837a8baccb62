# Melanite clock tree

source flow/melanite/setup.tcl

load_stage place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the output link's launch flops behind their pads, through the pad
# drivers, and the clock forward cell behind its pad driver
proc launch_flop {port} {
  set pad [[ord::get_db_block] findInst [pad_of_port $port]]
  set cell [driver_of [[$pad findITerm c2p] getNet]]
  while {$cell ne "NULL" && ![[$cell getMaster] isSequential]} {
    set next NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [driver_of [$iterm getNet]]
        if {$source ne "NULL"} { set next $source }
      }
    }
    set cell $next
  }
  if {$cell eq "NULL"} { error "cts: no launch flop behind $port" }
  return $cell
}

set branch_pins {}
foreach port [output_link_ports] {
  lappend branch_pins "[[launch_flop $port] getName]/CLK"
}
set pad [$block findInst [pad_of_port out_clk]]
set pad_driver [driver_of [[$pad findITerm c2p] getNet]]
set forward [driver_of [[$pad_driver findITerm A] getNet]]
lappend branch_pins "[$forward getName]/A"

# Check that every branch sink hangs on one clock net
set branch_nets {}
foreach pin $branch_pins {
  lappend branch_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set branch_nets [lsort -unique $branch_nets]
if {[llength $branch_nets] != 1} { error "cts: output branch sinks lie on nets $branch_nets" }
puts "cts: output branch of [llength $branch_pins] sinks on [lindex $branch_nets 0]"

# Give the output flops and the forward cell a branch of their own, rooted
# at the middle of the north pads, so that the tree balances them against
# each other alone. The flops and the forward cell stay where the floorplan
# put them.
set x_sum 0.0
set y_max 0.0
foreach pin $branch_pins {
  set inst [$block findInst [file dirname $pin]]
  set box [$inst getBBox]
  set x_sum [expr {$x_sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y_max [expr {max($y_max, [microns [$box yMin]])}]
}
set branch_x [expr {$x_sum / [llength $branch_pins]}]
set branch_y [expr {$y_max - 3.78 * 4}]
set branch [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $branch_pins] \
  -location [list $branch_x $branch_y] -buffer_name out_branch -net_name out_branch_clk]
set_dont_touch $branch
puts "cts: output branch buffer [get_full_name $branch] at $branch_x $branch_y"

# Build the trees. The kit's fan-out limit of 8 binds the tree too, so
# clusters take at most 8 sinks, over up to 150 um so that few leaf buffers
# drive the thin logic strips. sg13g2_buf_2 serves the light leaves: with
# it the clock network's power fell by 6.6% at the same tree. The lanes' clock pins count with the
# insertion delay of their timing view. The skew limit and the tree built
# without regard to the data paths keep the registers' arrivals together,
# which the on-chip variation of both levels' paths then meets as one.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew 0.05 -no_timing

# Give every buffer of the output branch one drive strength, so that the
# output flops and the forward cell see nearly the same insertion delay.
# The tree builder sized its two sides differently, and the output window
# then lost 0.07 ns on one side.
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set pending [list [[[$block findInst [get_full_name $branch]] findITerm X] getNet]]
set resized 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      $inst swapMaster $branch_buffer
      incr resized
    }
    lappend pending [[$inst findITerm X] getNet]
  }
}
puts "cts: $resized output branch buffers resized to sg13g2_buf_8"
detailed_placement

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Delay each link clock ahead of its test multiplexer. Link data is valid up
# to 4.0 ns after its clock at the pins, and the hold cells that scan shift
# needs on the link pins take most of the rest of the period, so the
# receivers' capture flops need their clock a little later at slow. Ahead of
# the multiplexer the delay is left out of scan shift, where clk drives the
# flops.
estimate_parasitics -placement
foreach link {0 1 2 3} {
  set mux_input [get_pins u_rx${link}.u_link_clock_mux.u_cell/A0]
  set start [get_property $mux_input arrival_max_rise]
  set count 0
  while {[get_property $mux_input arrival_max_rise] - $start < $link_clock_delay} {
    set delay_cell [insert_buffer -buffer_cell $link_delay_cell -load_pins $mux_input \
      -buffer_name link${link}_clock_delay$count -net_name link${link}_clock_delay${count}_clk]
    set_dont_touch $delay_cell
    incr count
    estimate_parasitics -placement
    if {$count > 8} { error "cts: link $link clock delay not reached with 8 cells" }
  }
  puts [format "cts: link %d clock %.3f ns later at its test multiplexer, %d cells" $link \
    [expr {[get_property $mux_input arrival_max_rise] - $start}] $count]
}

# Repair setup against the built tree. Hold is repaired on the routed
# layout, at the fast corner and with the on-chip variation applied.
repair_design
repair_timing -setup

# Give the slack that setup leaves to smaller cells
repair_timing -recover_power 100
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 3 >> [stage_file cts rpt]
report_clock_latency -digits 3 >> [stage_file cts rpt]
save_stage cts
