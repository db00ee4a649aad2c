source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_scenes 5_2_detail_route
set_macro_hold_margin
set_thread_count $route_thread_count
set started [clock seconds]

# what sign-off's wires leave failing on the routed database
proc eco_state {} {
  return [dict create setup [worst_slack -max] hold [worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}

proc report_eco_state {label state} {
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, slew violations %d, capacitance violations %d" $label \
    [dict get $state setup] [dict get $state hold] [dict get $state slew] [dict get $state capacitance]]
}

extract_for_timing 5_3_eco_before
set before [eco_state]
report_eco_state before $before

proc below_margin {state} {
  return [expr {[dict get $state setup] < $::routed_setup_margin || [dict get $state hold] < 0.0
    || [dict get $state slew] > 0 || [dict get $state capacitance] > 0}]
}

proc violating {state} {
  return [expr {[dict get $state setup] < 0.0 || [dict get $state hold] < 0.0
    || [dict get $state slew] > 0 || [dict get $state capacitance] > 0}]
}

# file copy keeps the source's date, which is older than this stage's input stamp, so make would
# run the stage again at every call: the copies get the time they were written
proc keep_routed_database {} {
  foreach extension {odb def} {
    file copy -force [stage_file 5_2_detail_route $extension] [stage_file 5_3_eco $extension]
    file mtime [stage_file 5_3_eco $extension] [clock seconds]
  }
  puts "eco: [expr {[clock seconds] - $::started}] s"
  exit
}

if {![below_margin $before]} {
  puts "eco: nothing fails, database unchanged"
  keep_routed_database
}

# Sizing and buffers on the routed design, in up to two rounds; fill comes out first so that cells
# can move. The rerouted nets can cost more than repair gained (run T18 at the top went from +0.058
# to -0.003 ns), so a round that leaves a violation where the routed database had none is dropped.
set state $before
for {set round 1} {$round <= 2 && [below_margin $state]} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin
  detailed_placement -max_displacement $place_max_displacement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc [stage_file 5_3_eco_drc rpt] -verbose 1

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  extract_for_timing 5_3_eco
  set state [eco_state]
  report_eco_state "round $round" $state
}
if {[violating $state] && ![violating $before]} {
  puts "eco: the repair left a violation that the routed database did not have, routed database kept"
  keep_routed_database
}

drt::check_drc -output_file [stage_file 5_3_eco_drc rpt]
check_antennas -report_file [stage_file 5_3_eco_antennas rpt]
report_eco_state after $state
report_hold_buffers
report_utilization
report_timing_summary [stage_file 5_3_eco_timing rpt]
save_stage 5_3_eco
puts "eco: [expr {[clock seconds] - $started}] s"
