source [file dirname [info script]]/session.tcl

# placed timing in a sign-off mode, ideal clocks
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
open_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# worst endpoint of each path group (each clock, and the bounded crossings)
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
