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

# Capacitance of the extracted wires at each corner. Sign-off times the slow
# corner with maximum RC and the fast one with minimum RC, which scale the
# extracted capacitance by 1.12 and 0.88.
set ::wire_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Write a copy of an extraction whose capacitance unit carries a corner's scale
proc scale_spef {spef corner out} {
    set scale [dict get $::wire_cap_scale $corner]
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "flow: no capacitance unit of 1 PF in $spef"
    }
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
}

# Give each cut layer the resistance of the technology LEF. The kit's wire
# values set the vias to a few milliohms for the estimates, and extraction
# takes that for every routed via too, which left up to 0.12 ns of clock
# latency out at the fast corner.
proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    foreach lef $::env(FLOW_LEFS) {
        set channel [open $lef]
        set lines [split [read $channel] \n]
        close $channel
        set layer ""
        set cut 0
        foreach line $lines {
            set line [string trim $line]
            if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
                set layer $name
                set cut 0
            } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
                set cut 1
            } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
                [$tech findLayer $layer] setResistance $ohms
            } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
                set cut 0
            }
        }
    }
}

# Extract the routed wires and time with them at a corner's capacitance.
# Timing sees an extraction only once it is read back as SPEF.
proc extract_wires {name {corner typ}} {
    set_cut_resistances
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef [stage_file $name spef]
    if {$corner ne "typ"} {
        scale_spef [stage_file $name spef] $corner [stage_file $name spef]
    }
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
