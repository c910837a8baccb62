# Read-back of an SDF on its netlist

proc stop {text} {
  puts "readback: FAIL: $text"
  exit 1
}

foreach lib $::env(VIEW_LIBS) {
  if {[catch {read_liberty $lib} error]} { stop "Liberty $lib not read: $error" }
}
if {[catch {read_verilog $::env(VIEW_NETLIST)} error]} { stop "netlist not read: $error" }
if {[catch {link_design $::env(VIEW_TOP)} error]} { stop "netlist not linked: $error" }
puts "readback: linked $::env(VIEW_TOP), [llength [get_cells *]] instances"

# Annotate the SDF. Every warning of the reader, such as an instance, pin or
# arc that the netlist lacks, is an entry that matched nothing.
set sdf [file tail $::env(VIEW_SDF)]
sta::redirect_string_begin
set status [catch {read_sdf $::env(VIEW_SDF)} error]
set messages [sta::redirect_string_end]
if {$status} { stop "$sdf not read: $error" }
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {Warning|Error}]
if {[llength $unmatched]} {
  puts [join [lrange $unmatched 0 19] "\n"]
  stop "$sdf: entries that match nothing in the netlist: [llength $unmatched]"
}

# Arcs that may stay unannotated: the timer's SDF reader keeps a PERIOD entry
# off the period arc, so the hardened lane's clock period check, which its
# timing view alone has, counts as unannotated
proc allowed {kind from to} {
  if {$kind ne "period" || ![info exists ::env(VIEW_BLOCK)]} { return 0 }
  set pin [get_pins -quiet $to]
  if {$pin eq ""} { return 0 }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(VIEW_BLOCK)}]
}

# Count the annotated arcs of each kind and list those left out
set allowed_count 0
foreach {report title} {report_annotated_delay delays report_annotated_check checks} {
  sta::redirect_string_begin
  $report -report_unannotated -max_lines 1000000
  set text [sta::redirect_string_end]
  set total ""
  set listed 0
  set left {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> all annotated missing]} {
      set total [list $all $annotated $missing]
    } elseif {[regexp {^ (\S+)\s+(\S+) -> (\S+)\s*$} $line -> kind from to]} {
      incr listed
      if {[allowed $kind $from $to]} { incr allowed_count; continue }
      lappend left "$kind $from -> $to"
    }
  }
  if {$total eq ""} { stop "no annotation summary of the $title from the timer:\n$text" }
  lassign $total all annotated missing
  if {$all == 0} { stop "the netlist has no $title to annotate" }
  if {$listed != $missing} { stop "the timer counts $missing unannotated $title but lists $listed" }
  if {[llength $left]} {
    puts [join [lrange $left 0 19] "\n"]
    stop "$sdf: [llength $left] of $all $title unannotated"
  }
  puts "readback: $sdf: $annotated of $all $title annotated"
}
set but [expr {$allowed_count ? " but $allowed_count period checks of $::env(VIEW_BLOCK)" : ""}]
puts "readback: pass: $sdf annotates every delay and check of $::env(VIEW_TOP)$but"
