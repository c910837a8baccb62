# Melanite power grid

source flow/melanite/setup.tcl

load_stage floorplan
set block [ord::get_db_block]

# Join the cells', lanes' and pads' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on Metal1, TopMetal1 straps over the rails and TopMetal2
# straps over the whole core, lanes and keep-out included. Metal5 straps are
# added after the grid. Straps and rings wider than 5 um keep 5 um or more
# from their neighbours on TopMetal2, where the kit asks for it along runs
# over 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {6.0 6.0} \
  -core_offsets {8.0 8.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -spacing 16.0 -offset 10.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.0 -spacing 22.0 -offset 12.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each lane's TopMetal1 supply pins to the TopMetal2 straps above it
define_pdn_grid -name lanes -macro -instances [lane_instances] -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Lay a Metal5 strap over every eighth rail of each net, 11.34 um apart,
# along the rail's own length. The rail's stacked vias to TopMetal1 land on
# the strap and join it, and the stacked vias of the other net's rails pass
# beside it. A piece that crosses no stacked via is left out, because it
# would float.
set tech [ord::get_db_tech]
set first_rail [dbu $core_y]
set rail_step [dbu 3.78]
set strap_half [dbu 0.9]
set metal5 [$tech findLayer Metal5]
set m5_count 0
set m5_floating 0
foreach net {VDD VSS} rail_index {1 4} {
  set net_object [$block findNet $net]
  set rails {}
  set stacks {}
  foreach swire [$net_object getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $metal5} { lappend stacks [$wire getViaXY] }
        }
      } elseif {[$wire getTechLayer] eq [$tech findLayer Metal1] && [$wire getWireShapeType] eq "FOLLOWPIN"} {
        set centre [expr {([$wire yMin] + [$wire yMax]) / 2 - $first_rail}]
        if {$centre % $rail_step == 0 && ($centre / $rail_step) % 8 == $rail_index} {
          lappend rails [list [$wire xMin] [$wire xMax] [expr {$centre + $first_rail}]]
        }
      }
    }
  }
  set swire [odb::dbSWire_create $net_object ROUTED]
  foreach rail $rails {
    lassign $rail x0 x1 y
    set joined 0
    foreach stack $stacks {
      lassign $stack sx sy
      if {$sy == $y && $sx > $x0 && $sx < $x1} { set joined 1; break }
    }
    if {!$joined} { incr m5_floating; continue }
    odb::dbSBox_create $swire $metal5 $x0 [expr {$y - $strap_half}] $x1 [expr {$y + $strap_half}] STRIPE
    incr m5_count
  }
}
if {$m5_count == 0} { error "pdn: no Metal5 straps" }
puts "pdn: $m5_count Metal5 strap pieces on the rails, $m5_floating short pieces without a stacked via left out"

# Check that the grid left the keep-out to TopMetal2
set keepout [lmap value [keepout_box] { dbu $value }]
set inside 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
      } elseif {[$wire getBlockVia] ne "NULL"} {
        set layer [[$wire getBlockVia] getBottomLayer]
      } else {
        set layer [[$wire getTechVia] getBottomLayer]
      }
      if {[$layer getName] eq "TopMetal2"} continue
      if {[$wire xMin] < [lindex $keepout 2] && [$wire xMax] > [lindex $keepout 0] &&
          [$wire yMin] < [lindex $keepout 3] && [$wire yMax] > [lindex $keepout 1]} {
        incr inside
      }
    }
  }
}
if {$inside} { error "pdn: $inside grid shapes below TopMetal2 in the keep-out" }

# Join each core supply pad to the core ring with metal of its own, straight
# inward from the pad. A VDD pad leaves on its TopMetal2 tab, a VSS pad on
# its TopMetal1 rail, and each crosses the other net's ring on the other top
# layer. The pad ring's rails are not counted on to carry current.
proc ring_boxes {net} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} continue
      lappend boxes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $boxes
}

# Boxes of a net on a layer that overlap a box, less those of a shape type
proc net_boxes_over {net layer x0 y0 x1 y1 {skip_type ""}} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getWireShapeType] eq $skip_type} continue
      if {[$wire isVia]} {
        set boxes {}
        foreach box [[expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}] getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lassign [$wire getViaXY] vx vy
            lappend boxes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } elseif {[[$wire getTechLayer] getName] eq $layer} {
        set boxes [list [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      } else {
        set boxes {}
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { lappend found $box }
      }
    }
  }
  return $found
}

