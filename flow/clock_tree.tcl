source [file join [file dirname [info script]] common.tcl]

load_stage_scenes 3_4_detail_place
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The banks' clock pins come off the clock, so the tree balances the registers alone. They get
# a branch of their own after it, which is timed to lead the registers.
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      lappend macro_clock_iterms $iterm
      $iterm disconnect
    }
  }
}

estimate_parasitics -placement
set cts_args [list -sink_clustering_size $cts_cluster_size]
source_hook clock_tree_args
clock_tree_synthesis {*}$cts_args
set ::clock_tree_built 1

# A level that takes its macros into the tree has no branch of its own for them.
if {$macro_clock_iterms ne ""} {
  set clock_port [$block findBTerm clk]
  set clock_net [$clock_port getNet]
  set tree_root [lindex [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] 0]
  set port_box [$clock_port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
  set port_y [expr {[$port_box yMax] / double($units) - 10.0}]

  # bank branch: a buffer by each bank's clock pins, one above the banks, one by the port
  foreach iterm $macro_clock_iterms {
    $iterm connect $clock_net
  }
  set bank_buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    set x 0.0
    set y 0.0
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      lappend pins [get_pins [$inst getName]/$pin]
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units / [llength $macro_clock_pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units / [llength $macro_clock_pins]}]
    }
    set bank [string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${bank}_clock -net_name ${bank}_clock]
    lappend bank_buffers $buffer
  }
  set middle [lmap buffer $bank_buffers {get_pins [get_full_name $buffer]/A}]
  set trunk [insert_buffer -buffer_cell $clock_buffer -load_pins $middle -location [list $port_x [expr {$port_y / 2.0}]] \
    -buffer_name bank_clock_trunk -net_name bank_clock_trunk]
  set feed [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [get_full_name $trunk]/A] \
    -location [list $port_x $port_y] -buffer_name bank_clock_feed -net_name bank_clock_feed]
  set macro_buffers [concat $bank_buffers [list $trunk $feed]]

  # the lead comes from buffers ahead of the register tree's root, where the port budgets do not see it
  estimate_parasitics -placement
  set delays {}
  for {set step 0} {[report_macro_lead] < $macro_clock_lead - 0.05} {incr step} {
    if {$step == 24} {
      error "bank clock lead not reached after $step delay buffers"
    }
    lappend delays [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $tree_root \
      -location [list [expr {$port_x - 5.0}] $port_y] -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
  }
  puts "clock lead: [llength $delays] delay buffers ahead of the register tree"
  set_dont_touch [concat $macro_buffers $delays]
}

# port budgets follow the tree: the constraints again, then repair
read_modes
estimate_parasitics -placement

set_macro_hold_margin
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_spread {func_slow func_fast} [macro_clock_pins]
report_hold_buffers
report_utilization
report_design_area
report_timing_summary [stage_file 4_1_clock_tree_timing rpt]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 -digits 3
}
if {$macro_clock_iterms ne ""} {
  set macro_cells [get_cells [lsort -unique [lmap iterm $macro_clock_iterms {[$iterm getInst] getName}]]]
  report_checks -path_delay min -scenes func_fast -to [get_pins -of_objects $macro_cells -filter "direction == input"] \
    -format end -group_path_count 3 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 4_1_clock_tree
