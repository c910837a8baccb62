# Melanite routing

source flow/melanite/setup.tcl
source flow/lib/spares.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Release the window's cells from their region, which served placement. The
# repairs from here on upsize them and add buffers, which must be free to
# stand beside it.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Put an antenna diode beside each lane input and beside each gate that a
# lane output drives. The lane's abstract has no antenna values, so the
# router can't see the gates behind its pins, nor this level's wire that a
# lane's own metal joins.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "lane_edge_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach lane [lane_instances] {
  foreach iterm [[$block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { add_diode $net $x $y }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![[$inst getMaster] isCore]} continue
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "route: $diodes antenna diodes at the lane edges"
global_connect
detailed_placement
check_placement

# Route signals on Metal2 to TopMetal1 and clocks on Metal4 to TopMetal1.
# Metal2 and Metal3 get room at the pins, as the cells and pads crowd them.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file [stage_file route_congestion rpt] -allow_congestion

# Repair limits and timing on the global routes. Of repair_design, keep the
# resized cells and the fanout buffers, and take out the slew and wire
# buffers that it adds: over 9,000 of them sit on nets over the lanes for the
# router's own crosstalk aim, which no limit of sign-off asks for, and took
# 2% of the core. Its wire buffers put ten of these between the stages of the
# merge's compare chain, 0.17 ns each. Without its resizing, the
# output link's CRC paths missed flat timing by 0.3 ns. Setup repair changes
# the cells of failing paths alone: sizing all cells together before
# detailed routing buffered 8,117 nets of paths that met, for slack that
# the ECO's own repair keeps in hand on the extracted wires.
estimate_parasitics -global_routing
global_route -start_incremental
set before_repair [dict create]
foreach inst [$block getInsts] { dict set before_repair [$inst getName] [$inst getMaster] }
repair_design
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] && ([string match load_slew* $name] || [regexp {^wire[0-9]+$} $name])} {
    lappend added [$inst getName]
  }
}
if {[llength $added]} { remove_buffers {*}$added }

# Give back their size to the drivers that repair_design made smaller behind
# its new buffers, because they drive the whole net again
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} continue
  set master [dict get $before_repair $name]
  if {[$inst getMaster] ne $master && [$master getWidth] > [[$inst getMaster] getWidth]} {
    $inst swapMaster $master
    incr restored
  }
}
puts "route: $restored drivers that repair_design made smaller took their size back"
puts "route: kept the cells that repair_design resized and its fanout buffers, and removed its [llength $added] slew and wire buffers"
repair_timing -setup -skip_pin_swap -few_cells

# Add spare clusters for the logic that the clock tree and the repairs put
# beyond the reach of the first ones
lassign [spare_cluster_places] spare_places next_cluster
set added_places [spare_cover [spare_logic_points] [dbu $spare_radius] [dbu $spare_bin] $spare_places]
if {[llength $added_places]} { insert_spare_clusters $added_places $next_cluster }
puts "route: [llength $added_places] spare clusters added after the tree and repairs"
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes, then route in detail
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc [stage_file route_drc rpt] -droute_end_iter 64
check_antennas -report_file [stage_file route_antenna rpt]

# Fill the rows with filler cells alone, because decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Join each chip port to its pad's bond pin with a wire inside the pin, so
# that extraction sees the port's net as metal. The port's pin lies on the
# bond pin, and the router leaves such a net without wire.
set port_layer [[ord::get_db_tech] findLayer Metal3]
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $port_layer ROUTED
  if {$x1 - $x0 > $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    $encoder addPoint [expr {$x0 + 1000}] $y
    $encoder addPoint [expr {$x1 - 1000}] $y
  } else {
    set x [expr {($x0 + $x1) / 2}]
    $encoder addPoint $x [expr {$y0 + 1000}]
    $encoder addPoint $x [expr {$y1 - 1000}]
  }
  $encoder end
  incr joined
}
puts "route: $joined ports joined to their bond pins"

# Report on the global routes. Extraction refuses the ports' nets, whose
# pins overlap the pads' bond pins without a wire of the router, so the
# sign-off's extraction is the one that times the routed layout.
estimate_parasitics -global_routing
report_stage route
report_clock_skew -digits 3 >> [stage_file route rpt]
report_clock_latency -digits 3 >> [stage_file route rpt]
save_stage route