# TopVia2 array filling a box
proc top_via {width height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "pad_strap_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set cut 900
  set pitch 1960
  set columns [expr {($width - 2 * 500 - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * 500 - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} { error "pdn: no room for a via in $width by $height" }
  set enclose_x [expr {($width - $columns * $cut - ($columns - 1) * ($pitch - $cut)) / 2}]
  set enclose_y [expr {($height - $rows * $cut - ($rows - 1) * ($pitch - $cut)) / 2}]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setXBottomEnclosure $enclose_x
  $params setYBottomEnclosure $enclose_y
  $params setXTopEnclosure $enclose_x
  $params setYTopEnclosure $enclose_y
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

# TopVia2 arrays over a box, split along the strap around the grid's own
# vias there, whose cuts would otherwise sit too close to the new ones
proc place_top_vias {swire x0 y0 x1 y1 along} {
  set block [ord::get_db_block]
  set cut_layer [[ord::get_db_tech] findLayer TopVia2]
  set keep [dbu 1.5]
  set pieces [list [expr {$along eq "x" ? [list $x0 $x1] : [list $y0 $y1]}]]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach other [$net getSWires] {
      foreach wire [$other getWires] {
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL" || [string match pad_strap_via_* [[$wire getBlockVia] getName]]} continue
        lassign [$wire getViaXY] vx vy
        foreach box [[$wire getBlockVia] getBoxes] {
          if {[$box getTechLayer] ne $cut_layer} continue
          set bx0 [expr {$vx + [$box xMin] - $keep}]; set by0 [expr {$vy + [$box yMin] - $keep}]
          set bx1 [expr {$vx + [$box xMax] + $keep}]; set by1 [expr {$vy + [$box yMax] + $keep}]
          if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
          if {$along eq "x"} { set cut0 $bx0; set cut1 $bx1 } else { set cut0 $by0; set cut1 $by1 }
          set kept {}
          foreach piece $pieces {
            lassign $piece a b
            if {$cut1 <= $a || $cut0 >= $b} { lappend kept $piece; continue }
            if {$cut0 > $a} { lappend kept [list $a $cut0] }
            if {$cut1 < $b} { lappend kept [list $cut1 $b] }
          }
          set pieces $kept
        }
      }
    }
  }
  set placed 0
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a < [dbu 2.0]} continue
    if {$along eq "x"} { set box [list $a $y0 $b $y1] } else { set box [list $x0 $a $x1 $b] }
    lassign $box qx0 qy0 qx1 qy1
    odb::dbSBox_create $swire [top_via [expr {$qx1 - $qx0}] [expr {$qy1 - $qy0}]] \
      [expr {($qx0 + $qx1) / 2}] [expr {($qy0 + $qy1) / 2}] PADRING
    incr placed
  }
  if {$placed == 0} { error "pdn: no room for a via in $x0 $y0 $x1 $y1" }
}

