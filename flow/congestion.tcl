source [file join [file dirname [info script]] common.tcl]

# a trial global route of the placed design; nothing is saved
load_stage 3_4_detail_place
global_route -allow_congestion -verbose -congestion_report_file [stage_file congestion rpt]
