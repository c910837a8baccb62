# Lane placement

source flow/lane/setup.tcl
load_stage floorplan
set_routing_layers -signal $signal_layers
release_case_analysis $mode_controls

# Spread the cells
set density 0.60
global_placement -density $density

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

# Report every mode's paths at the functional clock, then the functional mode alone
estimate_parasitics -placement
report_stage place
save_stage place
read_constraints
report_stage place_func
