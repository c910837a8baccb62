# Melanite metal change result

source flow/melanite/setup.tcl

# Read the spliced layout with its libraries and constraints
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def [stage_file metal_eco_spliced def]
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_constraints
set_wire_values
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Check the rules that the router's splice could break
check_placement
check_antennas -report_file [stage_file metal_eco_antenna rpt]

# Report on placement estimates; the sign-off's extraction times the layout
estimate_parasitics -placement
save_stage metal_eco
report_stage metal_eco
