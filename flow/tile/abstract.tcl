# One corner a session: with several corners loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
source flow/common/libraries.tcl
read_db $env(PREVIOUS)
source flow/common/constraints.tcl
estimate_parasitics -placement

set corner $env(CORNER)
write_timing_model -library_name btu_tile_$corner -cell_name btu_tile $env(BUILD)/btu_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $env(BUILD)/btu_tile.lef
}
