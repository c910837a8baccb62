# Crystal map capture flops

# Place the flop that each A_DOUT pin of the map drives in the rows just
# below that pin, fixed, and keep repair off the net. Pins stand 11.24 um
# apart and a scan flop is 16.8 um wide, so the flops alternate between the
# two rows nearest the pin edge.
proc place_capture_flops {macro pin_pattern halo} {
    set block [ord::get_db_block]
    set pin_edge [microns [[$macro getBBox] yMin]]

    # Find the two highest rows below the halo
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMax]] <= $pin_edge - $halo + 1e-3
            && [microns [$box xMin]] <= [microns [[$macro getBBox] xMin]]
            && [microns [$box xMax]] >= [microns [[$macro getBBox] xMax]]} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 1]
    if {[llength $rows] != 2} {
        error "capture: no two rows span the pin edge of [$macro getName]"
    }

    set placed 0
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $pin_pattern $name]} { continue }
        set net [$iterm getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] != 1} {
            error "capture: $name of [$macro getName] has [llength $loads] loads"
        }
        set flop [[lindex $loads 0] getInst]

        # Center the flop under its pin, on the row's sites
        regexp {\[([0-9]+)\]} $name -> bit
        set row [lindex [lindex $rows [expr {$bit % 2}]] 1]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        set width [[$flop getMaster] getWidth]
        set x [expr {$origin + round(($pin_x - $width / 2 - $origin) / double($site)) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        $net setDoNotTouch 1
        incr placed
    }
    puts "capture: $placed flops fixed at the $pin_pattern pins of [$macro getName]"
    return $placed
}

# Check that each A_DOUT pin drives one flop within reach, with no buffer
proc check_capture_nets {macro pin_pattern reach} {
    set worst 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $pin_pattern $name]} { continue }
        set net [$iterm getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] != 1 || ![$master isSequential]} {
            error "capture: $name drives [llength $loads] pins, the first on [$master getName]"
        }
        set box [$iterm getBBox]
        set load_box [[lindex $loads 0] getBBox]
        set distance [microns [expr {abs([$box xMin] - [$load_box xMin]) + abs([$box yMin] - [$load_box yMin])}]]
        if {$distance > $reach} {
            error "capture: $name reaches its flop over [format %.1f $distance] um, more than $reach"
        }
        set worst [expr {max($worst, $distance)}]
        incr count
    }
    if {$count == 0} { error "capture: no $pin_pattern pin on [$macro getName]" }
    puts [format "capture: %d nets, each one flop, at most %.1f um from its pin" $count $worst]
}