# Pad geometry in the pad's own frame: u runs along the pad row, v from the
# pad's outer edge towards the core. Straps keep clear of the other net's
# shapes beside them on their layer.
set strap_clearance [dbu 6.0]
set strap_min_width [dbu 5.0]
set strap_max_width [dbu 29.0]
set strap_gap [dbu 6.0]
set sources {}
set die [$block getDieArea]
foreach {net master u0 u1 v0} {
  VDD sg13g2_IOPadVdd 7.5 72.5 141.5
  VSS sg13g2_IOPadVss 5.0 75.0 160.0
} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  foreach pad [instances_of_master $master] {
    set box [$pad getBBox]
    set px0 [$box xMin]; set py0 [$box yMin]; set px1 [$box xMax]; set py1 [$box yMax]
    set gaps [list [expr {$px0 - [$die xMin]}] [expr {[$die xMax] - $px1}] [expr {$py0 - [$die yMin]}] [expr {[$die yMax] - $py1}]]
    set side [lindex {west east south north} [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]]
    set layer [expr {$net eq "VSS" && $side in {south north} ? "TopMetal1" : "TopMetal2"}]

    # Find the ring of the pad's net on its side
    set ring {}
    foreach item [ring_boxes $net] {
      lassign $item ring_layer rx0 ry0 rx1 ry1
      set vertical [expr {($ry1 - $ry0) > ($rx1 - $rx0)}]
      if {$side in {west east} && $vertical && ($side eq "west") == ($rx0 < [$die xMax] / 2)} { set ring $item }
      if {$side in {south north} && !$vertical && ($side eq "south") == ($ry0 < [$die yMax] / 2)} { set ring $item }
    }
    if {$ring eq {}} { error "pdn: no $net ring on the $side side for [$pad getName]" }
    lassign $ring ring_layer rx0 ry0 rx1 ry1

    # Strap box along v, from the pad's tab or rail to the far edge of the ring
    switch $side {
      south { set along {x}; set from [expr {$py0 + [dbu $v0]}]; set to $ry1; set low $px0 }
      north { set along {x}; set from [expr {$py1 - [dbu $v0]}]; set to $ry0; set low $px0 }
      west  { set along {y}; set from [expr {$px0 + [dbu $v0]}]; set to $rx1; set low $py0 }
      east  { set along {y}; set from [expr {$px1 - [dbu $v0]}]; set to $rx0; set low $py0 }
    }
    set start [expr {min($from, $to)}]
    set end [expr {max($from, $to)}]

    # Cut the pad's span around the other net's shapes on the strap's layer,
    # those beside the span within the clearance included. On a larger die a
    # corner pad's strap ran 1.6 um beside the other net's ring.
    set pieces [list [list [expr {$low + [dbu $u0]}] [expr {$low + [dbu $u1]}]]]
    set near0 [expr {$low + [dbu $u0] - $strap_clearance}]
    set near1 [expr {$low + [dbu $u1] + $strap_clearance}]
    if {$along eq "x"} {
      set blocking [net_boxes_over $other $layer $near0 $start $near1 $end]
    } else {
      set blocking [net_boxes_over $other $layer $start $near0 $end $near1]
    }
    foreach item $blocking {
      lassign $item bx0 by0 bx1 by1
      if {$along eq "x"} { set cut0 [expr {$bx0 - $strap_clearance}]; set cut1 [expr {$bx1 + $strap_clearance}] } \
      else { set cut0 [expr {$by0 - $strap_clearance}]; set cut1 [expr {$by1 + $strap_clearance}] }
      set kept {}
      foreach piece $pieces {
        lassign $piece a b
        if {$cut1 <= $a || $cut0 >= $b} { lappend kept $piece; continue }
        if {$cut0 > $a} { lappend kept [list $a $cut0] }
        if {$cut1 < $b} { lappend kept [list $cut1 $b] }
      }
      set pieces $kept
    }
    set pieces [lmap piece $pieces { expr {[lindex $piece 1] - [lindex $piece 0] >= $strap_min_width ? $piece : [continue]} }]
    if {[llength $pieces] == 0} { error "pdn: no room for a strap from [$pad getName] to the $net ring" }

    # Keep a piece the clearance away from a grid shape of its own net that
    # ends closer beside it, because the two would otherwise leave a gap
    # below the layer's spacing. The piece can't run into that shape, as it
    # must stay on the pad's tab across the pad. The ring is left out: the
    # strap joins it, and its corner shapes with it.
    if {$along eq "x"} {
      set own [net_boxes_over $net $layer $near0 $start $near1 $end RING]
    } else {
      set own [net_boxes_over $net $layer $start $near0 $end $near1 RING]
    }
    foreach item $own {
      lassign $item bx0 by0 bx1 by1
      if {$along eq "x"} { set c0 $bx0; set c1 $bx1 } else { set c0 $by0; set c1 $by1 }
      set kept {}
      foreach piece $pieces {
        lassign $piece a b
        if {$c0 >= $b && $c0 - $b < $strap_clearance} { set b [expr {$c0 - $strap_clearance}] }
        if {$c1 <= $a && $a - $c1 < $strap_clearance} { set a [expr {$c1 + $strap_clearance}] }
        if {$b - $a >= $strap_min_width} { lappend kept [list $a $b] }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 0} { error "pdn: no room for a strap from [$pad getName] beside its own net" }

    # Split pieces wider than the top metals' slot limit of 30 um, 6 um apart
    set split {}
    foreach piece $pieces {
      lassign $piece a b
      set count [expr {int(ceil(double($b - $a + $strap_gap) / ($strap_max_width + $strap_gap)))}]
      set width [expr {($b - $a - ($count - 1) * $strap_gap) / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set left [expr {$a + $i * ($width + $strap_gap)}]
        set right [expr {$left + $width}]
        lappend split [list [expr {(($left + 9) / 10) * 10}] [expr {($right / 10) * 10}]]
      }
    }
    set pieces $split

    # Draw the pieces with their vias to the ring, and to the pad's rail
    # where the strap is on TopMetal2 and the rail on TopMetal1
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set tech_layer [$tech findLayer $layer]
    set drawn 0
    foreach piece $pieces {
      lassign $piece a b
      if {$along eq "x"} { set strap [list $a $start $b $end] } else { set strap [list $start $a $end $b] }
      set joint [list [expr {max([lindex $strap 0], $rx0)}] [expr {max([lindex $strap 1], $ry0)}] \
        [expr {min([lindex $strap 2], $rx1)}] [expr {min([lindex $strap 3], $ry1)}]]
      lassign $joint jx0 jy0 jx1 jy1
      if {$jx1 - $jx0 < $strap_min_width || $jy1 - $jy0 < $strap_min_width} continue
      odb::dbSBox_create $swire $tech_layer {*}$strap PADRING
      incr drawn
      set centre_x [expr {($jx0 + $jx1) / 2}]
      set centre_y [expr {($jy0 + $jy1) / 2}]
      if {$ring_layer ne $layer} { place_top_vias $swire $jx0 $jy0 $jx1 $jy1 $along }
      if {$layer eq "TopMetal2" && $net eq "VSS"} {
        set rail_end [expr {$from + ($to > $from ? 1 : -1) * [dbu 18.0]}]
        set rail0 [expr {min($from, $rail_end)}]
        set rail1 [expr {max($from, $rail_end)}]
        if {$along eq "x"} { set rail [list $a $rail0 $b $rail1] } else { set rail [list $rail0 $a $rail1 $b] }
        place_top_vias $swire {*}$rail $along
      }
      lappend sources [list $net $ring_layer [microns $centre_x] [microns $centre_y] [$pad getName]]
    }
    if {$drawn == 0} { error "pdn: no strap from [$pad getName] reaches the $net ring" }
    puts "pdn: [$pad getName] joins the $net ring on the $side side in $drawn strap pieces on $layer"
  }
}

# Write the joints as the drop analysis's supply sources
set source_file [open [file join $::env(FLOW_OUT) supply_sources.txt] w]
foreach source $sources {
  lassign $source net layer x y pad
  puts $source_file [format "%s %s %.2f %.2f %s" $net $layer $x $y $pad]
}
close $source_file
puts "pdn: [llength $sources] supply joints written"

# Check that each supply's shapes form one grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "pdn: the $net grid is cut into parts" }
}

