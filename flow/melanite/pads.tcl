# Pad ring

# Join the pads' supply pins to the chip supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make pad rows inside the seal ring's margin
make_fake_io_site -name melanite_corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site melanite_corner_site -offset $seal_margin

# Supply pads of each kind, taken in name order
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach {supply master} $supply_masters {
  set supply_pads($supply) [lsort [lmap inst [instances_of_master $master] { $inst getName }]]
}

# Pads of one edge, from a list of port names and supply names. A supply
# pad named after the edge is taken first.
proc edge_pads {edge names} {
  global supply_pads
  set pads {}
  foreach name $names {
    if {[info exists supply_pads($name)]} {
      set pool $supply_pads($name)
      if {[llength $pool] == 0} { error "pads: too few $name pads" }
      set index [lsearch $pool "*${edge}*"]
      if {$index < 0} { set index 0 }
      lappend pads [lindex $pool $index]
      set supply_pads($name) [lreplace $pool $index $index]
    } else {
      lappend pads [pad_of_port $name]
    }
  }
  return $pads
}

# Link group: the clock in the middle of its data pads
proc link_group {link} {
  set names {}
  foreach bit {0 1 2 3} { lappend names "link${link}_data\[$bit\]" }
  lappend names link${link}_clk link${link}_frame
  foreach bit {4 5 6 7} { lappend names "link${link}_data\[$bit\]" }
  return $names
}

# West and east run from south to north, north and south from west to east
set west [concat VSS VDD [link_group 1] [link_group 0]]
set east [concat VSS VDD [link_group 3] [link_group 2]]
set north {IOVDD IOVSS}
foreach bit {0 1 2 3 4 5 6 7} { lappend north "out_data\[$bit\]" }
lappend north out_clk out_frame
foreach bit {8 9 10 11 12 13 14 15} { lappend north "out_data\[$bit\]" }
lappend north IOVSS IOVDD
set south {VDD VSS IOVDD IOVSS VDD VSS rst_n sync test_mode scan_en clk spi_sclk
  spi_cs_n spi_mosi spi_miso irq VDD VSS IOVDD IOVSS VDD VSS}

# Spread each edge's pads evenly, so an I/O filler stands between every two
# pads. Some of the kit's supply pads break its rules where they abut another.
foreach {edge names} [list west $west east $east north $north south $south] {
  if {[llength $names] != 22} { error "pads: the $edge edge holds [llength $names] pads" }
  place_pads -row IO_[string toupper $edge] -mode uniform [edge_pads $edge $names]
}
foreach {supply master} $supply_masters {
  if {[llength $supply_pads($supply)]} { error "pads: $supply pads left over: $supply_pads($supply)" }
}

# Fill the corners and the gaps
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
remove_io_rows

# Check that no supply pad abuts another pad
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD}} {
    lappend pad_boxes [list [$inst getName] [[$inst getMaster] getName] [$inst getBBox]]
  }
}
foreach a $pad_boxes {
  lassign $a name master box
  if {![string match {*Vdd*} $master] && ![string match {*Vss*} $master]} continue
  foreach b $pad_boxes {
    lassign $b other - other_box
    if {$other eq $name} continue
    if {[$box xMin] <= [$other_box xMax] && [$other_box xMin] <= [$box xMax] &&
        [$box yMin] <= [$other_box yMax] && [$other_box yMin] <= [$box yMax]} {
      error "pads: supply pad $name abuts $other"
    }
  }
}
puts "pads: [llength $pad_boxes] pads placed"

# Pin each chip port on its pad's bond pin, so that the placer sees it fixed.
# The pin reaches 1 um beyond the pad towards the die edge, because
# extraction stops on a port pin that lies wholly inside a cell's pin.
set pin_layer [[ord::get_db_tech] findLayer Metal3]
set die [$block getDieArea]
set reach [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  set pad_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} { set pad_pin $iterm }
  }
  if {$pad_pin eq "NULL"} { error "pads: port [$bterm getName] has no pad" }
  set box [$pad_pin getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set gaps [list [expr {$x0 - [$die xMin]}] [expr {[$die xMax] - $x1}] [expr {$y0 - [$die yMin]}] [expr {[$die yMax] - $y1}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x0 [expr {$x0 - $reach}] }
    1 { set x1 [expr {$x1 + $reach}] }
    2 { set y0 [expr {$y0 - $reach}] }
    3 { set y1 [expr {$y1 + $reach}] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
