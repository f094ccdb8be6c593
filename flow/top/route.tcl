source flow/top/corners.tcl
read_db $env(PREVIOUS)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_dont_use $env(DONT_USE)
# wire estimates and cures: the layout tool's settings, from the tool folder
if {[info exists env(WIRE_HOOK)] && $env(WIRE_HOOK) ne ""} { source $env(WIRE_HOOK) }
set period 943.4

# layers
# signals of the top route on M2 to M7, supplies go up to M9. The clock keeps to M4 and
# above, whose resistance the tree was built for.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
# Congestion stops the stage here, with its report, before any detailed routing.
global_route -guide_file $env(BUILD)/route.guide -congestion_report_file $env(BUILD)/congestion.rpt
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. Read before any wires, they picked one that the
# routed tree clocks early, and the repair then saw 20 ps more hold at the ray inputs
# than sign-off does, so they are read again on the global routes.
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps (tns %.1f) at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] [worst_slack -min -corner FF]]
report_clock_latency -include_internal_latency -digits 1 -corner SS
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $env(BUILD)/global_route_before.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $env(BUILD)/global_route_before.rpt

# repair on global routes
# Without a design repair here, 26 long nets from the tiles missed the library's slew
# limit at sign-off. The repair keeps 10% of the slew and load limits in hand. With the
# layout tool's cures against switching neighbours it added about 16,000 buffers here,
# most of them on long spine nets; without them (the wire hook) it adds 400 to 500.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
# Hold is repaired with 20 ps in hand. Sign-off times hold at SS and TT as well, where
# the input ports' skid registers missed by up to 11 ps with 10 ps in hand at FF.
repair_timing -hold -hold_margin 20 -max_buffer_percent 30 -warn_on_max_buffer_count
# the hold buffers on the ray inputs can take setup from the skid buffers' clock gates
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The detailed route is only worth its run time on a design that nearly meets timing,
# so a setup miss beyond a tenth of the period stops the stage with its reports.
set setup_slack [worst_slack -max -corner SS]
set hold_slack [worst_slack -min -corner FF]
puts [format "repaired global route: setup %.1f ps (tns %.1f) at SS, hold %.1f ps at FF" \
    $setup_slack [total_negative_slack -max -corner SS] $hold_slack]
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $env(BUILD)/global_route_setup.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $env(BUILD)/global_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end > $env(BUILD)/global_route_hold.rpt
write_db $env(BUILD)/global_route.odb
set floor [expr {[info exists env(ROUTE_SETUP_FLOOR)] ? $env(ROUTE_SETUP_FLOOR) : -0.1 * $period}]
if {$setup_slack < $floor} {
    error [format "global route misses setup by %.1f ps, beyond %.1f ps" $setup_slack $floor]
}

# detailed route
detailed_route -output_drc $env(BUILD)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring

# the database and DEF are written before any extraction, which drops the router's patches
write_db $env(BUILD)/route.odb
write_def $env(BUILD)/route.def
