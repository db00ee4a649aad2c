source [file join [file dirname [info script]] common.tcl]

# the abstract and one corner's timing view of the routed block
set ::clock_tree_built 1
load_stage 5_3_eco
extract_for_timing views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [stage_file $level lef]
}
write_timing_model -library_name ${level}_$corner [stage_file ${level}_$corner lib]
