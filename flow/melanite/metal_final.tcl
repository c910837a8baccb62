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

# Check the spliced wiring against the rules, and stop on any violation
check_placement
check_antennas -report_file [stage_file metal_eco_antenna rpt]
detailed_route -check_only -output_drc [stage_file metal_eco_drc rpt]
set channel [open [stage_file metal_eco_drc rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} { error "metal_final: $violations routing violations in the spliced layout" }
puts "metal_final: the spliced layout has no routing violation"

# Report on placement estimates; the sign-off's extraction times the layout
estimate_parasitics -placement
save_stage metal_eco
report_stage metal_eco
