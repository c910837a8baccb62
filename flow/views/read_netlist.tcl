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

# Read the SPEF and count the drivers that it leaves without parasitics
if {[info exists ::env(VIEW_SPEF)]} {
  if {[catch {read_spef $::env(VIEW_SPEF)} error]} { stop "SPEF not read: $error" }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no annotation summary from the timer:\n$annotation"
  }
  if {$unannotated || $partial} {
    puts $annotation
    stop "[file tail $::env(VIEW_SPEF)]: $unannotated unannotated and $partial partially annotated drivers"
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
