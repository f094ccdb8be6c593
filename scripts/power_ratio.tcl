foreach library $::env(LIB_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
# the hierarchy is kept so that the tile's parasitics can be read by instance
link_design -hier $::env(TOP)
read_sdc $::env(SDC)

# Behind a clock tree the clocks are propagated. The timer then takes the activity of
# every clock net, gated ones included, from the dump and not from the clock's period.
set_propagated_clock [all_clocks]

# parasitics
# the tile's extraction is read once for every instance of it, which the linker renames
if {$::env(SPEF_TOP) ne ""} {
    read_spef $::env(SPEF_TOP)
}
if {$::env(SPEF_TILE) ne ""} {
    foreach instance $::env(TILE_INSTANCES) {
        read_spef -path $instance $::env(SPEF_TILE)
    }
}

# driver pins, against which the dump's annotation is judged
set leaves [get_cells -hierarchical -filter "is_hierarchical == false"]
set drivers [open $::env(WORK)/drivers.txt w]
foreach pin [get_pins -of_objects $leaves -filter "direction == output"] {
    puts $drivers [get_full_name $pin]
}
close $drivers

set grouped 0
foreach workload $::env(WORKLOADS) {
    read_vcd -scope $::env(SCOPE) $::env(WORK)/${workload}_window.vcd
    puts "workload $workload"
    report_activity_annotation
    report_activity_annotation -report_unannotated > $::env(WORK)/${workload}_unannotated.txt
    report_power -digits 6

    # cell groups as the timer forms them: the clock group holds the clock gates and the
    # tree's buffers, whose nets the tree builder names clknet_*
    if {!$grouped} {
        set groups [open $::env(WORK)/groups.txt w]
        foreach cell [get_cells -hierarchical -filter "ref_name =~ $::env(MACRO)"] {
            puts $groups "macro [get_full_name $cell]"
        }
        set tree [get_pins -of_objects [get_nets -hierarchical clknet_*] -filter "direction == output"]
        foreach cell [get_cells -of_objects $tree] {
            puts $groups "clock [get_full_name $cell]"
        }
        foreach cell [get_cells -hierarchical -filter "is_hierarchical == false && is_clock_gate == true"] {
            puts $groups "clock [get_full_name $cell]"
        }
        foreach cell [get_cells -hierarchical -filter "is_hierarchical == false && is_sequential == true"] {
            puts $groups "sequential [get_full_name $cell]"
        }
        close $groups
        set grouped 1
    }
    report_power -instances $leaves -digits 6 > $::env(WORK)/${workload}_instances.txt
}
exit
