set level $::env(HANDOFF_TOP)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set_thread_count 1

# design and the corner's parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# constraints as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc $sdc

# plain SDC from the timer, with its banner replaced
set raw $out.raw
write_sdc -no_timestamp -digits 4 $raw
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time 1(\S+)$} $units -> time_unit] || ![regexp -line {^\s*capacitance 1(\S+)$} $units -> cap_unit]} {
  error "session units not reported as 1 of a unit: $units"
}
set source [open $raw]
set target [open $out w]
puts $target "# $level, $::env(HANDOFF_MODE) mode, $::env(HANDOFF_CORNER) corner: written by scripts/plain_sdc.tcl from $sdc"
puts $target "# with the clock arrival helper's reference pins for the routed layout. The reasons for its exceptions stand there."
while {[gets $source line] >= 0} {
  if {![string match #* $line]} {
    puts $target $line
  }
  if {[string match "current_design *" $line]} {
    puts $target "set_units -time $time_unit -capacitance $cap_unit"
  }
}
close $source
close $target
file delete $raw
