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

# Make the die and rows of the part's outline, with room at the edges for the pins
set width $die_width
set height $die_height
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um"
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

# Place the macros where the part's settings put them
foreach name {buffer map calibration} {
    lassign [set ${name}_place] x y orientation
    place_macro -macro_name [[set $name] getName] -location [list $x $y] -orientation $orientation
    [set $name] setPlacementStatus FIRM
}

# Cut the rows around the macros. The kit has no tap or endcap cells.
set halo $macro_halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the part's deep channels
foreach box $placement_blockages {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Place the event pins on the west edge
lassign $west_pin_span west_low west_high
set_io_pin_constraint -pin_names [port_names {ev_*}] -region left:$west_low-$west_high

# Place the other pins on the east edge, in the order of the data flow: the
# single output beside the buffer's read side, then status, settings, clock,
# test and BIST, and the memory access nearest the two memories that it reaches.
set east_groups {
    {sg_*}
    {st_* cfg_*}
    {clk rst_n}
    {test_mode scan_*}
    {bist_*}
    {mem_*}
}
set east_shares {0.30 0.15 0.05 0.05 0.15 0.30}
lassign $east_pin_span east_low east_top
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
