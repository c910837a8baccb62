# Read-back of the lane's abstract and timing views

proc stop {text} {
  puts "readback: FAIL: $text"
  exit 1
}

set top $::env(VIEW_TOP)
read_lef $::env(VIEW_TECH_LEF)
if {[catch {read_lef $::env(VIEW_LEF)} error]} { stop "LEF not read: $error" }
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { stop "[file tail $::env(VIEW_LEF)] holds no macro $top" }

# Compare the abstract's outline with the die of the layout it was written from
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
set die {}
set channel [open $::env(VIEW_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    break
  }
}
close $channel
if {$die eq ""} { stop "no DIEAREA in $::env(VIEW_DEF)" }
if {$size ne $die} { stop "LEF SIZE [join $size { BY }] differs from the DEF die [join $die { BY }]" }
puts "readback: pass: LEF SIZE [join $size { BY }] equals the die of [file tail $::env(VIEW_DEF)]"

# Collect the abstract's signal pins with their directions
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
puts "readback: [file tail $::env(VIEW_LEF)] has [dict size $lef_pins] signal pins"

# Check each corner's Liberty against the abstract, and show one arc of each kind
foreach lib $::env(VIEW_LIBS) {
  if {[catch {read_liberty $lib} error]} { stop "Liberty $lib not read: $error" }
  set name [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $name/$top]
  if {$cell eq ""} { stop "$lib holds no cell $top in library $name" }
  set lib_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} continue
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
  set missing [lmap pin [dict keys $lef_pins] { expr {[dict exists $lib_pins $pin] ? [continue] : $pin} }]
  set extra [lmap pin [dict keys $lib_pins] { expr {[dict exists $lef_pins $pin] ? [continue] : $pin} }]
  if {[llength $missing] || [llength $extra]} {
    stop "$name: pins only in the LEF: [lrange $missing 0 9]; only in the Liberty: [lrange $extra 0 9]"
  }
  dict for {pin direction} $lef_pins {
    if {[dict get $lib_pins $pin] ne $direction} {
      stop "$name: pin $pin is $direction in the LEF and [dict get $lib_pins $pin] in the Liberty"
    }
  }
  set roles {}
  set shown {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    if {[dict get $roles $role] == 1 && [$arc_set from] ne "NULL"} {
      lappend shown "$role [get_name [$arc_set from]] -> [get_name [$arc_set to]]"
    }
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} { stop "$name has no $role arcs" }
  }
  puts "readback: pass: $name/$top has the LEF's [dict size $lef_pins] pins and directions, arcs [dict keys $roles] ([join [lmap {k v} $roles {set v}] {, }])"
  foreach line $shown { puts "readback:   $name arc $line" }
}
