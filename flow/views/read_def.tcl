# Read-back of a final layout's DEF against its database

proc stop {text} {
  puts "readback: FAIL: $text"
  exit 1
}

# Instances, nets, ports and die of the loaded design, in microns
proc layout_figures {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [expr {$value / double($units)}] }]
  return [dict create design [$block getName] instances [llength [$block getInsts]] \
    nets [llength [$block getNets]] ports [llength [$block getBTerms]] die $box]
}

# Write the database's figures for the DEF's session
if {[info exists ::env(VIEW_DB)]} {
  if {[catch {read_db $::env(VIEW_DB)} error]} { stop "database not read: $error" }
  set figures [layout_figures]
  set channel [open $::env(VIEW_FIGURES) w]
  puts $channel $figures
  close $channel
  puts "readback: [file tail $::env(VIEW_DB)]: $figures"
  exit 0
}

# Read the DEF with the views that the layout was built with
foreach lef $::env(VIEW_LEFS) {
  if {[catch {read_lef $lef} error]} { stop "LEF $lef not read: $error" }
}
if {[catch {read_def $::env(VIEW_DEF)} error]} { stop "DEF not read: $error" }
set figures [layout_figures]
puts "readback: [file tail $::env(VIEW_DEF)]: $figures"

# Compare it with the database
if {[catch {open $::env(VIEW_FIGURES)} channel]} { stop "no figures of the database: $channel" }
set expected [string trim [read $channel]]
close $channel
foreach key {design instances nets ports die} {
  if {![dict exists $expected $key]} { stop "the database's figures lack $key" }
  if {[dict get $figures $key] ne [dict get $expected $key]} {
    stop "[file tail $::env(VIEW_DEF)] has $key [dict get $figures $key], the database [dict get $expected $key]"
  }
}
puts "readback: pass: [file tail $::env(VIEW_DEF)] equals the database in design, instances ([dict get $figures instances]), nets, ports and die ([dict get $figures die])"
