# SDF of a final netlist at one corner

# Link the netlist with this corner's views, one session a corner as for the
# lane's timing views
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# Time it with the corner's parasitics and the mode's constraints
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
puts "views: [llength [get_cells *]] instances of $::env(VIEW_TOP), worst setup slack [format %.3f [worst_slack -max]] ns"

# Write the delays and timing checks. Enable the reset-to-output arcs only
# now, because the timer leaves them out by default and would write them as
# 0, and timed with them the paths through a reset pin hide the slack above.
set sta_preset_clear_arcs_enabled 1
write_sdf -no_timestamp -digits 4 $::env(VIEW_SDF)
puts "views: wrote $::env(VIEW_SDF)"
