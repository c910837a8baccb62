# Melanite floorplan

source flow/melanite/setup.tcl

# Read the views and the synthesized netlist
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $chip_top
read_constraints
set_wire_values
set block [ord::get_db_block]

# Size the die from the core and the pad ring around it
set core_width [expr {$core_sites * 0.48}]
set core_height [expr {$core_rows * 3.78}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set die_width [expr {ceil($core_right + $die_margin)}]
set die_height [expr {ceil($core_top + $die_margin)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
puts "floorplan: die $die_width x $die_height, core $core_width x $core_height"

# Make the routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Place the pad ring
source flow/melanite/pads.tcl

# Place the lanes. Lanes 0 and 1 stand in the west column with their event
# pins facing the link pads, lanes 2 and 3 mirror them in the east column.
# Lane 1 and lane 3 sit above the south band, lane 0 and lane 2 above them.
set lanes [lane_instances]
if {[llength $lanes] != 4} { error "floorplan: expected 4 lanes, found [llength $lanes]" }
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set west_x [expr {$core_x + $receiver_strip}]
set east_x [expr {$core_right - $receiver_strip - $lane_width}]
set lower_y [expr {$core_y + 3.78 * ceil($south_band / 3.78)}]
set upper_y [expr {$core_y + 3.78 * ceil(($south_band + $lane_height + $lane_gap) / 3.78)}]
set east_x [expr {0.48 * floor($east_x / 0.48)}]
foreach {lane x y orient} [list \
    u_lane0 $west_x $upper_y R0 \
    u_lane1 $west_x $lower_y R0 \
    u_lane2 $east_x $upper_y MY \
    u_lane3 $east_x $lower_y MY] {
  place_macro -macro_name $lane -location [list $x $y] -orientation $orient -exact
  [$block findInst $lane] setPlacementStatus FIRM
  puts "floorplan: $lane at $x $y $orient"
}
if {$upper_y + $lane_height > $core_top} { error "floorplan: lanes do not fit the core height" }

# Keep the southwest corner free for the temperature sensor: no cells, no
# rows and no routing below TopMetal2. The grid leaves it out too.
# The blockages take a halo of 2 um on the sides that face the core, because
# the grid ends its straps and rails up to half a width beyond a blockage.
set keepout [keepout_box]
lassign $keepout x0 y0 x1 y1
set keepout_halo [list $x0 $y0 [expr {$x1 + 2.0}] [expr {$y1 + 2.0}]]
create_blockage -region $keepout_halo
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  create_obstruction -region $keepout_halo -layer $layer
}

# Cut the rows under the lanes and the keep-out with its halo
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set dbu_keepout [lmap value $keepout_halo { dbu $value }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [lindex $dbu_keepout 2] && [$box yMin] < [lindex $dbu_keepout 3]} {
    set name [$row getName]
    if {[$box xMax] <= [lindex $dbu_keepout 2]} {
      odb::dbRow_destroy $row
    } else {
      # Keep the part of the row east of the keep-out
      set site [$row getSite]
      set site_width [$site getWidth]
      set core_left [dbu $core_x]
      set start [expr {$core_left + $site_width * (([lindex $dbu_keepout 2] - $core_left) / $site_width + 1)}]
      set count [expr {([$box xMax] - $start) / $site_width}]
      set orient [$row getOrient]
      set y [$box yMin]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $count $site_width
    }
  }
}

# Keep the coincidence window in one compact region at the top of the
# center column, next to the output pads
set window [instances_under $window_prefix]
if {[llength $window] == 0} { error "floorplan: no instance under $window_prefix" }
set window_area 0
foreach inst $window {
  set master [$inst getMaster]
  set window_area [expr {$window_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set center_left [expr {$west_x + $lane_width + $window_channel}]
set center_right [expr {$east_x - $window_channel}]
set window_width [expr {$center_right - $center_left}]
set window_height [expr {3.78 * ceil($window_area / $window_density / $window_width / 3.78)}]
set window_top [expr {$core_top - 3.78 * 8}]
set window_bottom [expr {$window_top - $window_height}]
set region [odb::dbRegion_create $block window_region]
odb::dbBox_create $region [dbu $center_left] [dbu $window_bottom] [dbu $center_right] [dbu $window_top]
set group [odb::dbGroup_create $region window_group]
foreach inst $window { $group addInst $inst }
puts [format "floorplan: window region %.0f x %.0f um for %d cells of %.0f um2" \
  $window_width $window_height [llength $window] $window_area]

# Place each output flop beside its pad, and the clock forward cell beside
# the out_clk pad, so that the output link's skew comes from the pads alone.
# The cells between a flop and its pad (the scan output mux) go one row below.
proc place_beside_pad {inst pad depth} {
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[dbu $::core_top] - [dbu 3.78] * (2 + $depth)}]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $y && $y < [$row_box yMax] && [$row_box xMin] <= $x && $x < [$row_box xMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + $site * (($x - [$row_box xMin]) / $site)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "floorplan: no row for [$inst getName] beside [$pad getName]"
}

foreach port [output_link_ports] {
  set pad [$block findInst [pad_of_port $port]]
  set cell [driver_of [[$pad findITerm c2p] getNet]]
  set depth 0
  while {$cell ne "NULL" && ![[$cell getMaster] isSequential]} {
    place_beside_pad $cell $pad [expr {$depth + 1}]
    set flop NULL
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [driver_of [$iterm getNet]]
      if {$source ne "NULL" && [[$source getMaster] isSequential] && [[$source getMaster] isCore]} {
        set flop $source
      }
    }
    if {$flop eq "NULL"} { error "floorplan: no output flop found behind $port" }
    set cell $flop
    incr depth
  }
  if {$cell eq "NULL"} { error "floorplan: $port has no driver" }

  # Take the flop of double drive, whose clock-to-output delay comes
  # nearest to the forward cell's delay
  if {[[$cell getMaster] getName] eq "sg13g2_dfrbpq_1"} {
    $cell swapMaster [[ord::get_db] findMaster sg13g2_dfrbpq_2]
  }
  place_beside_pad $cell $pad 0
  puts "floorplan: [$cell getName] beside the $port pad"
}
set pad [$block findInst [pad_of_port out_clk]]
set forward [driver_of [[$pad findITerm c2p] getNet]]
place_beside_pad $forward $pad 0
puts "floorplan: [$forward getName] beside the out_clk pad"

# Drive each of these pads through one strong buffer in the row above its
# launch cell, so that every pad sees the same edge and the flops and the
# forward cell differ only in their own delay
foreach port [concat [output_link_ports] out_clk] {
  set pad [$block findInst [pad_of_port $port]]
  set name [string map {[ _ ] _} $port]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$pad getName]/c2p"] \
    -buffer_name ${name}_pad_driver -net_name ${name}_pad]
  place_beside_pad [$block findInst [get_full_name $buffer]] $pad -1
  set_dont_touch $buffer
}
puts "floorplan: output link pads driven through sg13g2_buf_8"

save_stage floorplan
