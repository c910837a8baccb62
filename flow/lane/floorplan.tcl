# Lane floorplan

source flow/lane/setup.tcl

# Read the netlist
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
release_case_analysis $mode_controls
set_wire_values

# Remove the buffers of synthesis, which placement and repair rebuild where they are needed
remove_buffers

# Find the macros
set map [macro_of_master $map_master]
set calibration [macro_of_master $calibration_master]
set buffer [macro_of_master $buffer_master]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {map calibration buffer} {
    set master [[set $name] getMaster]
    set ${name}_width [expr {[$master getWidth] / double($dbu)}]
    set ${name}_height [expr {[$master getHeight] / double($dbu)}]
}

# Size the outline from the macros. The map and the calibration memory stand
# side by side at the top with a 30 um channel between them, and the singles
# buffer lies along the bottom, all 10 um inside the die, so the width is
# 10 + 236.8 + 30 + 596.48 + 10 = 883.3 um. A band of 150 um between the
# buffer's pin edge and the map's pin edge holds the front end, so the height
# is 10 + 191.34 + 150 + 336.46 + 10 = 698.3 um. The rows then offer about
# 271,000 um2 to about 121,000 um2 of cells after the scan swap (45%), which
# leaves room for repair, the clock tree and hold buffers.
set edge 10.0
set channel 30.0
set band 150.0
set site_width 0.48
set row_height 3.78
set width [expr {$edge + $map_width + $channel + $calibration_width + $edge}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {$edge + $buffer_height + $band + $map_height + $edge}]
set height [expr {ceil($height / $row_height) * $row_height}]
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um"

# Make the die and rows, with room at the edges for the pins
set core_space 5.0
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_space $core_space [expr {$width - $core_space}] [expr {$height - $core_space}]]

# Make routing tracks on the cells' grid, which the kit's default pitches
# miss, and take the LEF's pitches on the top metals
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the singles buffer along the bottom, mirrored so that its pins face up
place_macro -macro_name [$buffer getName] -location [list $edge $edge] -orientation MX

# Place the map at the top left and the calibration memory at the top right,
# with their pins facing down into the logic
set top_y [expr {$height - $edge}]
place_macro -macro_name [$map getName] -location [list $edge [expr {$top_y - $map_height}]] -orientation R0
place_macro -macro_name [$calibration getName] \
    -location [list [expr {$width - $edge - $calibration_width}] [expr {$top_y - $calibration_height}]] -orientation R0
foreach inst [list $map $calibration $buffer] { $inst setPlacementStatus FIRM }

# Cut the rows around the macros. The kit has no tap or endcap cells.
set halo $macro_halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the deep channel between the map and the calibration memory, which
# would strand cells far from every pin edge.
set channel_left [expr {$edge + $map_width}]
set channel_right [expr {$width - $edge - $calibration_width}]
set channel_bottom [expr {$top_y - $calibration_height - $halo}]
odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($channel_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [expr {round($height * $dbu)}]

# Place the event pins on the west edge, in the band between the buffer and the map
set band_bottom [expr {$edge + $buffer_height + $halo}]
set band_top [expr {$top_y - $map_height - $halo}]
set_io_pin_constraint -pin_names [port_names {ev_*}] -region left:$band_bottom-$band_top

# Place the other pins on the east edge, in the order of the data flow: the
# single output beside the buffer's read side, then status, settings, clock,
# test and BIST, and the memory access nearest the two memories that it reaches.
set east_top [expr {$top_y - $calibration_height - $halo}]
set east_groups {
    {sg_*}
    {st_* cfg_*}
    {clk rst_n}
    {test_mode scan_*}
    {bist_*}
    {mem_*}
}
set east_shares {0.30 0.15 0.05 0.05 0.15 0.30}
set east_low [expr {$edge + $halo}]
set east_span [expr {$east_top - $east_low}]
foreach patterns $east_groups share $east_shares {
    set east_high [expr {$east_low + $share * $east_span}]
    set_io_pin_constraint -pin_names [port_names $patterns] \
        -region right:[format %.2f $east_low]-[format %.2f $east_high]
    set east_low $east_high
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude top:* -exclude bottom:*

# Swap in the scan flops ahead of the grid
scan_swap $scan_map $scan_enable

# Join supply pins to the supply nets; the macros' array supply is VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid: Metal1 rails, joined by via stacks to TopMetal1
# straps that are the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the macro grid: Metal5 straps across the macros' upright Metal4
# supply pins, close enough that several cross the short VDD! pins of the
# periphery, and joined to the TopMetal1 straps above.
define_pdn_grid -name macros -macro -instances [lmap inst [list $map $calibration $buffer] { $inst getName }] \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage floorplan
