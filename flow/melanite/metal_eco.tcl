# Melanite metal change

source flow/melanite/setup.tcl

# Release 1.1 against the base's release 1.0
set revision_from 1
set revision_to 2
set e_low_from 350
set e_low_to 435

load_stage eco
set block [ord::get_db_block]

# Free the kept spares and ties for rewiring. Nothing is repaired here.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set changed [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::changed [$net getName] 1 }
}

# Move a pin to another net, noting both nets as changed
proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares that an earlier round could not route to, and held nets that
# blocked a pin, both written by that round's check
proc names_in {file} {
  if {![file exists $file]} { return {} }
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}
set avoided [names_in [stage_file metal_eco_avoid txt]]
set released [names_in [stage_file metal_eco_release txt]]
puts "metal_eco: [llength $avoided] spares avoided, [llength $released] blocking nets released"

# Free inverting spares: inverters, and NOR2s whose B input stays tied low
set spare_inverters {}
foreach inst [$block getInsts] {
  if {![string match {spare_*} [$inst getName]] || [$inst getName] in $avoided} continue
  switch [[$inst getMaster] getName] {
    sg13g2_inv_1 - sg13g2_nor2_1 { lappend spare_inverters $inst }
  }
}
puts "metal_eco: [llength $spare_inverters] inverting spare cells"

# Take the free inverting spare nearest to a point
proc take_inverter {x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach inst $::spare_inverters {
    lassign [center_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} { error "metal_eco: no inverting spare left" }
  set inst [lindex $::spare_inverters $best]
  set ::spare_inverters [lreplace $::spare_inverters $best $best]
  puts [format "metal_eco:   spare %s, %.1f um away" [$inst getName] [microns $best_distance]]
  return $inst
}

# Tie sources for scan inputs taken off a chain: spare tie nets below the
# fan-out limit, and the free tie-high cells of the clusters
proc take_tie {x y} {
  set block [ord::get_db_block]
  set best {}
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {spare_*_tie*} $name] || $name in $::avoided} continue
    set pin [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 7} continue
    lassign [center_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "metal_eco: no spare tie left" }
  set net [$best getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$best getInst] getName]_net"]
    $best connect $net
  }
  puts [format "metal_eco:   tie %s, %.1f um away" [[$best getInst] getName] [microns $best_distance]]
  return $net
}

# Put an inverting spare between a net and a set of its loads
proc invert_loads {net loads x y name} {
  set spare [take_inverter $x $y]
  set input [$spare findITerm A]
  set output [$spare findITerm Y]
  touch [$input getNet]
  $input disconnect
  $input connect $net
  touch $net
  set inverted [odb::dbNet_create [ord::get_db_block] $name]
  $output connect $inverted
  foreach iterm $loads { move_pin $iterm $inverted }
  touch $inverted
}

# Loads of a net that only carry scan data: scan inputs, and buffers whose
# whole fan-out does
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD"} { return 1 }
  set master [[$inst getMaster] getName]
  if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master]} { return 0 }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} { return 0 }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
  }
  return 1
}

# Scan inputs that a load reaches through buffers
proc scan_inputs_behind {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} { return [list $iterm] }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master]} { return {} }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} { return {} }
  set found {}
  foreach load [$out getITerms] {
    if {[$load isInputSignal]} { lappend found {*}[scan_inputs_behind $load] }
  }
  return $found
}

proc split_loads {net} {
  set scan {}
  set function {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[scan_only $iterm]} { lappend scan $iterm } else { lappend function $iterm }
  }
  return [list $scan $function]
}

