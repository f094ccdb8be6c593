source flow/tile/corners.tcl
read_db $env(PREVIOUS)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_dont_use $env(DONT_USE)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

# global route
# The tile routes on M2 to M5 because the top owns M6 and above over the tiles.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $env(BUILD)/congestion.rpt
estimate_parasitics -global_routing

puts "global route, before repair"
report_worst_slack -max
report_worst_slack -min

# repair on global routes
# The repair sizes every cell for slack and area together, and gives back slack above its
# aim. With no margin it took the worst setup slack from +22 to +12 ps. The margin equals
# the ECO stage's, so that a routed tile which keeps it passes that stage unchanged.
set setup_margin 10
global_route -start_incremental
repair_timing -setup -phases {WNS TNS} -setup_margin $setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $env(BUILD)/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $env(BUILD)/global_route_hold.rpt
puts "global route, after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# ASAP7 has no antenna rules, so this is expected to find nothing.
check_antennas

# Detailed routing takes most of the stage, so it starts only on a route whose timing is
# within the floor (a tenth of the period unless ROUTE_SETUP_FLOOR says otherwise).
set setup_floor [expr {[info exists env(ROUTE_SETUP_FLOOR)] ? $env(ROUTE_SETUP_FLOOR) : -94.3}]
if {$setup_slack < $setup_floor} {
    error [format "global route: setup slack %.1f ps is below the floor of %.1f ps" $setup_slack $setup_floor]
}
if {$hold_slack < 0} {
    error [format "global route: hold slack %.1f ps" $hold_slack]
}

# detailed route
detailed_route -output_drc $env(BUILD)/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $env(BUILD)/route_drc.rpt]} {
    set report [open $env(BUILD)/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "router violations: $violations"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $env(BUILD)/route.odb
write_def $env(BUILD)/route.def

# routed timing
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/route.spef
read_spef $env(BUILD)/route.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $env(BUILD)/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $env(BUILD)/route_hold.rpt
foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

if {$violations} { error "detailed route: $violations violations left" }
