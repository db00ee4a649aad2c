source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_scenes 5_1_global_route
set_macro_hold_margin
set_thread_count $route_thread_count
set route_args [list -output_drc [stage_file 5_2_route_drc rpt] -verbose 1]

detailed_route {*}$route_args
extract_for_timing 5_2_detail_route

# The bank lead was set on placement estimates. It is checked on extracted wires, and delay buffers
# ahead of the register tree make up any shortfall on the routed design. A level whose tree takes
# its banks as sinks has no lead to check.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm clk] getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units - 5.0}] \
  [expr {[$port_box yMax] / double($units) - 10.0}]]
for {set round 0} {$macro_clock_pins ne "" && [report_macro_lead] < $macro_clock_lead - 0.05} {incr round} {
  if {$round == 4} {
    error "bank clock lead not reached on the routed design after $round rounds"
  }
  set missing [expr {$macro_clock_lead - [report_macro_lead]}]
  global_route -start_incremental
  for {set step 0} {$step < max(1, int($missing / $clock_delay_step))} {incr step} {
    set root [register_tree_root]
    set held [get_cells -of_objects $root]
    unset_dont_touch $held
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $root \
      -location $port_location -buffer_name clock_delay -net_name clock_delay]
    set_dont_touch [list $held $buffer]
  }
  set wire [[[$block findBTerm clk] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  detailed_placement -max_displacement $place_max_displacement
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_for_timing 5_2_detail_route
}

# setup and hold on extracted wires, the shift mode's scan paths included
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin
detailed_placement -max_displacement $place_max_displacement
global_route -end_incremental
detailed_route {*}$route_args

# fill cells alone, since the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
check_placement -verbose
global_connect
drt::check_drc -output_file [stage_file 5_2_route_drc rpt]
check_antennas -report_file [stage_file 5_2_antennas rpt]
save_stage 5_2_detail_route
