# Read-back of a netlist with its parasitics and constraints

# Fail on the first command that stops
proc stop {text} {
  puts "readback: FAIL: $text"
  exit 1
}

foreach lib $::env(VIEW_LIBS) {
  if {[catch {read_liberty $lib} error]} { stop "Liberty $lib not read: $error" }
}
if {[catch {read_verilog $::env(VIEW_NETLIST)} error]} { stop "netlist not read: $error" }
if {[catch {link_design $::env(VIEW_TOP)} error]} { stop "netlist not linked: $error" }
puts "readback: linked $::env(VIEW_TOP), [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Drivers without parasitics whose net has a load. Open outputs of spare and
# tie cells, and the unread tie of a revision bit, have nothing to annotate.
proc loaded_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} { return -1 }
  set names {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { lappend names $name; continue }
    set net [$pin net]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    lappend names $name
  }
  return $names
}

# Read the SPEF and count the drivers that it leaves without parasitics
if {[info exists ::env(VIEW_SPEF)]} {
  if {[catch {read_spef $::env(VIEW_SPEF)} error]} { stop "SPEF not read: $error" }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no annotation summary from the timer:\n$annotation"
  }
  set unannotated [loaded_unannotated]
  if {$unannotated == -1} { stop "no annotation summary from the timer" }
  if {[llength $unannotated] || $partial} {
    puts [join $unannotated "\n"]
    stop "[file tail $::env(VIEW_SPEF)]: [llength $unannotated] unannotated drivers with loads and $partial partially annotated drivers"
  }
  puts "readback: pass: [file tail $::env(VIEW_SPEF)] annotates every driven net"
}

# Read the mode's constraints and time one path with them
if {[info exists ::env(VIEW_SDC)]} {
  if {[catch {read_sdc $::env(VIEW_SDC)} error]} { stop "SDC not read: $error" }
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {![llength $clocks]} { stop "[file tail $::env(VIEW_SDC)] defines no clock" }
  set slack [worst_slack -max]
  puts "readback: pass: [file tail $::env(VIEW_SDC)] read, clocks $clocks, worst setup slack [format %.3f $slack] ns"
}
