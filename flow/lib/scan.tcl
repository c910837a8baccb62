# Scan insertion

# Net of a port, made if the netlist leaves the port open
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Replace one instance by another master of the same pins plus more, keeping
# its name, place and connections.
proc scan_replace_instance {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL"} { error "scan: $name has no pin $pin on [$master getName]" }
        $iterm connect $net
    }
    if {$placed} {
        $twin setOrient $orient
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
    }
    return $twin
}

# Swap every flop whose master is a key of cell_map for its scan twin and
# join its scan enable to the enable port. The scan data pins stay open until
# the chains are stitched. The kit's scan flops take SCD and SCE.
proc scan_swap {cell_map enable_port} {
    set db [ord::get_db]
    set enable [scan_port_net $enable_port]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $cell_map [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    foreach inst $flops {
        set twin_name [dict get $cell_map [[$inst getMaster] getName]]
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} { error "scan: no master $twin_name" }
        set inst [scan_replace_instance $inst $twin]
        [$inst findITerm SCE] connect $enable
    }
    puts "scan: [llength $flops] flops swapped for scan flops"
    return [llength $flops]
}

# Scan flops in serpentine order: rows of band_um height from the bottom,
# alternately east to west and west to east, starting at the east edge where
# the scan ports are.
proc scan_order {flops band_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round($band_um * $dbu)}]
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? $x : -$x}]
        lappend keyed [list $row $along $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted { lindex $item 2 }]
}

# True if the instance's name matches one of the patterns
proc scan_name_matches {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Stitch the swapped flops into chains by location. chains is a list of
# {scan_in_port scan_out_port} pairs; the flops are cut into runs of equal
# length, one for each chain, in serpentine order. A chain never ends on a
# flop that matches avoid_end (the first stage of a synchronizer), because its
# output would then carry a value that has not settled: such a flop swaps
# places with the nearest earlier flop of the chain that doesn't match.
proc scan_stitch {scan_cells chains band_um avoid_end} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_cells} { lappend flops $inst }
    }
    set ordered [scan_order $flops $band_um]
    set total [llength $ordered]
    set count [llength $chains]
    set start 0
    set lengths {}
    for {set c 0} {$c < $count} {incr c} {
        set end [expr {($total * ($c + 1)) / $count}]
        set chain [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        # Move a synchronizer first stage away from the end of the chain
        set last [expr {[llength $chain] - 1}]
        for {set i $last} {$i >= 0 && [scan_name_matches [lindex $chain $i] $avoid_end]} {incr i -1} {}
        if {$i < 0} { error "scan: chain $c holds only flops that may not end it" }
        if {$i != $last} {
            set keep [lindex $chain $i]
            set chain [lreplace $chain $i $i]
            lappend chain $keep
        }

        lassign [lindex $chains $c] in_port out_port
        set previous [scan_port_net $in_port]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $previous
            }
        }
        scan_drive_port $out_port $previous
        lappend lengths [llength $chain]
        puts "scan: chain $c from $in_port to $out_port through [llength $chain] flops"
    }
    return $lengths
}

# Hand an output port from its present driver (the RTL ties scan outputs low)
# to the last net of a chain, and remove the cells that drove nothing else.
# A former net that still has loads is renamed, because a net that keeps the
# port's name would join the tie to the port again in a DEF or netlist.
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set name [$old getName]
        $bterm disconnect
        scan_remove_dead $old
        set kept [$block findNet $name]
        if {$kept ne "NULL"} { $kept rename "[string map {[ _ ] _} $port]tied" }
    }
    $bterm connect $net
}

# Remove a net that reads nothing, with the cells that drove only it, back
# through their inputs.
proc scan_remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set busy 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set busy 1 }
            if {[$iterm isInputSignal]} { lappend inputs $other }
        }
        if {$busy} continue
        odb::dbInst_destroy $inst
        foreach input $inputs { scan_remove_dead $input }
    }
}
