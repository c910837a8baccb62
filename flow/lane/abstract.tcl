# Lane abstract and timing views

source flow/lane/setup.tcl

# Open the final lane at one corner. Each corner has a session of its own,
# because with several corners loaded every view gets the slow corner's
# clock-to-output delays.
read_db [stage_file eco odb]
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
foreach sdc $::env(FLOW_VIEW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Leave the test controls free, so that the views hold the scan arcs that the
# top's shift mode times as well as the functional ones
release_case_analysis $mode_controls
set_wire_values
set view $::env(FLOW_VIEW)
set corner typ
foreach name {slow fast} {
    if {[string match "*_${name}_*" [file tail $view]]} { set corner $name }
}
extract_wires abstract/[file rootname [file tail $view]] $corner

# Write the timing view of this corner
puts "abstract: timing view $view"
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $design $view

# Write the abstract and the netlist once, from the slow corner's session
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    puts "abstract: $::env(FLOW_VIEW_LEF)"
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW_LEF)
    write_verilog [file join [file dirname $::env(FLOW_VIEW_LEF)] $design.v]
}
