source flow/common/libraries.tcl
read_db $env(PREVIOUS)
source flow/common/constraints.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
