source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_scenes 5_3_eco

# what the router left, counted afresh
drt::check_drc -output_file [stage_file 6_1_route_drc rpt]
check_antennas -report_file [stage_file 6_1_antennas rpt]
check_placement -verbose

# hand-off netlist, then timing on extracted wires
write_verilog -remove_cells $fill_cells [stage_file final v]
extract_for_timing final
report_clock_spread {func_slow func_fast} [macro_clock_pins]
report_hold_buffers
report_utilization
report_design_area
report_timing_summary [stage_file 6_1_final_timing rpt]

# worst paths of each mode and corner, kept in a report of their own for CI
set checks [open [stage_file 6_1_final_checks rpt] w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  with_output_to_variable text [list report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 -digits 3]
  puts "scene $scene\n$text"
  puts $checks "scene $scene\n$text"
}
close $checks
report_check_types -max_slew -max_capacitance -max_fanout -violators