# Step the identifier's revision: each bit that changes moves its readers
# to the tie cell of the other value beside it
set bits 0
for {set bit 0} {$bit < 8} {incr bit} {
  set from [expr {($revision_from >> $bit) & 1}]
  set to [expr {($revision_to >> $bit) & 1}]
  if {$from == $to} continue
  set old [$block findInst "u_reg_block.u_revision.g_bit\[$bit\].u_[expr {$from ? "one" : "zero"}]"]
  set new [$block findInst "u_reg_block.u_revision.g_bit\[$bit\].u_[expr {$to ? "one" : "zero"}]"]
  set old_pin [$old findITerm [expr {$from ? "L_HI" : "L_LO"}]]
  set new_pin [$new findITerm [expr {$to ? "L_HI" : "L_LO"}]]
  set old_net [$old_pin getNet]
  set new_net [$new_pin getNet]
  if {$new_net eq "NULL"} {
    set new_net [odb::dbNet_create $block "u_reg_block.u_revision.revision_${bit}_$to"]
    $new_pin connect $new_net
  }
  set loads {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads { move_pin $iterm $new_net }
  $old_pin disconnect
  odb::dbNet_destroy $old_net
  puts "metal_eco: revision bit $bit from $from to $to, [llength $loads] readers moved to [$new getName]"
  incr bits
}

# Flip the storage of each e_low bit whose reset value changes: an inverting
# spare ahead of D and one behind Q for every reader but the scan chain,
# which passes the flop's own value on unchanged
for {set bit 0} {$bit < 10} {incr bit} {
  if {((($e_low_from ^ $e_low_to) >> $bit) & 1) == 0} continue
  set flop {}
  foreach inst [$block getInsts] {
    if {[string match "u_reg_block.e_low\\\[$bit\\\]\$*" [string map {\\ {}} [$inst getName]]]} { lappend flop $inst }
  }
  if {[llength $flop] != 1} { error "metal_eco: e_low\[$bit\] has [llength $flop] flops" }
  puts "metal_eco: e_low\[$bit\] in [$flop getName], reset [expr {($e_low_from >> $bit) & 1}] to [expr {($e_low_to >> $bit) & 1}]"
  lassign [center_of $flop] x y
  set d [$flop findITerm D]
  set d_net [$d getNet]
  set d_inverted [odb::dbNet_create $block "u_reg_block.e_low_d_inverted_$bit"]
  set spare [take_inverter $x $y]
  touch [[$spare findITerm A] getNet]
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $d_net
  [$spare findITerm Y] connect $d_inverted
  move_pin $d $d_inverted
  set q_net [[$flop findITerm Q] getNet]

  # Take a scan input that hangs on a reader's buffer onto the flop's own
  # output, so that the chain keeps the stored value
  lassign [split_loads $q_net] scan function
  foreach iterm $function {
    foreach scan_input [scan_inputs_behind $iterm] {
      puts "metal_eco:   scan input [[$scan_input getInst] getName] moved from behind [[$iterm getInst] getName] to the flop"
      move_pin $scan_input $q_net
    }
  }
  lassign [split_loads $q_net] scan function
  if {[llength $scan] > 1} { error "metal_eco: e_low\[$bit\] feeds [llength $scan] scan loads" }
  invert_loads $q_net $function $x $y "u_reg_block.e_low_q_inverted_$bit"
  puts "metal_eco:   [llength $function] readers behind the new inverter, [llength $scan] scan load kept"
}

# Take every synchronizer first stage off its chain: the chain's next load
# moves to the net that fed the first stage's scan input, which is tied
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match {*.meta$*} [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  set scd [$inst findITerm SCD]
  set feed [$scd getNet]

  # The chain goes on from a load that carries only scan data, or from a
  # scan input behind the second stage's buffers
  lassign [split_loads [[$inst findITerm Q] getNet]] scan function
  foreach iterm $function { lappend scan {*}[scan_inputs_behind $iterm] }
  if {[llength $scan] != 1} { error "metal_eco: [$inst getName] has [llength $scan] scan loads" }
  puts "metal_eco: [$inst getName] off its chain, [[[lindex $scan 0] getInst] getName] now follows [[driver_of $feed] getName]"
  move_pin [lindex $scan 0] $feed
  lassign [center_of $inst] x y
  move_pin $scd [take_tie $x $y]
  incr first_stages
}
puts "metal_eco: $bits revision bits, [expr {$first_stages}] first stages taken off the chains"

# Route the released nets again with the changed ones
foreach name $released {
  if {[$block findNet $name] ne "NULL"} { touch [$block findNet $name] }
}

# Drop the changed nets' wires and save the patched layout with their list.
# Routed anew in full, they keep the old wires of no removed pin, which a
# mend of kept wires left behind as shorts.
set channel [open [stage_file metal_eco_nets txt] w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $channel $name
}
close $channel
puts "metal_eco: [dict size $changed] nets changed"
write_db [stage_file metal_eco_patched odb]
write_def [stage_file metal_eco_patched def]
