set out $::env(HANDOFF_OUT)
set_thread_count 1

# design
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# constraints between two reads of the parasitics
# The SDC's port loads are timed only once the SPEF is read again, and the arrival helper needs the
# parasitics before it picks its reference pins.
read_spef $::env(HANDOFF_SPEF)
if {$::env(HANDOFF_HELPER)} {
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# worst setup and hold slack at every port and every endpoint, and the totals
proc slack_value {object side} {
  set value [get_property $object slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return $value
}

proc write_table {path spef} {
  set table [open $path w]
  puts $table "session\t$::env(HANDOFF_TOP)\t$::env(HANDOFF_SDC)\t$spef\t[sta::unit_scale time]"
  foreach port [get_ports *] {
    puts $table "port\t[get_full_name $port]\t[get_property $port direction]\t[slack_value $port max]\t[slack_value $port min]"
  }
  foreach pin [sta::endpoints] {
    puts $table "endpoint\t[get_full_name $pin]\t[slack_value $pin max]\t[slack_value $pin min]"
  }
  foreach {check side} {setup max hold min} {
    puts $table "total\t$check\t[worst_slack -$side]\t[total_negative_slack -$side]"
  }
  puts $table "end"
  close $table
}
write_table $out.tsv $::env(HANDOFF_SPEF)

# the same constraints on the second parasitics, read twice for the same reason
if {[info exists ::env(HANDOFF_SECOND_SPEF)] && $::env(HANDOFF_SECOND_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SECOND_SPEF)
  read_spef $::env(HANDOFF_SECOND_SPEF)
  write_table $out.second.tsv $::env(HANDOFF_SECOND_SPEF)
}
