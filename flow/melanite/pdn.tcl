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
# straps over the whole core, lanes and keep-out included. Metal5 carries
# the grid inside the lanes only: straps on it here block the stacked vias
# from the rails to TopMetal1 of the other net, which leaves rows unfed.
# Straps and rings wider than 5 um keep 5 um or more from their neighbours
# on TopMetal2, where the kit asks for it along runs over 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {6.0 6.0} \
  -core_offsets {8.0 8.0} -connect_to_pads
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
