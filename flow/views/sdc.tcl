# Constraints of one mode on a final database

source flow/lib/flow.tcl

# Open the final database at the slow corner
read_db $::env(VIEW_DB)
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }

# Read the mode's constraints as sign-off reads them, with the clock tree
# built and every clock propagated
set ::clock_tree_built 1
foreach sdc $::env(VIEW_MODE_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Write them out whole, so that the view needs none of the sourced files
puts "views: writing $::env(VIEW_SDC)"
write_sdc -no_timestamp $::env(VIEW_SDC)
