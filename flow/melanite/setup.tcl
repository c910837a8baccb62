# Melanite setup

source flow/lib/flow.tcl
source flow/lib/scan.tcl

# Part of the make flow: the chip's top, the lane it places, and that
# part's floorplan sizes and link clock delay
set chip_top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "melanite"}]
set lane_master [expr {[info exists ::env(FLOW_LANE)] ? $::env(FLOW_LANE) : "lane"}]
source flow/melanite/$chip_top.tcl

# Window region, sized from the cells of the window at this density. Its
# compare logic is dense in wires, and at 0.55 it did not route.
set window_prefix u_coinc_window
set window_density 0.45

# Channel kept between the window region and each lane's pin edge
set window_channel 40.0

# Placement settings
set place_density 0.60

# Spare clusters: one within spare_radius of every logic cell, and one
# within spare_dense_radius over the register block and the window
set spare_radius 150.0
set spare_dense_radius 120.0
set spare_bin 30.0

# Scan settings: top chain segments, one behind each half chain of a lane
set scan_segments 8

# Cell of each link clock's delay ahead of its test multiplexer. The part
# sets the delay.
set link_delay_cell sg13g2_dlygate4sd2_1

# Hold slack that each ECO session keeps in hand at the ends it repairs, for
# the difference between the layout's extraction and sign-off's
set eco_hold_margin 0.03

# Routing layers. The clock nets keep to Metal4 and above, whose lower
# resistance took 0.09 ns off the top's latest clock arrival.
set signal_layers Metal2-TopMetal1
set clock_layers Metal4-TopMetal1

# Core and keep-out boxes in microns
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc keepout_box {} {
  lassign [core_box] x0 y0
  return [list $x0 $y0 [expr {$x0 + $::keepout_size}] [expr {$y0 + $::keepout_size}]]
}

# Instances of the lane, by master
proc lane_instances {} {
  return [lsort [lmap inst [instances_of_master $::lane_master] { $inst getName }]]
}

# Instances whose names begin with a prefix, in either hierarchy separator
proc instances_under {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "${prefix}.*" $name] || [string match "${prefix}/*" $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Driver instance of a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Output ports of the forwarded link, which launch from flops beside their pads
proc output_link_ports {} {
  set ports out_frame
  for {set bit 0} {$bit < 16} {incr bit} { lappend ports "out_data\[$bit\]" }
  return $ports
}

# Pad of a chip port: the pad cell on the port's net
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "pads: no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
      return [[$iterm getInst] getName]
    }
  }
  error "pads: port $port reaches no pad"
}
