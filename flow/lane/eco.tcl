# Lane ECO

source flow/lane/setup.tcl
load_stage route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
release_case_analysis $mode_controls

# Apply the change script of the ECO, if one is given
if {[info exists ::env(FLOW_ECO)] && $::env(FLOW_ECO) ne ""} {
    puts "eco: applying $::env(FLOW_ECO)"
    source $::env(FLOW_ECO)
}

# Route what the change touched
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route
global_connect

# Report
extract_wires eco
report_stage eco
save_stage eco
