# Lane ECO

source flow/lane/setup.tcl

# Open the routed lane at the slow and the fast corner. Hold is repaired
# against the fast views, which sign-off times it with, and setup against the
# slow ones.
define_corners slow fast
read_db [stage_file route odb]
foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
release_case_analysis $mode_controls
set_wire_values
set_routing_layers -signal $signal_layers -clock $signal_layers

# Time the routed wires as extracted, at each corner's capacitance
set_cut_resistances
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef [stage_file eco_start spef]
foreach corner {slow fast} {
    scale_spef [stage_file eco_start spef] $corner [stage_file eco_start_$corner spef]
    read_spef -corner $corner [stage_file eco_start_$corner spef]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note the cells and their masters ahead of the edits
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# Take the fill out, so that new cells find room in the rows
remove_fillers

# Open an incremental route, so that the nets whose pins change are routed again
global_route -start_incremental

# Apply the change script of the ECO, if one is given
if {[info exists ::env(FLOW_ECO)] && $::env(FLOW_ECO) ne ""} {
    puts "eco: applying $::env(FLOW_ECO)"
    source $::env(FLOW_ECO)
}

# Put a diode beside each input pin, so that the gates behind the pins stay
# protected whatever wire the top brings to them, up to about 1 mm of it, also
# under an antenna count that gives no credit to a driver joined only above.
# The abstract then states each diode's area on its pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name "input_diode_[string map {[ _ ] _} [$bterm getName]]"
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    set pin [$bterm getBBox]
    $diode setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "eco: $diodes input diodes"
global_connect

# Repair limits, setup and hold on the extracted wires. The hold margin is
# kept at the fast corner, where the SRAMs' inputs have least to spare.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# Legalize the new and resized cells alone. The others are locked around the
# placement, because legalizing moves neighbours, the clock tree's among them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $locked] cells held in place"
check_placement
global_route -end_incremental

# Route the touched nets, and repair antennas until none is left, because a
# rerouted long net can break the rule again
detailed_route
set violations [check_antennas]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    puts "eco: antenna round $round, $violations nets"
    repair_antennas $antenna_diode
    detailed_route
    set violations [check_antennas]
}
if {$violations > 0} { error "eco: $violations antenna violations left" }

# Fill the rows again with filler cells alone, because decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# Report
extract_wires eco
report_stage eco
save_stage eco
