# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synthesis: $top into $out"

# Read libraries, standard cells first so that they set the units
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL, in its own polarity, so that the register
# check of sign-off pairs the netlist with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

# Read the design and its constraints
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
  read_rtl -define $define
}
foreach folder [expr {[info exists ::env(SYNTH_INCLUDES)] ? $::env(SYNTH_INCLUDES) : {}}] {
  read_rtl -include $folder
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
  read_rtl -parameter $parameter
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc }

# Build
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

# Write netlist and reports
write_netlist $out
report_results > [file rootname $out].results.txt
report_cell_usage -flat > [file rootname $out].cells.txt
report_checks -path_count 20 > [file rootname $out].timing.txt
report_estimate -path_count 4 > [file rootname $out].estimate.txt
puts "synthesis: done"