# Give the I/O supplies their chip pins on the bond terminals of their own
# pads. They join the pad ring by abutment alone, and the supply enters there.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
foreach {supply master type} {IOVDD sg13g2_IOPadIOVdd POWER IOVSS sg13g2_IOPadIOVss GROUND} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} { error "pdn: no net $supply" }
  $net setSpecial
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $supply] }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set pads [instances_of_master $master]
  foreach pad $pads {
    # Take the pad's bond terminal, the 3 um strip along its outer edge
    set box [$pad getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set gaps [list [expr {$x0 - [$die xMin]}] [expr {[$die xMax] - $x1}] [expr {$y0 - [$die yMin]}] [expr {[$die yMax] - $y1}]]
    set inset [dbu 5.0]
    set depth [dbu 3.0]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set pin [list $x0 [expr {$y0 + $inset}] [expr {$x0 + $depth}] [expr {$y1 - $inset}]] }
      1 { set pin [list [expr {$x1 - $depth}] [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]] }
      2 { set pin [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] [expr {$y0 + $depth}]] }
      3 { set pin [list [expr {$x0 + $inset}] [expr {$y1 - $depth}] [expr {$x1 - $inset}] $y1] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer {*}$pin
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: $supply pins on [llength $pads] pads"
}

save_stage pdn
