foreach library $::env(LIB_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
# a timer that links through LEF keeps the hierarchy only when asked, and reads the
# tile's parasitics by instance only then
if {$::env(LEF_FILES) ne ""} {
    link_design -hier $::env(TOP)
} else {
    link_design $::env(TOP)
}
read_sdc $::env(SDC)

# parasitics
# the tile's extraction is read once for every instance of it
if {[info exists ::env(SPEF_TOP)] && $::env(SPEF_TOP) ne ""} {
    read_spef $::env(SPEF_TOP)
}
if {[info exists ::env(SPEF_TILE)] && $::env(SPEF_TILE) ne ""} {
    foreach instance [get_cells -filter "ref_name == btu_tile" *] {
        read_spef -path [get_full_name $instance] $::env(SPEF_TILE)
    }
}

foreach workload {virus sustained} {
    read_vcd -scope $::env(SCOPE) $::env(VCD_[string toupper $workload])
    puts "workload $workload"
    report_activity_annotation
    report_power -digits 6
}
exit
