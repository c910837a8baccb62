# Lane placement

source flow/lane/setup.tcl
load_stage floorplan
set_routing_layers -signal $signal_layers
release_case_analysis $mode_controls

# Fix the crystal map's capture flops at its data pins
source flow/lane/capture.tcl
set map [macro_of_master $map_master]
place_capture_flops $map {A_DOUT*} $macro_halo

# Spread the cells
set density 0.60
global_placement -density $density {*}$placement_options

# Add spare clusters among the logic, and one more at the pins of each SRAM
source flow/lib/spares.tcl
set logic_points [spare_logic_points]
set spare_places [spare_cover $logic_points [dbu $spare_radius] [dbu $spare_bin]]
foreach master [list $map_master $calibration_master $buffer_master] {
  lappend spare_places [spare_point_at_pins $logic_points [macro_of_master $master]]
}
set spare_area [insert_spare_clusters $spare_places]
puts [format "place: spares take %.2f%% of the logic area" [expr {100.0 * $spare_area / [logic_area]}]]

# Stitch the chains by location
scan_stitch $scan_cells $scan_chains 20.0 $scan_avoid_end

# Buffer the ports and repair slew, load and fan-out
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement
check_capture_nets $map {A_DOUT*} $capture_reach

# Report every mode's paths at the functional clock, then the functional mode alone
estimate_parasitics -placement
report_stage place
save_stage place
read_constraints
report_stage place_func
