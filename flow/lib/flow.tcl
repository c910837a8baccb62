# Flow library

# Read the technology, cell and macro views that the make flow names
proc read_views {} {
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

# Sizes in database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Read the constraints of the flow's mode, in order
proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
}

# Leave ports that the modes hold by case analysis free, so that the layout
# steps buffer their nets and repair the paths of every mode
proc release_case_analysis {ports} {
    unset_case_analysis [get_ports $ports]
}

# Set the wire values of the kit's layout flow
proc set_wire_values {} {
    source $::env(FLOW_RC)
}

# Path of a stage's output
proc stage_file {stage suffix} {
    return [file join $::env(FLOW_OUT) $stage.$suffix]
}

# Open a saved stage with its libraries, constraints and wire values
proc load_stage {stage} {
    read_db [stage_file $stage odb]
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
    read_constraints
    set_wire_values
}

# Extract the routed wires and time with them. Timing sees an extraction
# only once it is read back as SPEF.
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef [stage_file $name spef]
    read_spef [stage_file $name spef]
}

# Save a stage as a database, as DEF for the tools that can't read it, and
# as a netlist for the equivalence check
proc save_stage {stage} {
    puts "flow: saving $stage"
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
}

# Instances whose master has the given name
proc instances_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

# The single instance of a macro master; stop if there is none or several
proc macro_of_master {master} {
    set found [instances_of_master $master]
    if {[llength $found] != 1} {
        error "expected one instance of $master, found [llength $found]"
    }
    return [lindex $found 0]
}

# Ports whose names match any of the patterns, as a list of names
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -unique $names]
}

# Write the timing, area and check reports of a stage
proc report_stage {stage} {
    set file [stage_file $stage rpt]
    puts "flow: reports of $stage in $file"
    set channel [open $file w]
    puts $channel "$stage reports"
    close $channel
    foreach command {
        {report_design_area}
        {report_wns -digits 3}
        {report_tns -digits 3}
        {report_worst_slack -max -digits 3}
        {report_worst_slack -min -digits 3}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end}
        {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end}
        {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3}
        {report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3}
    } {
        set channel [open $file a]
        puts $channel "\n== $command"
        close $channel
        eval "$command >> $file"
    }
}
