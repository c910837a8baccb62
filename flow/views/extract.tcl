# Parasitics of a final database at one corner

source flow/lib/flow.tcl

# Open the final database with this corner's views, one session a corner as
# for the lane's abstract
read_db $::env(VIEW_DB)
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }

# Extract with the flow's rules and the technology LEF's cut resistances,
# and write the corner's SPEF at its capacitance
set corner typ
foreach name {slow fast} {
    if {[string match "*_${name}_*" [file tail $::env(VIEW_SPEF)]]} { set corner $name }
}
puts "views: extracting [file tail $::env(VIEW_DB)] for $::env(VIEW_SPEF) at the $corner corner's capacitance"
set_cut_resistances
extract_parasitics -ext_model_file $::env(FLOW_RCX) -allow_connection_faults
write_spef $::env(VIEW_SPEF)
if {$corner ne "typ"} { scale_spef $::env(VIEW_SPEF) $corner $::env(VIEW_SPEF) }
puts "views: wrote $::env(VIEW_SPEF)"
