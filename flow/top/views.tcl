# One corner a session: with several corners loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the level above.
source flow/common/libraries.tcl
source flow/common/generated.tcl
read_db $env(PREVIOUS)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

set corner $env(CORNER)
write_timing_model -library_name btu_top_$corner -cell_name btu_top $env(BUILD)/btu_top_$corner.lib
mark_generated $env(BUILD)/btu_top_$corner.lib flow/top/views.tcl
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $env(BUILD)/btu_top.lef
    mark_generated $env(BUILD)/btu_top.lef flow/top/views.tcl
}
