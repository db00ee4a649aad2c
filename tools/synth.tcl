# inputs come from the environment that tools/tools.mk sets up
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# slow corner only, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# wires from the kit, not a wire load model
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set files [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"]
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

# a run for the report by unit keeps the units' modules apart
foreach module $::env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

# registers stay as written, so sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, the always-open top gate too
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]

# the ID register's instantiated ties stay, one for each bit, so that metal alone can change the value
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_tielo"]

# the stages guide the equivalence proof of the top; the netlist is the same with or without them
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_checks.rpt
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
