source [file join [file dirname [info script]] common.tcl]

if {$placement_modes eq {func}} {
  load_stage 3_3_scan_stitch
} else {
  load_stage_scenes 3_3_scan_stitch
}
set block [ord::get_db_block]

# one tie cell for each load, next to it
repair_tie_fanout -separation $tie_separation */$tie_low_pin
repair_tie_fanout -separation $tie_separation */$tie_high_pin

# A buffer at every port but the clocks. buffer_ports leaves out the inputs under case analysis and
# the scan outputs behind their gates, so these get one by name, which repair must keep. Repair can
# also take a port's buffer away and hang loads on the port (rst_n in run T8), so the ports are
# seen to again after each repair.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc buffer_bare_ports {} {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $::clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set_dont_touch [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_buffer \
          -buffer_name port_buffer -net_name port_buffer]
        break
      }
    }
  }
}
buffer_bare_ports

# scan enable trees
if {$scan_enable_tree_cells ne {}} {
  set scan_members {}
  set scan_enable_nets {}
  source [stage_file 2_2_scan_groups tcl]
  source [file join [file dirname [info script]] scan_enable_tree.tcl]
}

# slew, load and fanout
estimate_parasitics -placement
repair_design
buffer_bare_ports

detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_utilization
report_design_area
report_timing_summary [stage_file 3_4_detail_place_timing rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 3_4_detail_place
