# Parasitics of a final database at one corner

source flow/lib/flow.tcl

# Open the final database with this corner's views, one session a corner as
# for the lane's abstract
read_db $::env(VIEW_DB)
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }

# Extract with the flow's rules and write the corner's SPEF
puts "views: extracting [file tail $::env(VIEW_DB)] for $::env(VIEW_SPEF)"
extract_parasitics -ext_model_file $::env(FLOW_RCX) -allow_connection_faults
write_spef $::env(VIEW_SPEF)
puts "views: wrote $::env(VIEW_SPEF)"
